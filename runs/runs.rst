Runs
====

One line a run. WNS and TNS are setup at SS in ``func`` mode, hold is the
worst hold slack at FF, overflow is global routing's, and area is the
standard-cell area without macros. A dash means the stage did not report it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``aa97e4c``
     - synthesis
     - -110 (estimate)
     - -363 (estimate)
     - -
     - -
     - -
     - 17,138
     - ``r01_first_synthesis.rst``
   * - r02
     - ``fa20a7a``
     - placement
     - +20.4
     - 0
     - -
     - -
     - -
     - 19,708 (after scan)
     - ``r02_first_placement.rst``
   * - r03
     - ``3011009``
     - detailed routing
     - +25.2
     - 0
     - +6.3
     - 0
     - 0
     - 21,746 (after routing)
     - ``r03_first_route.rst``
   * - r05
     - ``3011009``
     - sign-off (FAIL)
     - +31.8
     - 0
     - +6.1
     - 0
     - 346 (V1.S.3)
     - 21,746
     - ``r05_first_signoff.rst``
   * - r04
     - ``5e24641``
     - detailed routing, DRC
     - +45.8
     - 0
     - +4.3
     - 0
     - 0 (sampled windows)
     - about 21,800
     - ``r04_drc_v1.rst``
   * - r06
     - ``5e24641``
     - sign-off (26 pass, DRC open)
     - +47.3
     - 0
     - +5.5
     - 0
     - 332 (V1.S.3)
     - 21,946
     - ``r06_second_signoff.rst``
   * - r07
     - ``a1cba0a``
     - sign-off (PASS)
     - +52.9
     - 0
     - +3.3
     - 0
     - 0
     - 21,902
     - ``r07_signoff_pass.rst``
   * - r08
     - ``19693ce``
     - sign-off (stopped, FAIL)
     - +39.0 (layout)
     - 0
     - +8.7 (layout)
     - 0
     - 0
     - -
     - ``r08_restitch_fault.rst``
   * - r09
     - ``e086a9a``
     - sign-off (PASS)
     - +38.3
     - 0
     - +5.4
     - 0
     - 0
     - 21,226
     - ``r09_hold_at_cause.rst``
   * - r10
     - ``d380a6b``
     - release (PASS)
     - +38.3
     - 0
     - +5.4
     - 0
     - 0
     - 21,226
     - ``r10_release.rst``
   * - r11
     - ``d380a6b``
     - analysis of run r10
     - +38.3
     - 0
     - +5.4
     - 0
     - 0
     - 21,226
     - ``r11_baseline.rst``
   * - r12
     - trial branches, not kept
     - route and change stage (trials e1 to e16)
     - see record
     - \-
     - \-
     - \-
     - 0 (e6: 35)
     - 20,176 to 21,310
     - ``r12_recovery_trials.rst``
   * - r13
     - ``e929fd5``
     - sign-off (stopped, FAIL)
     - +8.0 (layout)
     - 0
     - +8.8 (layout)
     - 0
     - 0
     - \-
     - ``r13_structure_fault.rst``
   * - r14
     - ``be1572f``
     - structure check of the placed design (PASS)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r13_structure_fault.rst``
   * - r15
     - ``be1572f``
     - sign-off (PASS), record
     - +16.1
     - 0
     - +10.7
     - 0
     - 0
     - 20,166
     - ``r15_signoff_record.rst``
   * - r16
     - ``b227927``
     - release 1.1 (PASS)
     - +16.1
     - 0
     - +10.7
     - 0
     - 0
     - 20,166
     - ``r16_release.rst``
   * - r17
     - ``0f79dde``
     - restitch check on DEF copies (fails on an injected fault)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r17_restitch_check.rst``
   * - r18
     - ``6bdcfd0``
     - front unit bench, seed 3 (bench fault)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r18_front_seed3.rst``
   * - r19
     - ``c53892e``
     - ECO 1, first run (stopped at placement)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r19_eco1_first_run.rst``
   * - r20
     - ``5ccb998``
     - ECO 1 sign-off (PASS), record
     - +16.2
     - 0
     - +10.5
     - 0
     - 0
     - 20,239
     - ``r20_eco1_signoff.rst``
   * - r21
     - ``a6c689b``
     - release 1.2 (PASS, both configurations)
     - +16.2
     - 0
     - +10.5
     - 0
     - 0
     - 20,239
     - ``r21_release.rst``
   * - r22
     - ``a6c689b``
     - release 1.2 record renewed (PASS, ``--record``)
     - +16.2
     - 0
     - +10.5
     - 0
     - 0
     - 20,239
     - ``r21_release.rst``
   * - r23
     - ``faa9b14``
     - ECO 2, first runs (frozen alone, then whole: FAIL on grid, ir and record)
     - +12.2
     - 0
     - +9.0
     - 0
     - 0
     - 20,267
     - ``r23_eco2_first_runs.rst``
   * - r24
     - ``5c42506``
     - ECO 2 signed off (PASS, ``--record``)
     - +12.2
     - 0
     - +9.0
     - 0
     - 0
     - 20,267
     - ``r24_eco2_signoff.rst``
   * - r25
     - ``884ba25``
     - ECO 3, first runs (stopped at bench on a stale copy, then at frozen on its except list)
     - -
     - -
     - -
     - 0
     - 0
     - 20,267
     - ``r25_eco3_first_runs.rst``
   * - r26
     - ``6494478``
     - ECO 3 sign-off (``--record``)
     - +12.6
     - 0
     - +8.8
     - 0
     - 0
     - 20,267
     - ``r26_eco3_signoff.rst``
   * - r27
     - ``7a57353``
     - ECO 3 rebuilt with the reset tap off the ``sk_tvalid`` path, views and own checks (PASS)
     - +1.3 (layout extraction)
     - 0
     - +9.4 (layout extraction)
     - 0
     - 0
     - 20,267
     - ``r27_eco3_reset_tap.rst``
   * - r28
     - ``7a57353``
     - release 1.3 (``make release`` from a fresh clone; four configurations PASS under ``--release``)
     - +13.8
     - 0
     - +8.6
     - 0
     - 0
     - 20,267
     - ``r28_release.rst``
   * - r29
     - ``7a57353``
     - ECO 3's record renewed from release 1.3's build (``--record --only slack,power``, PARTIAL)
     - +13.8
     - 0
     - +8.6
     - -
     - -
     - -
     - ``r29_eco3_record.rst``
   * - r30
     - ``af1d400``
     - four-state reset check on the layout netlists of releases 1.1, 1.2, ECO 2 and ECO 3 (own check, no database changed)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r30_fourstate_layout.rst``
   * - r31
     - ``7a57353``
     - ECO 3's whole record from release 1.3's build (``--record``, SIGNOFF PASS, 29 checks)
     - +13.8
     - 0
     - +8.6
     - 0
     - 0
     - 20,267
     - ``r31_eco3_record.rst``
   * - r32
     - ``48c7348``
     - ECO 3's reset nets read back on release 1.3's routed extraction (own check, no database changed)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r32_eco3_reset_slack.rst``
   * - r33
     - ``1856ee2``
     - ECO 3's new tests on release 1.3 (function checks and gatesim, PARTIAL)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r33_eco3_tests.rst``
   * - r34
     - ``fed80bc``
     - release 1.3's final database timed at the 1.10 GHz grade (own script, no database changed)
     - -29.8
     - -10.72
     - +9.0
     - -
     - -
     - -
     - ``r34_grade_start_timing.rst``
   * - r35
     - ``6ec21b3``
     - the 1.10 GHz grade's first synthesis at 909 ps and its layout through the ECO stage, before its spares (layout's extraction)
     - +4.5
     - 0.0
     - +7.8
     - -
     - 0
     - -
     - ``r35_grade_first_layout.rst``
   * - r36
     - ``0dea221``
     - the grade with spares, the tree-order stitch that leaves them out, pins on the contract, and the trials for power (the first whole sign-off: goals failed on hold and power)
     - +15.0
     - 0.0
     - +6.5
     - -
     - 0
     - 20,407
     - ``r36_grade_spares_pins_power.rst``
   * - r38
     - ``66b7069``
     - ``make grade-release`` from a fresh clone: layout byte for byte, sign-off failed only its record check (no rows yet), logic power report not written
     - +14.9
     - 0.0
     - +11.7
     - -
     - 0
     - 20,347
     - ``r38_grade_release_attempt.rst``
   * - r37
     - ``2fe470e``
     - the grade's whole sign-off with ``--record``: ``SIGNOFF PASS``, 28 checks, its rows of ``runs/signoff.csv``
     - +14.9
     - 0.0
     - +11.7
     - -
     - 0
     - 20,347
     - ``r37_grade_signoff_record.rst``
   * - r39
     - ``e027e83``
     - ECO 4's first build on release 1.3 (rebuilt byte for byte on an empty build), the tag's mux moved to an ``AOI22`` for slew; sign-off failed only its record check (no rows yet)
     - +13.4
     - 0.0
     - +9.0
     - -
     - 0
     - 20,267
     - ``r39_eco4_first.rst``
   * - r40
     - ``cb5fb64``
     - ECO 4 with the tag's clear: whole sign-off with ``--record``, ``SIGNOFF PASS``, 29 checks, its rows of ``runs/signoff.csv``; own checks
     - +13.3
     - 0.0
     - +9.0
     - -
     - 0
     - 20,267
     - ``r40_eco4_signoff.rst``
   * - r41
     - ``8a33613``
     - the grade built again with ECO 4's RTL: own checks passed, sign-off failed setup at SS on one ``sk_tready`` path (-6.3 ps)
     - -6.3
     - -0.006
     - +11.3
     - -
     - 0
     - 20,197
     - ``r41_grade_mend.rst``
   * - r43
     - ``12f9b34``
     - ECO 4's function checks and gate-level runs with the status step of ``reset_both``, and its focused mutants (two survivors left of four)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r43_eco4_tests.rst``
   * - r42
     - ``12f9b34``
     - the grade with the port paths step of its ECO stage: whole sign-off with ``--record``, ``SIGNOFF PASS``, 28 checks, its rows of ``runs/signoff.csv``; own checks
     - +4.1
     - 0.0
     - +11.3
     - -
     - 0
     - 20,197
     - ``r42_grade_signoff.rst``
