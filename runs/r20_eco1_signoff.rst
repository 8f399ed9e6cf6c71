Run r20: sign-off of ECO 1, with its record
===========================================

Run r20 is the whole sign-off run of ECO 1's configuration with the record
renewed, ``signoff run signoff/jhelum_fsb_eco1.toml --record`` at commit
``5ccb998``, on the change's database as ``make eco1 THREADS=8
LAYOUT_THREADS=8`` builds it in the working build (final DEF sha256
``176c29586d0b1d8fac612479e102c0465f048be2ba7eb61077c742d004a31d49``). The
start was the rebuilt release 1.1 database, whose final DEF is byte for byte
run r16's (sha256
``51b6b8b39ed8c971f2473f19e43501172af2a612610fc23ebb2d70ce843f0776``). It
ended::

    PASS  frozen       9 of 9 items passed, 655 s
    PASS  slack        42 of 42 items passed, 1108 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jhelum_fsb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change's own checks (``make eco1-checks``) passed on the same database
before the run: Vt report (92.23% RVT, no SLVT), floorplan and scan rules,
keep-out, equivalence of the layout with the patched RTL, the four-state
run on the patched RTL and netlist, the scan shift through all 16 chains at
their new lengths, the focused mutants, the stage check, the view
read-back and every port within its budget under the hand-off SDC.

A first attempt at this run stopped when the disk filled, with the rtl and
mutants checks failed on it, and was started again once space was freed.

The plan's estimate against the change
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (specification)
     - Goal
     - Run r20
   * - Cells added
     - 1,510 (591 logic, 62 repair, 860 fill)
     - at most 3,020
     - 730
   * - Cells removed
     - 3,020 (169 logic, 2,850 fill)
     - at most 6,040
     - 181
   * - Cells resized
     - 10
     - at most 20
     - 1
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 1,500
     - at most 3,000
     - 1,936

Sign-off counts logic cells only, not fill, so the estimate's fill does not
appear in its figures. Of the logic, 588 cells came from the new netlist,
one buffer follows the count's clock gate, and the repair stage and the two
rounds after routing account for the other 141, more than the 60
estimated: 126 in the repair stage's report and 9 and 6 in the rounds'
notes. The netlist stage placed 591 cells; the repair stage rebuilt three
cones of logic (RSZ-9903 in its log), and the three netlist gates that it
replaced (``eco1_u_hold_counter__115_``, ``__123_`` and ``__163_``, an
OR3x1, a NOR2xp33 and an OR5x1 of the count's increment) are in
``3_clock.def`` and in neither ``4_repair.def`` nor the final DEF. The 181
removed are the 162 gates of the dead read multiplexer and 19 repair
buffers on its nets. (An earlier version of this record counted all 591
netlist cells and left a difference of three cells untraced; it was traced
afterwards from the stage DEFs of the same build.)
Rerouted nets exceed the estimate by 29%, because the router moved more
neighbours than the 300 allowed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r15)
     - ECO 1 (run r20)
   * - Setup at SS, ``func``
     - +16.1 ps
     - +16.2 ps
   * - Hold at FF
     - +10.7 ps
     - +10.5 ps
   * - Placed logic cells
     - 123,357
     - 123,906
   * - Cell area
     - 20,166.2 um2
     - 20,238.7 um2
   * - Logic power (total less SRAMs)
     - 33.73 mW
     - 33.82 mW (estimate)
   * - Leakage
     - 3.127 mW
     - 3.128 mW (estimate)
   * - Static IR drop
     - 1.11%
     - 1.11% (estimate)
   * - Worst port setup at SS, hand-off SDC
     - -7.2 ps (``sk_tvalid``)
     - +12.2 ps (``sk_tready``); ``sk_tvalid`` +25.0 ps

The routed picture, ``runs/r20_eco1_routed.png`` (``make
eco1-route-picture``), marks the 730 new logic cells in red: the hold
counter as one group beside the ingress, and the new status bits and the
read multiplexer at the north centre by the APB registers.

Not checked
-----------

Run r20 ran in the working build, not from a clean clone, and release 1.2
had not been built by ``make release`` then (run r21 built it later from a
fresh clone, with the same final DEF). The placed-cell and cell-area
targets of release 1.1 stay missed, as the change request allows, and the
change adds 549 cells and 72.5 um2 to them. The SRAM figures are estimates
from its typical-only view.
