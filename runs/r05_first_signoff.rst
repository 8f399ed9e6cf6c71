Run r05: first whole sign-off
=============================

Run r05 is ``make signoff`` in the fresh clone of r03 (commit ``3011009``):
the change stage (nothing to mend), the hand-off GDS, the sign-off command in
both modes at SS, TT and FF, then our own checks. The sign-off command took
50 minutes and ended ``SIGNOFF FAIL`` with 25 checks passed and four failed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1383 crossings with no [[crossing]] entry
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.3: 346 of 'Min. corner-to-corner spacing between
           two V1 instances ... : 30nm'; stock blocks have none
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 20 pins over; worst load_slew24659/A 0.3433 ns
           (at most 0.32), ...u_xbar.g_result[0].result[42]$_DFF_P_/SE
           fail port_buffers: 52 ports meet logic with no buffer or pad
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for jhelum_fsb

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS, ``func``)
     - +31.8 ps
   * - Hold slack (FF)
     - +6.1 ps
   * - Clock skew, latency, slew at TT
     - 38 ps, 324 ps (SS), 31.5 ps
   * - Static drop
     - 1.17% (8.2 mV)
   * - Power on the workload
     - 295 mW, of which 259 mW are the SRAMs' stated 5 mW and their Liberty
       (an estimate)
   * - Placed cells, utilization
     - 124,150, 67.3%

Causes and fixes:

* Crossings: the configuration had no ``[[crossing]]`` entries yet. The two
  toggle synchronizers, the two reset synchronizers and the held
  configuration and status (qualified by those synchronizers) are now listed.
* Electrical: the ``scan_en`` tree left 20 scan-enable pins over the SDC's
  slew at SS, and no port buffers were inserted on the APB and scan ports.
  The flow now buffers every port and repairs ``scan_en`` with its case
  lifted, through every later repair.
* DRC V1.S.3: the power grid drops a via stack from each M5 strap to every M1
  rail, and the router places signal V1 vias diagonally next to the stack's
  V1, closer than the corner spacing that the router's rules do not hold.
  The grid is reworked in run r04.
* Record: the figures are recorded once the layout passes.

The project's own checks all passed on this layout: the Vt report (no SLVT,
85.3% RVT), the floorplan and scan rules, the keep-out, equivalence of the
routed netlist, the four-state reset run and the scan shift of all 16 chains.
The DRC deck ran on 92 of the die's 459 windows, as the command draws them.
