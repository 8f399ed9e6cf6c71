Run r23: the first runs of ECO 2
================================

ECO 2 starts from release 1.2's final database as make rebuilds it, and the
start stage checks it first::

    eco2: start build/eco1/layout/8_eco.def matches eco/release_1.2.sha256, sha256 176c29586d0b1d8fac612479e102c0465f048be2ba7eb61077c742d004a31d49

The goals (cells added at most 532, nets rerouted at most 300, no cell
moved, removed or resized, release 1.1's setup and hold margins) were in the
change's configuration before its first sign-off run.

First run: the frozen check alone
---------------------------------

The first sign-off run of the change's configuration checked its frozen
table and goals alone (``--only frozen,goals``), on the stages' first
version, which routed with ECO 1's incremental routing and placed 266
spares. The frozen check failed 9 of its 10 items::

    FAIL  frozen       1 of 10 items passed
            fail listed: 235 frozen.except names that match no change

The except list named every spare. Sign-off sees the spare gates and tie
cells as no change to the logic, the clock trees or the start cells'
places, since their inputs are tied and their outputs open, and it refuses
a name that matches no change. The list now names only what the kept checks
count: the 26 spare flops, which are new registers and clock sinks, and the
5 spare clock gates. The next run of the same checks passed the frozen
check, 10 of 10.

First whole run
---------------

The first whole run was made at commit ``faa9b14``, with the spares of the
final plan (276, the gate set with its ``OAI22``) and the touched nets
routed with every other wire held (151 nets in two rounds). It ended::

    FAIL  grid         6 of 7 items passed
            fail pins: 933448 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_10/VDD, ...
    ERROR ir           0 of 1 items passed
            error run: the current of spare_apb_and2x2_4, spare_apb_and2x2_5, spare_apb_ao21x1_8 and 273 more cannot be counted, since their supply pins are on no supply net
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for jhelum_fsb_eco2: run once with --record, and commit it
    SIGNOFF FAIL jhelum_fsb_eco2 (not signed off): 27 passed; failed: grid, ir, record

Every other check passed, the frozen check and the goals among them.

Cause and fix
-------------

The held-net routing writes its database from the spliced DEF, and a
database read from a DEF has no global connection rules. The finish stage
then placed the fill and ran ``global_connect``, which joined nothing, so
every fill cell and every spare had its supply pins on no net. The finish
stage now sets the grid's own rules (``VDD`` and ``VSS`` by pin name) before
it joins them (commit ``5c42506``).

The change's own checks after the run passed except the port budgets, whose
``clk`` row (the worst register path of the views' own timing) read
-10.4 ps at SS, where release 1.2's views read +1.5 ps. A database read
from LEF and DEF also has no layer resistance, and the views' extraction
takes it from the database. The routing stage now sets the platform's
values in the libraries' units, and they read back equal to release 1.2's
database (commits ``5c42506`` and ``2f2ebe8``). Neither fix changes a net or
a cell: the final DEF that the next run judges (sha256 ``1900200e...384c5c``)
differs from this run's only in the supply connections of the fill and the
spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r21)
     - This run
   * - Setup at SS, ``func``
     - +16.2 ps
     - +12.2 ps
   * - Hold at FF
     - +10.5 ps
     - +9.0 ps
   * - Cells added, removed, resized, moved
     - -
     - 259, 0, 0, 0
   * - Nets rerouted
     - -
     - 151
   * - Placed cells
     - 123,906
     - 124,182
   * - Cell area
     - 20,238.7 um2
     - 20,267.3 um2
   * - Power, leakage (estimates)
     - 292.79 mW, 3.128 mW
     - 292.86 mW, 3.128 mW

Of the 4.0 ps of setup that the block lost, 3.8 ps are the tap's load on
the ``sk_tready`` cone on the layout's extraction, as planned.

Not checked
-----------

The record check could not pass before a run with ``--record``, which the
next run is.
