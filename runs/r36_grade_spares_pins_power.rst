Run r36: the grade's spares, its pins and its clock tree
========================================================

This run takes the grade from its first layout (run r35) to the database
that was signed off: its spares, the stitch that leaves them out, its pins
on release 1.3's shapes and a clock tree that meets the power bar. Each
step came from a check that failed or a figure that missed, and each was
judged on the grade's own database. The layout ran at 8 threads, the
trials at 4.

Spares and the tree-order stitch
--------------------------------

The spares (274 cells in 17 groups, ECO 2's plan less the two delay cells
on ``sk_tready``) go in after legalisation, before the placed database is
saved (``flow/1100mhz/spares.tcl``, commit ``82258ea``). Placement timing
did not move (worst -181.0 ps, TNS -110.3 ns, with and without them),
since no placed cell moved and the spares time nothing.

After the tree, the spare rule check failed::

    FAIL  no unused spare in a chain (26 in one)

The stitch in clock tree order walks every scan flop on the tree, and the
26 spare flops are sinks of it now. ECO 2 never met this, because its
spares came after the tree. The stitch now leaves out flops that carry the
spare property (commit ``989d26d``). Release 1.1's database has no spare,
and its rebuilt final DEF is byte for byte run r28's (sha256
``51b6b8b3...0776``), as are release 1.2's, ECO 2's and ECO 3's (``176c2958...1d49``,
``1900200e...4c5c``, ``fa3df3f6...9145``) after the 1.05 GHz chain was
rebuilt from the tree stage on.

Pins on release 1.3's shapes
----------------------------

The first full build with spares met timing (layout +8.0 ps, hold +5.7 ps
at FF) and every port budget under the hand-off SDC, and failed the pin
contract check with 664 differences::

    check_lef_contract:   pin sk_tready: shape M4 268.188 110.304 268.272 110.328 moved by (0, -42.24), now M4 268.188 68.064 268.272 68.088

The pin placer follows the netlist, so the grade's netlist moved most pins
along their edges. The grade's floorplan now puts every signal pin on its
contract shape and checks all 698 before it saves (commit ``0dea221``).

That build also had a whole sign-off run with ``--record`` (58 minutes,
15.1 GB peak), which passed every check but the goals::

    fail hold_slack_func_FF_ns: 0.004054 (at least 0.005)
    fail logic_power_mw: 35.6 (at most 35.5)

Its rows were not kept, since the database changed. With the pins on their
shapes, hold at FF came to +6.5 ps and setup to +15.0 ps at sign-off, but
logic power rose to 36.20 mW.

Power
-----

Sign-off's power by instance put the whole excess in the clock buffers:

.. list-table::
   :header-rows: 1

   * - Clock buffers on the workload
     - Buffers
     - Power
   * - release 1.3 at 952 ps
     - 2,862
     - 7.79 mW (8.15 mW at the grade's clock)
   * - grade, placer's pins
     - 2,346
     - 8.35 mW
   * - grade, contract pins
     - 2,500 (893 BUFx12f)
     - 9.06 mW

Leakage (3.13 mW) and the LVT count (9,583, 92.3% RVT) were release 1.3's,
and the sequential and combinational power scaled with the clock. The
trials, each judged on the grade's database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Judged at
     - Result
   * - ECO stage: size down to 10 ps and back to RVT to 5 ps (from 15 and 8)
     - sign-off's power on the final database
     - 36.40 mW, worse: nothing more was sized down, and the repair back to
       the margin added cells
   * - tree leaf clusters of 64 sinks (from 48)
     - the tree, placement estimate at TT
     - clock pin slew 61.0 ps against 60 ps, dropped
   * - clusters of 56
     - the same
     - 61.4 ps, dropped
   * - root buffers BUFx12f (from BUFx16f)
     - the same
     - clock group power -7%, slew 56.8 ps, not taken
   * - tree buffers BUFx4 and BUFx8 alone
     - the tree, then sign-off's power and slack on the routed trial
     - clock buffers 7.53 mW, logic power 34.92 mW, setup +14.9 ps, hold
       +11.7 ps at FF, clock pin slew 48.1 ps; taken

The probe of the tree trials is ``scripts/clock_tree_probe.tcl`` (the clock
group's power with vectorless activity and the worst clock pin slew at TT,
on the placement estimate). The tree without BUFx12f is deeper: its
insertion delay at SS reaches 483 ps, against 369 ps, so the grade's clock
latency differs from release 1.3's more than before (the integration notes
give both). The setting is ``flow/1100mhz/cts.tcl``.

What was not run: no trial changed the placement or the synthesis for
power, and the ECO stage's margins stay release 1.3's.
