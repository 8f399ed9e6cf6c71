Run r12: recovery trials for release 1.1
=========================================

Run r12 is a series of layout trials on release 1.0's frozen RTL and
outline, each judged at global routing and after routing, with the cell
counts of ``make cell-origins``. They decided what release 1.1 keeps. All
slack figures are the layout's own at SS (``func``) unless a row says
sign-off. Trials e1 to e9 used release 1.0's cell list, e10 and later allow
the ``xp33`` cells.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.0
     - Setup at the tree, before repair (ps)
     - Setup on global routes, after repair (ps)
     - Setup on extracted wires (ps)
     - Placed cells
     - Cell area (um2)
   * - r10
     - release 1.0
     - -648.5
     - +7.1
     - +25.7
     - 117,535
     - 21,226.1
   * - e1
     - scan_out buffers beside their flop; global placement's repairs
       virtual
     - -376.0
     - +7.3
     - +26.9
     - 117,546
     - 21,310.0
   * - e2
     - scan_out buffers; setup repair on failing paths only
       (``-few_cells``)
     - -113.7 (-50.3 after repair)
     - stopped, -210.1 before repair
     - \-
     - \-
     - \-
   * - e3
     - e1 with ``-few_cells``
     - -376.0 (-194.8 after repair)
     - stopped, -236.0 before repair
     - \-
     - \-
     - \-
   * - e4
     - e2 with estimates from the extraction rules
     - -145.6 (-49.0 after repair)
     - stopped
     - \-
     - \-
     - \-
   * - e5
     - scan_out buffers, SRAM ties in groups of eight, Vt recovery to 5 ps
     - -60.3
     - +13.5
     - +27.0 (+5.1 recovered)
     - 117,145
     - 21,237.6
   * - e6
     - e5 with estimates from the extraction rules
     - -367.1
     - +3.9
     - 35 router violations
     - \-
     - \-
   * - e7
     - e5 with global placement's repairs virtual
     - -473.0
     - +12.3
     - +8.3
     - 115,268
     - 21,130.7
   * - e8
     - e5 with the scan_en tree by place
     - -176.9
     - +11.9
     - +3.2
     - 116,969
     - 21,253.3
   * - e9
     - e8 with global placement's repairs virtual
     - -194.0
     - +19.3
     - +28.7
     - 116,126
     - 21,295.2
   * - e10
     - e7 with ``xp33`` in synthesis and repair
     - -239.3
     - +23.7
     - +43.5 (-10.4 recovered, see below)
     - 123,361
     - 20,382.5
   * - e11
     - e9 with ``xp33``
     - -249.6
     - +6.2
     - +20.1 (+5.0 recovered)
     - 122,908
     - 20,256.0
   * - e13a
     - e11 with the 80 ps output slew limit and the cell size recovery
     - -312.6
     - +6.8
     - +9.9
     - 122,819
     - 20,376.4
   * - e13b
     - e13a with port buffers put in before placement repair
     - -212.5
     - +19.1
     - +31.8
     - 122,722
     - 20,264.9
   * - e14a
     - e13a with the shared output's buffer at the port, port buffers held
       once legalized, the size recovery guarded
     - -227.5
     - +9.4
     - +12.1 (+7.0 recovered)
     - 123,575
     - 20,191.1
   * - e14b
     - e14a with port buffers before placement repair
     - -401.3
     - +18.9
     - +35.2 (+8.0 recovered)
     - 122,644
     - 20,206.1
   * - e15a
     - e14a with ``set_opt_config -spend_slack 1``
     - -276.1
     - +20.8
     - +35.6 (+8.0 recovered)
     - 122,890
     - 20,187.8
   * - e15b
     - e14b with ``set_opt_config -spend_slack 1``
     - \-
     - +20.9
     - +35.9 (+8.0 recovered)
     - 123,023
     - 20,181.3
   * - e16
     - e15b with clock tree clusters of 48 sinks in place of 32
     - -370.3
     - +23.6
     - +25.4 (+8.0 recovered)
     - 123,409
     - 20,175.6

Sign-off's own checks were run on three trials (``--only`` runs, so no
sign-off):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Logic power (mW)
     - Leakage (mW)
     - Clock power (mW)
     - Combinational power (mW)
   * - r10
     - +38.3
     - +5.4
     - 35.74
     - 3.139
     - 9.04
     - 11.32
   * - e5
     - +10.8
     - +9.0
     - \-
     - \-
     - \-
     - \-
   * - e14b
     - +12.2
     - +8.2
     - 34.35
     - 3.128
     - 9.39
     - 9.64

Logic power is the sign-off command's ``power_mw`` less ``macro_power_mw``.

What each trial showed
----------------------

Port buffers of shared outputs. Release 1.0's 433 failing endpoints after
the tree (run r11) came from the scan_out buffers. With the buffers off the
flops' logic nets, the tree stage read -60.3 ps in e5 and setup repair
changed a few thousand cells where release 1.0 resized 33,102. This was kept
in every later trial. The first form put the buffer beside the flop, which
left the port a long wire that broke the output slew limit (``scan_out[10]``
at 154 ps in e13a), so the buffer now stands at the port and its input is
one more load on the flop's net.

Setup repair on failing paths only (``-few_cells``). It left setup at -50 ps
after the tree in e2 and -195 ps in e3, far beyond what routing repair
mends, so it was dropped.

Estimates from the extraction rules. The clock arrivals came within 4 ps of
the extraction, but the data paths read slower and the one routed trial
(e6) left router violations. Not kept (run r11).

Global placement's repairs kept virtual. Its 6,700 to 8,500 buffers went,
but design repair and the repairs behind the tree put back about the same
number: e1 ended at 117,546 cells against 117,535, and e7 at 115,268 against
e5's 117,145. Kept, because it leaves one design repair on a converged
placement.

SRAM ties in groups of eight. 192 tie cells in place of 1,549 in every
trial from e5 on, with no effect on timing.

The scan_en tree by place. 620 buffers in place of about 1,450, with no
slew violation left for repair. The totals of e8 and e9 moved by less than
the spread between trials, because the other repairs change from one
placement to the next by a thousand cells or more.

The ``xp33`` cells. Synthesis then uses them for much of the logic: cell
area fell by 4.0 to 4.6% and setup after routing rose, but the cells are
weaker, so design and setup repair add 3,000 to 4,000 more cells than
before (e10, e11).

Vt recovery. It took 13,000 to 16,000 LVT cells back to RVT in every trial.
In e10 it ended at -10.4 ps: a full adder's slack was read at its first
output only, while the late path ran through the second. The recovery now
takes the worst slack of every output, and puts back every swapped cell
left under the margin, from any round.

Cell size recovery. On e11's routed block, the layout's power recovery
without Vt swaps resized 4,241 cells (3,258 down) and took 82 um2 off at a
15 ps margin, with setup still +20.9 ps. The outcome does not follow the
margin: at 6 ps nothing was resized, at 10 ps and 25 ps 4,267 and 4,813
cells. The flow uses 15 ps.

The output slew limit. With it, placement repair buffers the outputs with
cells of its own, and the clock tree stage adds port buffers to fewer
ports. In e13b, with the port buffers put in first, setup rose, but setup
repair moved 38 of them away from their pins and the stream outputs broke
the limit (up to 145 ps). The port buffers are now held where they are
legalized.

Not checked
-----------

Power was not measured in these trials: the sign-off run's power check
stopped on e5 and e11, because a net carried the name of its own driving
cell, which the netlist reader refuses. The new nets are now named apart.
The trials are single draws; their spread from one placement to the next is
about 2,000 cells and 20 ps of setup, which is as large as several of the
effects above.
