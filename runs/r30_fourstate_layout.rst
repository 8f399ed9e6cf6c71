Run r30: four-state reset check on the layout netlists
======================================================

Run r30 is ``make fourstate-layout`` at commit ``af1d400`` on the build of
the working tree, whose final DEFs are those of release 1.1 (sha256
``51b6b8b3...``), release 1.2 (``176c2958...``), ECO 2 (``1900200e...``)
and ECO 3 (``fa3df3f6...``), the same files that run r28 rebuilt. For each
change the target ran in the change's sub-make, with the four-state bench,
SRAM model and clock-gate model of its own patched copy. Before it, the
four-state check simulated the synthesized netlist only, so the scan muxes,
the clock tree, the repair buffers and the rewired spares of ECO 3 had
never been run from an all-X start.

.. list-table::
   :header-rows: 1

   * - Database
     - Checkpoint
     - ``desc_ready`` after release
     - Failures
     - Simulation
   * - Release 1.1
     - ``build/layout/8_eco.odb``
     - 140 cycles
     - 0
     - 1.2 s
   * - Release 1.2 (ECO 1)
     - ``build/eco1/layout/8_eco.odb``
     - 140 cycles
     - 0
     - 1.7 s
   * - ECO 2
     - ``build/eco2/layout/8_eco.odb``
     - 140 cycles
     - 0
     - 1.6 s
   * - ECO 3 (release 1.3)
     - ``build/eco3/layout/8_eco.odb``
     - 140 cycles
     - 0
     - 2.0 s

Every run covered 439 core cycles and 39 APB cycles after the releases.

Seen to fail
------------

Two hand edits of ECO 3's written netlist were run with the same list of
files. Tying the ``D`` pin of ``u_drain.out_valid`` to its own ``QN``
removes the flop's synchronous reset, and the run failed with 434 X samples,
the first on ``sk_tvalid`` 25 core cycles after the release. Tying the reset
input of the NOR2 gate that drives ``sk_tvalid`` to 0 passed: the flop
behind the gate is reset, so the gate's output is 0 while the reset is held
either way. The check sees an X that reaches an output, not a reset pin
that is redundant at idle.

Not run
-------

The target is now part of ``make fourstate``, so ``make ci`` and the own
checks of every configuration run it from the next build on. The checks of
the sign-off command were not rerun, since no database changed.
