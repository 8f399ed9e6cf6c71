Run r41: the grade built again with ECO 4's RTL
===============================================

The grade's copy now takes ECO 4's patches, so ``make grade-gds
THREADS=8 LAYOUT_THREADS=8`` built it again from synthesis (GRADE_THREADS
8), in the working build at commit ``8a33613``. The first build, with the
tag not yet cleared in the APB reset, was built and then dropped for the
second (design review, row P7), which this record is about. Synthesis gave
107,113 cells (release 1.3's function at 909 ps: 106,880), and the final
DEF has sha256 ``48fa0404...dd99``.

Every own check passed on that database before the sign-off (``make
grade-checks``): the Vt listing (89.66% RVT of 125,981 logic cells, no
SLVT, DEF and GDS alike), keep-out, equivalence with the grade's RTL,
four-state runs, scan shift through 16 chains, floorplan and scan
targets, the spare rule, the stage check, port slacks and budgets
(``sk_tready`` +39.4 ps at SS under the hand-off SDC), the pin contract
and the 16 unit bench runs.

``make grade-signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS='--record -j
8'`` then failed on one endpoint:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 1519 s
           fail setup/func/SS: -0.006281 ns (at least 0), sk_tready to u_drain.out_data[210]$_DFFE_PP_/D; 1 of 69356 endpoints miss, by 0.006281 ns in all
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL jhelum_fsb_1100mhz (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals passed: hold at FF +11.3 ps and logic power 34.45 mW (r37:
34.92 mW). The sign-off still wrote the configuration's rows, which run
r42 wrote again. The rest of the target (the logic power check and the
own checks) was stopped.

Diagnosis
---------

The layout's own timing of the same path on its extraction gave +8.7 ps.
Both views count the port's 475 ps from the mean clock arrival at the
registers, and they differ there:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Layout (ps)
     - Sign-off (ps)
   * - Mean ``core_clk`` arrival that the input delay counts from
     - 381.4
     - 391.2
   * - Data from the port to ``D``
     - 317.5
     - 318.4
   * - Capture clock at ``u_drain.out_data[210]``
     - 339.2
     - 335.1
   * - Slack
     - +8.7
     - -6.3

The data path carries a hold cell (``HB1xp67``, 56 ps), since the port's
minimum input delay is 0, and ends at a drain output register whose clock
comes 56 ps before the mean. The ECO stage's Vt recovery had taken the
path's cells to RVT down to its margin of 8 ps on the layout's view, which
leaves nothing for the 14.9 ps by which sign-off reads the port paths
lower here.

Fix
---

The grade's ECO stage (``flow/1100mhz/eco.tcl``) now takes every setup
path from an input port that keeps less than 20 ps at SS on the layout's
extraction, and swaps its RVT cells (hold cells, clock cells and
``dont_touch`` cells apart) to their LVT twins, path by path, keeping a
path as it was if its endpoint's hold at FF would fall under 8 ps. The
twins share footprint and pins, so no wire changes. The step runs before
every save of the change, so it comes after the Vt recovery. A trial on
this database, in a session that saved nothing:

.. code-block:: text

   before: setup 7.24 ps, hold at FF 12.01 ps
   port paths: 38 paths under 20 ps, 97 cells to LVT, 0 paths left for hold; setup 7.2 ps
   worst setup through sk_tready: +20.4 ps (u_drain.out_data[25])
   worst hold at FF through sk_tready: +20.6 ps (u_drain.out_data[117])

Only the ECO stage and the stages after it run again. Run r42 judges the
result.
