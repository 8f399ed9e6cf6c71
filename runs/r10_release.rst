Run r10: release 1.0
====================

Run r10 is ``make release`` in a fresh clone at commit ``d380a6b``: the flow
from synthesis to the merged GDS, the sign-off command with ``--release``
(where anything open fails), every own check, the hand-off views with their
manifest, and the picture of the routed block (``r10_routed.png``). It took
55 minutes: about 10 for the flow, 42 for the sign-off command and 3 for
the views. The layout is the one of run r09, built again from the same
scripts, and the record check found every main figure of run r09 again.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_spread_desc_per_kcycle=2000 bench_drain_cycles=798
   bench_collide_desc_per_kcycle=1870 synth_cells=1.0364e+05 die_area_um2=44981
   core_area_um2=42658 cell_area_um2=21226 wire_length_um=1.3152e+06
   power_mw=294.72 period_ns=0.952 setup_slack_ns=0.038313 hold_slack_ns=0.005371
   timed_endpoints=1.3892e+05 exceptions=11 excepted_endpoints=1411 max_delays_ns=0.952
   SIGNOFF PASS jhelum_fsb: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   VT REPORT PASS
   PASS  floorplan and scan targets met
   equivalence: PASSED
   fourstate: PASSED
   scan shift: PASSED, 16 chains
   STAGE CHECK PASS
   PORT SLACKS PASS (6 modes and corners, 0 differences)
   views_manifest: build/views/MANIFEST.txt: 21 files

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10
   * - Setup slack, SS, ``func`` and ``shift``
     - +38.3, +321.4 ps
   * - Hold slack, FF, TT and SS (both modes)
     - +5.4, +21.8, +34.6 ps
   * - Clock latency at SS, skew, slew at TT
     - 331 ps, 40 ps, 32 ps
   * - Placed cells, RVT share (DEF and GDS agree)
     - 117,535, 85.03%, no SLVT
   * - Power on the workload, static drop (estimates)
     - 294.7 mW, 1.11%
   * - Die area
     - 44,981 um2

The hand-off SDC gives every port the same slack as the project's own
constraints once the common-path credit is taken off (largest difference
0.0005 ps). With the credit, which the project's constraints earn through
the mean-arrival reference pin, the ``scan_out`` ports show up to 31.3 ps
more slack at SS than the hand-off SDC gives them. The LEF and each Liberty
were read back in a fresh timing session without a warning.

The Vt report lists every one of the 558,213 instances of the final DEF
with its master and class in ``build/views/jhelum_fsb.vt_instances.txt.gz``,
and finds the GDS instance for instance the same. Its summary:

.. code-block:: text

   Vt of build/layout/8_eco.def
   class         logic    share   tap/fill
   RVT           99937   85.03%     399052
   LVT           17598   14.97%      41602
   SLVT              0    0.00%          0
   all          117535              440654
   macros (apart): fakeregfile_128x64 24
   build/views/jhelum_fsb.gds against build/layout/8_eco.def: 0 instances
   missing, 0 more, 0 with another master
   VT REPORT PASS

Not checked: the SRAM's timing, power and drop rest on a typical view only;
the DRC deck ran on 92 of 459 windows; the equivalence runs have their
control rule off with two clocks; the three SPEF files hold the same
parasitics, since ASAP7 has one set of extraction rules.
