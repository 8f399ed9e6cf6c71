Jhelum-FSB release 1.0
======================

Release 1.0 of ``jhelum_fsb`` is commit ``d380a6b``. It was built and judged
in run r10, ``make release`` from a fresh clone of that commit: the flow from
synthesis to the merged GDS, the sign-off command under the release bars,
every check of the project's own, the hand-off views with their manifest and
the picture of the routed block.

Sign-off
--------

The sign-off command ended ``SIGNOFF PASS`` with the release bars applied
and nothing pending. Both modes (``func`` and ``shift``) were timed at SS,
TT and FF on the extracted parasitics of the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10
   * - Setup slack, SS, ``func``
     - +38.3 ps
   * - Hold slack, FF, TT and SS
     - +5.4, +21.8 and +34.6 ps
   * - Placed cells, RVT share
     - 117,535, 85.03% (no SLVT)
   * - Power on the workload, static drop
     - 294.7 mW, 1.11% (estimates)
   * - Die
     - 268.272 x 167.670 um

Delivered
---------

``make views`` writes the hand-off views under ``build/views/``, and
``MANIFEST.txt`` there lists each file with its size, checksum, the commit
and the database stage it came from. *Integration notes* describes them and
what the chip must provide.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``jhelum_fsb.gds``
   * - Abstract
     - ``jhelum_fsb.lef`` (pins, M8 and M9 supply pins, the south-east
       keep-out as an obstruction on M1 to M4)
   * - Timing
     - ``jhelum_fsb.ss.lib``, ``jhelum_fsb.tt.lib``, ``jhelum_fsb.ff.lib``
   * - Parasitics
     - ``jhelum_fsb.ss.spef``, ``jhelum_fsb.tt.spef``, ``jhelum_fsb.ff.spef``
   * - Netlist
     - ``jhelum_fsb.v``, with the scan chains
   * - Constraints
     - ``sdc/jhelum_fsb.MODE.CORNER.sdc`` for ``func`` and ``shift`` at each
       corner, with every port delay as a number
   * - Threshold voltage
     - ``jhelum_fsb.vt_instances.txt.gz`` (every instance with its master
       and class) and ``jhelum_fsb.vt_summary.txt``

Known limits
------------

- The SRAM has a typical Liberty view only. Every path through a macro, the
  power and the static drop are estimates.
- The sign-off command's DRC deck ran on 92 of the die's 459 windows.
- The equivalence runs have their control rule off, since the block has two
  clocks, so glitches and crossings rest on the crossing check and the bench.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same parasitics.
- The project's constraints give output ports common-path credit through
  the mean-arrival reference pin (up to 31 ps at SS on the ``scan_out``
  ports). The hand-off SDC does not.
- The Liberty views are written for the ``func`` mode and leave out path
  exceptions with ``-through`` or ``-to``.
- The block has 117,535 placed cells against the 110,000 planned for one
  sign-off run, which still fitted the machine.
