Run r35: first synthesis and layout of the 1.10 GHz grade
==========================================================

The grade's copy (release 1.3's function) was synthesized at 909 ps and
taken through the project's flow unchanged but for the grade's constraints
(``make grade-place``, then ``make grade-route`` and ``make grade``, 8
threads) at commit ``6ec21b3``, before its spares were in. The spares and
the tree-order stitch that leaves them out came after this run (run r36).

First synthesis: the budgets were not read
-------------------------------------------

The first synthesis read the grade's functional SDC but not the two
shared files that it sources, because synthesis reads an SDC's neighbours
only from the SDC's own folder and the folders that it is given::

    Warning: [SDC-002] constraints/1100mhz/jhelum_fsb.func.sdc:31: couldn't read "constraints/jhelum_fsb.boundary.sdc": no such file in the folders that may be read ...
    Warning: [SDC-002] constraints/1100mhz/jhelum_fsb.func.sdc:32: couldn't read "constraints/jhelum_fsb.budgets.sdc": ...

That netlist was mapped with no port budgets, drivers or derates. It was
placed once (worst -170.6 ps, TNS -142.7 ns at placement, ``sk_tvalid``
first) and then dropped. Synthesis now takes a list of folders that an SDC
may source from, and the grade gives it ``constraints`` beside
``/opt/signoff``. The 1.05 GHz part keeps ``/opt/signoff`` alone, and its
three netlists came out byte for byte as before.

Synthesis with the budgets
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's flow at 952 ps
     - The grade at 909 ps
   * - Cells, registers
     - 107,513, 33,377
     - 106,904, 33,479
   * - Area (synthesis)
     - 22,691.0 um2
     - 22,533.2 um2
   * - LVT cells
     - 1,282 (1.2%)
     - 2,002 (1.9%)
   * - Worst slack by ideal clocks, before any repair
     - -561.1 ps
     - -372.2 ps

The grade's copy has the stall flag and ECO 1's hold counter in it, so its
register count is the larger. Synthesis's own estimate of the layout says
the clock is missed by 128 ps, with the tracker's ``order`` registers on
the latest path.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, layout's estimate or extraction)
     - Release 1.1 at 952 ps
     - The grade at 909 ps
   * - placement, worst and TNS
     - -175.2 ps, -149.96 ns
     - -181.0 ps, -110.32 ns
   * - clock tree, before and after repair
     - -370.3 ps, +23.3 ps
     - -242.8 ps, +22.1 ps
   * - hold cells at the tree
     - -
     - 674
   * - global routing, before and after repair
     - -97.6 ps, +24.5 ps
     - -147.5 ps, +4.8 ps
   * - detailed routing, extracted
     - +27.4 ps, hold +9.5 ps at FF
     - +16.0 ps, hold +7.9 ps at FF
   * - router markers
     - 0
     - 0
   * - ECO stage, final
     - +8.0 ps, 12,371 cells back to RVT
     - +4.5 ps, 15,337 cells back to RVT

Placement utilization is 61%, as for release 1.1, and global routing's
overflow at placement is of the same order (102 then 42 edges in the first
rounds, against 48 and 17). After routing the worst endpoints are the
tracker's ``order`` registers (+16.0 ps), which synthesis also named.

The ECO stage's sizing took setup to -4.8 ps on three endpoints, its next
round mended them to +5.0 ps, and the Vt recovery ended at +4.5 ps with
hold at +7.8 ps at FF. The stage's margins were set for release 1.1 (size
down while 15 ps remain, back to RVT while 8 ps remain), and the grade
ends under the recovery's 8 ps, which is the guard that the plan counts
on for the hand-off views. That is looked at again once the spares are in
(run r36).

What was not run: no sign-off was made on this database, since it has no
spares and is not the grade's. The figures are the layout's own
extraction.
