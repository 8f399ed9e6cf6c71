Run r21: release 1.2
====================

Run r21 is ``make release THREADS=8 LAYOUT_THREADS=8`` from a fresh clone
of commit ``a6c689b``: release 1.1's flow from synthesis to the merged GDS,
its sign-off under the release bars and its own checks, then ECO 1 on that
database (the patched copy, its synthesis, the change's stages, GDS), the
change's sign-off under the release bars and its own checks, the hand-off
views of the change with their manifest, and the picture of the change. It
took 93 minutes (5,577 s).

Start and final databases
-------------------------

Release 1.1's final DEF, the change's start, is byte for byte that of run
r16, and the change's final DEF is byte for byte that of run r20::

    eco1: start build/layout/8_eco.def is release 1.1's database, sha256 51b6b8b39ed8c971f2473f19e43501172af2a612610fc23ebb2d70ce843f0776
    176c29586d0b1d8fac612479e102c0465f048be2ba7eb61077c742d004a31d49  build/eco1/layout/8_eco.def

The patches applied exactly (``eco/rtl.patch`` 5 files, ``eco/model.patch``
2, ``eco/tests.patch`` 26). The change's stages took 112 s in all (netlist
2.1, place 1.9, clock 7.2, repair 14.4, routing 65.9, ports 19.1, finish
1.3), against 267 s for release 1.1's own change stage.

Sign-off
--------

Both configurations ended ``SIGNOFF PASS`` under ``--release``::

    SIGNOFF PASS jhelum_fsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jhelum_fsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both (18 of 18 items each): every figure of the
run lies within 2% of ``runs/signoff.csv``, whose rows for ``jhelum_fsb``
run r15 wrote and whose rows for ``jhelum_fsb_eco1`` run r20 wrote. Every
recorded figure came out equal to its record at the printed precision::

    jhelum_fsb:      cell_area_um2=20166 power_mw=292.71 setup_slack_ns=0.01614 hold_slack_ns=0.010731 synth_cells=1.0751e+05
    jhelum_fsb_eco1: cell_area_um2=20239 power_mw=292.79 setup_slack_ns=0.016213 hold_slack_ns=0.010463 synth_cells=1.0771e+05

The sign-off command refuses ``--record`` together with ``--release`` ("CI
and releases compare figures with the record; write it in a run of your
own"), so the release run compares and does not write the record. The
change's rows were written by run r20, whose final DEF is this run's.
``runs/signoff.csv`` is unchanged by this run.

Run r22 then renewed the record from release 1.2's sign-off in a run of its
own: ``signoff run signoff/jhelum_fsb_eco1.toml --record`` in the same
clone and build (commit ``a6c689b``), 44 minutes. It ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jhelum_fsb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The file it wrote is byte for byte the committed ``runs/signoff.csv``, so
the record of both configurations stands as committed.

The change's frozen check passed (9 of 9 items) and its goals (12 of 12),
with the figures of run r20: 730 cells added, 181 removed, 1 resized, 0
moved, 1,936 nets rerouted; setup at SS in ``func`` +16.2 ps, hold at FF
+10.5 ps.

Own checks
----------

Every own check passed on both databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO 1
   * - Vt report
     - ``VT REPORT PASS``, RVT 92.25%
     - ``VT REPORT PASS``, RVT 92.23% of 123,906
   * - Floorplan and scan rules
     - ``PASS``
     - ``PASS`` (chains 0, 1, 7 and 14 at 2,217, 2,211, 2,210 and 2,215
       flops)
   * - Keep-out
     - nothing inside
     - nothing inside
   * - Equivalence with the RTL
     - ``PASSED``
     - ``PASSED`` (patched RTL, ``EQUIVALENT (exit 0)``)
   * - Four-state run, RTL and netlist
     - ``PASSED``
     - ``PASSED``
   * - Scan shift
     - ``PASSED, 16 chains``
     - ``PASSED, 16 chains``
   * - Stage check
     - ``STAGE CHECK PASS``
     - ``STAGE CHECK PASS``
   * - Focused mutants of the change
     - \-
     - 12 of 12 items (default draw)
   * - Proof of the ``prst`` survivor
     - \-
     - ``eco1-mutant-proof: PASS``
   * - Port budgets under the hand-off SDC
     - \-
     - ``PORT BUDGETS PASS``, SS, TT and FF in both modes

The port budget report::

    mode   corner ports   worst setup (ps)  at                 worst hold (ps)  at
    func   ss       700                1.5  clk                           38.1  scan_in[4]
    func   tt       700              147.4  sk_tready                     21.5  scan_in[4]
    func   ff       700              223.3  sk_tready                     11.7  scan_in[4]
    shift  ss       700              268.1  pclk                          38.1  scan_in[4]
    shift  tt       700              500.2  pclk                          21.5  scan_in[4]
    shift  ff       700              620.1  pclk                          11.7  scan_in[4]
    PORT BUDGETS PASS

The rows of the clock ports ``clk`` and ``pclk`` are not port budgets: a
clock port's slack is that of the worst register path that its clock
reaches, here timed with the views' own extraction (+1.5 ps at SS in
``func``, against +16.2 ps in sign-off; the layout's extraction reads about
9% more capacitance, run r11). The worst port with a budget at SS in
``func`` is ``sk_tready`` at +12.2 ps, and ``sk_tvalid`` has +25.0 ps; in
``shift`` it is ``rst_n`` at +803.6 ps (read from the views' slack files
``build/eco1/views/work/jhelum_fsb.MODE.CORNER.written.txt`` with the clock
ports left out).

Views
-----

The views were written from the change's database, and the manifest names
the release::

    release: Jhelum-FSB 1.2
    commit: a6c689b2bb87631face285a099dba371ede65b0a
    stage: 8_eco (build/eco1/layout/8_eco.odb, 383622232 bytes, sha256 d768d1b6...)

It lists 21 files (GDS, netlist, abstract, three Liberty views, three SPEFs,
six SDCs, Vt listing and summary, port slacks and the three read-backs).
The port slacks of the hand-off SDC matched the project's constraints timed
without common-path credit in all six modes and corners.

The picture of the change (``make eco1-route-picture``) is byte for byte
``runs/r20_eco1_routed.png`` (sha256 ``7b3b8c41...``), and is not committed
again.

What this run did not do
------------------------

It did not write the hand-off views of release 1.1, which ``make release``
at commit ``b227927`` writes (run r16). It ran the focused mutants in their
default draw only; the draws of seeds 2 to 4 are in *Verification*, section
ECO 1 tests.
