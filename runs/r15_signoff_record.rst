Run r15: release 1.1 signed off, and the record renewed
=========================================================

Run r15 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8
LAYOUT_THREADS=8`` from a fresh clone of commit ``be1572f``, which has every
flow change of release 1.1 (runs r11 to r14). The sign-off command ended::

    SIGNOFF PASS jhelum_fsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``, which the release run r16 is held to. Of the
project's own checks, the Vt report, the keep-out, equivalence, the
four-state runs, the scan shift and the stage check passed. The floorplan
check failed on one item::

    MISS  starting utilization 59.22 % (18519 um2 cells after scan + 6742 um2 macros; target 62 % +- 0.5 points)

The outline was sized at RTL freeze for 62% on the netlist of then (19,708
um2 of cells after scan), and the specification keeps that outline. The
1.1 netlist of the same RTL is smaller, so it starts at 59.2% in it. The
check now holds the starting utilization to at most the target when the
outline is pinned, and to the target both ways when it is not (commit
``5dfc65a`` ahead of run r16); it was seen to fail with the target set to
55%.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10 (1.0)
     - Run r15 (1.1)
     - Target of 1.1
   * - Placed logic cells
     - 117,535
     - 123,357
     - at most 110,000 (missed)
   * - Standard-cell area (um2)
     - 21,226.1
     - 20,166.2
     - at most 20,165 (missed by 1.2)
   * - Synthesized cells
     - 103,638
     - 107,513
     - \-
   * - Logic power on the workload (mW)
     - 35.74
     - 33.73
     - at most 33.9
   * - Leakage (mW, macros included)
     - 3.139
     - 3.127
     - under 3.139
   * - Sequential, combinational, clock power (mW)
     - 15.37, 11.32, 9.04
     - 15.35, 9.54, 8.84
     - \-
   * - Total power (mW, estimate)
     - 294.7
     - 292.7
     - \-
   * - Setup at SS, ``func`` (ps)
     - +38.3
     - +16.1
     - at least +10
   * - Hold at FF, TT, SS (ps)
     - +5.4, +21.8, +34.6
     - +10.7, +20.6, +35.0
     - at least +5 at FF
   * - Setup at SS, ``shift`` (ps)
     - +321.4
     - +280.3
     - \-
   * - LVT cells (share of logic cells)
     - 17,598 (15.0%)
     - 9,559 (7.7%)
     - RVT at least 30%
   * - Static drop, VDD and VSS
     - 1.11%, 0.84%
     - 1.11%, 0.84%
     - at most 3%
   * - Clock slew at TT, worst register pin (ps)
     - 32.3
     - 27.6
     - at most 60
   * - Setup on global routes, after repair (ps)
     - +7.1
     - +24.5
     - \-
   * - Setup on extracted wires, before recovery (ps)
     - +25.7
     - +27.4
     - \-

Power, drop and every path through an SRAM rest on the SRAM's typical-only
view, so they are estimates. Logic power is ``power_mw`` less
``macro_power_mw``.

Cells by origin
---------------

``make cell-origins`` on the routed DEF:

.. list-table::
   :header-rows: 1

   * - Origin
     - Run r10 cells
     - Run r10 area (um2)
     - Run r15 cells
     - Run r15 area (um2)
   * - Synthesis
     - 100,511
     - 19,504.6
     - 105,434
     - 18,455.7
   * - Tie cells (synthesis and split)
     - 1,549
     - 67.8
     - 205
     - 9.0
   * - Port buffers
     - 703
     - 60.7
     - 701
     - 60.1
   * - Clock tree
     - 2,464
     - 511.4
     - 2,887
     - 537.9
   * - Global placement's repair
     - 6,739
     - 601.8
     - 0
     - 0
   * - Design repair (the scan_en tree in it for 1.0)
     - 266
     - 23.2
     - 4,662
     - 364.3
   * - scan_en tree built by place
     - \-
     - \-
     - 619
     - 92.3
   * - Setup repair
     - 4,410
     - 389.4
     - 7,922
     - 580.2
   * - Hold
     - 893
     - 67.3
     - 927
     - 66.7

By stage, the tree stage's setup repair changed 5,082 cells in size and
13,417 by Vt (release 1.0: 33,102 in all). After routing, the change stage
sized 3,843 cells and sent 12,371 cells back from LVT to RVT: setup went from
+27.4 ps to +6.1 ps on the layout's extraction after resizing, was repaired
back to +8.8 ps, and ended at +8.0 ps; sign-off read +16.1 ps. 50,719 of the
placed cells are ``xp33`` cells.

Where the cells went, and why the count target is missed: the synthesized
netlist now has 107,513 cells, 33,377 of them flops and 9,351 inverters,
because the ``xp33`` cells trade larger cells for more of them. Those weak
cells need more buffering, so design and setup repair add about 12,600
cells where release 1.0 added about 11,400 with global placement's repair.
Without the ``xp33`` cells the trials ended at 115,268 to 117,145 cells
(run r12), still over 110,000, and without them the area and power targets
were out of reach.

The worst paths
---------------

``make worst-paths`` on the sign-off run. None of the ten worst setup paths
at SS ends on the tracker's ``order`` registers now, which set release
1.0's margin. Six start at the ``sk_tready`` input (+16.1 to +20.6 ps into
the drain's ``read_count`` and ``out_data``), one joins a bank's completion
head to the row crossbar (+18.1 ps), and three go from the ingress key to
the hash terms (+19.4 to +20.6 ps). Hold at FF is set by ``scan_in[4]``
into the first flop of its chain (+10.7 ps) and by SRAM write data and scan
hops (+13.9 to +14.6 ps).

Open and unchecked
------------------

- The hand-off SDC gives the ``sk_tvalid`` output -7.2 ps of setup at SS,
  where the project's constraints, with the common-path credit of the mean
  arrival's reference pin, give +12.3 ps. The Vt and size recovery worked
  to the project's constraints. It stands in ``signoff/pending`` and in the
  integration notes.
- The placed-cell and area targets are missed and stand in
  ``signoff/pending`` with their figures.
- The trials of run r12 are single draws; so is run r15.
