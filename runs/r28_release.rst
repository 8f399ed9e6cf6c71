Run r28: release 1.3
====================

Run r28 is ``make release THREADS=8 LAYOUT_THREADS=8`` from a fresh clone
of commit ``7a57353`` with an empty build folder: release 1.1's flow from
synthesis to the merged GDS, its sign-off under the release bars and its
own checks; ECO 1 on that database (release 1.2) with its sign-off and
checks; ECO 2 on release 1.2's database with its sign-off and checks; ECO 3
on ECO 2's database with its sign-off and checks; then the hand-off views
of ECO 3 with their manifest, and the routed picture of ECO 3
(``r28_eco3_routed.png``). It took 268 minutes (16,086 s).

Start and final databases
-------------------------

Each final DEF is byte for byte the one that its own runs built::

    51b6b8b39ed8c971f2473f19e43501172af2a612610fc23ebb2d70ce843f0776  build/layout/8_eco.def       release 1.1 (runs r16, r21)
    176c29586d0b1d8fac612479e102c0465f048be2ba7eb61077c742d004a31d49  build/eco1/layout/8_eco.def  release 1.2 (runs r20, r21)
    1900200e364bb46da8716b5417449304e670d8d085d991972fb7c37e98384c5c  build/eco2/layout/8_eco.def  ECO 2 (run r24)
    fa3df3f615b38f01f8469d88f9dd2a9afdfe1a8ad9c29cc8d55e4629c8719145  build/eco3/layout/8_eco.def  ECO 3 (run r27)

ECO 2's first stage checked its start against ``eco/release_1.2.sha256``::

    eco2: start build/eco1/layout/8_eco.def matches eco/release_1.2.sha256, sha256 176c2958...31d49

ECO 2's held routing again took two rounds: the first left 75 router
violations on nets, with 65 held nets in the router's markers, and the
second, with those 65 nets rerouted too (151 in all, as in runs r23 and
r24), left none.

Sign-off
--------

Every configuration ended ``SIGNOFF PASS`` under ``--release``::

    SIGNOFF PASS jhelum_fsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jhelum_fsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS jhelum_fsb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS jhelum_fsb_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS, ``func``
     - Hold at FF
     - Power (SRAMs included)
     - Cell area
     - Frozen, goals
   * - ``jhelum_fsb`` (release 1.1)
     - +16.1 ps
     - +10.7 ps
     - 292.71 mW
     - 20,166.2 um2
     - -, 5 of 5
   * - ``jhelum_fsb_eco1`` (release 1.2)
     - +16.2 ps
     - +10.5 ps
     - 292.79 mW
     - 20,238.7 um2
     - 9 of 9, 12 of 12
   * - ``jhelum_fsb_eco2``
     - +12.2 ps
     - +9.0 ps
     - 292.86 mW
     - 20,267.3 um2
     - 10 of 10, 12 of 12
   * - ``jhelum_fsb_eco3`` (release 1.3)
     - +13.8 ps
     - +8.6 ps
     - 292.87 mW
     - 20,267.3 um2
     - 9 of 9, 12 of 12

The first three equal their earlier runs' figures (r16, r21, r24). ECO 3's
frozen check kept the base layers, ports, pins, pin order, outline,
placement, clock tree, M8 and M9; its goals read 0 cells added, removed,
resized and moved, and 56 nets rerouted against at most 92. Setup at SS in
``func`` is +13.8 ps against +12.6 ps in run r26; the worst path still
starts at ``sk_tready``.

The record check passed in each configuration (18 of 18 items): every
figure lies within 2% of ``runs/signoff.csv`` (a slack within 2% of the
period). The rows of ``jhelum_fsb`` were written by run r15, those of
``jhelum_fsb_eco1`` by run r20, those of ``jhelum_fsb_eco2`` by run r24 on
the database that this run rebuilt, and those of ``jhelum_fsb_eco3`` by run
r26, on ECO 3's database before run r27 moved the flag's reset tap. ECO
3's record check printed two figures that differ from their rows, and every
other one equal at its printed precision (wire length 1,215,443.6 um
against a row of 1.21539e+06)::

    hold_slack_ns pass 0.008614, recorded as 0.008756 (within 0.019)
    setup_slack_ns pass 0.013752, recorded as 0.012584 (within 0.019)

The sign-off command refuses ``--record`` together with ``--release``, so
this run compares and does not write the record; run r29 renewed ECO 3's
rows from this build.

Own checks
----------

Every own check passed on all four databases: the Vt report (no SLVT; RVT
92.25% of 123,357, 92.23% of 123,906, and 92.25% of 124,182 for ECO 2 and
ECO 3), the keep-out, equivalence with the (patched) RTL (eqcheck:
equivalent), the four-state runs, the scan shift through all 16 chains, the
floorplan and scan rules, the stage checks; for ECO 1 its focused mutants
(12 of 12) and the proof of its ``prst`` survivor; for ECO 2 and ECO 3 the
spare rule; for ECO 3 its focused mutants; and the port budgets of the
views of ECO 1, ECO 2 and ECO 3.

ECO 3's port budget report::

    mode   corner ports   worst setup (ps)  at                 worst hold (ps)  at
    func   ss       700                1.3  clk                           36.3  scan_in[4]
    func   tt       700              144.0  sk_tready                     21.2  clk
    func   ff       700              219.4  sk_tready                      9.8  clk
    shift  ss       700              268.1  pclk                          36.3  scan_in[4]
    shift  tt       700              500.2  pclk                          21.2  clk
    shift  ff       700              620.1  pclk                           9.8  clk
    PORT BUDGETS PASS

Views
-----

The views were written from ECO 3's database, and the manifest names the
release::

    release: Jhelum-FSB 1.3
    commit: 7a57353906d62bd33c67ecc3e1b2fc0e6763dacd
    stage: 8_eco (build/eco3/layout/8_eco.odb, 272405083 bytes, sha256 ceda0e31...898c)

It lists the same 21 files as release 1.2's manifest (GDS, netlist,
abstract, three Liberty views, three SPEFs, six SDCs, Vt listing and
summary, port slacks and the three read-backs). ECO 3's row ``clk`` above
is the worst register path inside the block timed with the views' own
extraction and no common-path credit, not a port budget; the worst ports
with a budget at SS in ``func`` are ``sk_tready`` at +5.6 ps and
``sk_tvalid`` at +22.9 ps.

The make run's peak resident size was 20.9 GB (the largest single process
that make waited on), with 595% of a CPU on average.
