Run r11: where release 1.0's cells, slack and power went
=========================================================

Run r11 is no new layout. It reads the checkpoints and the sign-off run of
release 1.0 (run r10, commit ``d380a6b``) to find what the flow added beyond
need before release 1.1 takes it out. Every figure below comes from the
run r10 build, read again with ``make cell-origins``, with the layout tool
on the saved databases, and with OpenROAD on the sign-off run's own database
and parasitics.

Cells by origin
---------------

``make cell-origins`` on the routed DEF gives the sign-off command's own
totals (117,535 placed cells, 21,226.1 um2). Each cell takes the origin of
the checkpoint from which its name is held:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - LVT cells
   * - Synthesis (scan flops swapped in place)
     - 100,511
     - 19,504.6
     - 10,889
   * - Tie cells of synthesis
     - 26
     - 1.1
     - 0
   * - Tie cells split by design repair
     - 1,523
     - 66.6
     - 0
   * - Port buffers
     - 703
     - 60.7
     - 0
   * - Clock tree
     - 2,464
     - 511.4
     - 2,464
   * - Repair inside global placement
     - 6,739
     - 601.8
     - 1,674
   * - Design repair (slew, capacitance)
     - 266
     - 23.2
     - 18
   * - Setup repair
     - 4,410
     - 389.4
     - 2,553
   * - Hold
     - 893
     - 67.3
     - 0
   * - Total
     - 117,535
     - 21,226.1
     - 17,598

Global placement's own repair added 8,508 buffers at two overflows (0.30
and 0.18) of a placement that had not converged; 6,739 of them were still in
the routed block. Design repair gave each of the 1,523 SRAM write-mask pins
its own tie cell (``RSZ-9912``). The largest single buffer tree was
``scan_en``'s: 1,346 buffers, 26 levels deep, an average of 25 flops on a
leaf net.

The 433 endpoints after the tree
--------------------------------

Right after the tree, the layout read ``setup_wns -648.5 ps`` on 433
endpoints. The endpoints were not clock gate enables, SRAM paths or ports.
All of them start at the last flop of a scan chain::

    -648.5 g_row[2]...g_completion[6].entry[4]/QN -> g_row[2].u_row.u_xbar.g_result[1].result[4]/D
    -332.7 g_row[2]...g_bank[5].u_bank.r3_word[31]/QN -> ...g_completion[3].entry[33]/D   (324 ends)

The chains are restitched in clock tree order after the tree, so a chain
can end on a flop whose output also feeds logic. The port buffer of
``scan_out`` was then inserted after that flop's driver for the whole net,
and the flop's logic loads hung behind a buffer at the north edge::

    r3_word[31]/QN (161, 14)  ->  port_scan_out_13/A (239, 165)    40 fF, slew 467 ps
    port_scan_out_13/Y        ->  g_row[2]...u_bank._3415_/A2     133 ps of wire back

Setup repair then resized 33,102 cells, 23,764 of them by Vt, most on paths
that met (``RSZ-9969``). The flow now buffers such a port beside the flop
and lets the buffer drive the port alone. With that change alone, the tree
stage of run r12 read -60.3 ps in place of -648.5 ps.

Setup slack on the ten worst paths
----------------------------------

The ten worst setup paths of the sign-off run (SS, ``func``) were timed at
each step of the flow. Nine end on the tracker's ``order`` registers and one
on the drain's ``read_count``. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global routes, flow's estimate
     - Global routes, estimate from the extraction rules
     - Layout extraction, layout timer
     - Layout extraction, OpenSTA
     - Sign-off parasitics, layout timer
     - Sign-off
   * - ``order[25]``, set 0
     - 21.5
     - 16.5
     - 25.7
     - 30.0
     - 37.2
     - 38.3
   * - ``order[19]``, set 0
     - 29.1
     - 24.0
     - 29.7
     - 29.7
     - 42.3
     - 42.3
   * - ``order[22]``, set 0
     - 26.1
     - 25.4
     - 33.6
     - 33.6
     - 42.4
     - 42.4
   * - ``read_count[2]``
     - 23.1
     - 29.5
     - 40.1
     - 37.9
     - 43.0
     - 43.1
   * - ``order[9]``, set 0
     - 25.5
     - 22.2
     - 30.5
     - 30.6
     - 43.1
     - 43.1
   * - ``order[10]``, set 0
     - 32.6
     - 30.0
     - 36.2
     - 36.3
     - 44.1
     - 44.2
   * - ``order[12]``, set 0
     - 26.3
     - 19.0
     - 33.5
     - 33.5
     - 44.2
     - 44.2
   * - ``order[13]``, set 0
     - 31.6
     - 26.8
     - 31.3
     - 31.3
     - 44.3
     - 44.3
   * - ``order[25]``, set 1
     - 18.6
     - 18.0
     - 33.6
     - 35.5
     - 43.9
     - 44.6
   * - ``order[24]``, set 0
     - 29.4
     - 27.3
     - 35.8
     - 36.1
     - 44.5
     - 44.8

The steps split as follows:

- The layout's timer agrees with sign-off's. On the sign-off parasitics it
  reads 0.2 ps less on average and 1.1 ps less at most. Derates (5% on
  cells and nets, 10% on the SRAM), common-path credit (20.0 ps against
  19.9 ps on the tracker paths) and the clock arrivals match.
- The extraction does not. On the same routed wires and the same rules
  file, the layout tool's extractor gives 9.0% more capacitance in total
  (7.1% more on the median net over 5 fF) and 1.8% less resistance than the
  OpenROAD extractor that sign-off runs. That costs the ten paths 5.1 to
  13.0 ps (9.7 ps on average), all of it in the data path (the order paths
  take about 10 ps more from launch to D). None of the extractor's options
  moves it: ``-cc_model 10 -context_depth 5``, ``-exact``, ``-max_res 50
  -coupling_threshold 0.1`` gave the same slack to 0.01 ps, and two older
  versions of the engine read 3 ps less still.
- Global routes read 6.6 ps less than the layout's extraction on average
  (from 0.3 ps more to 17.0 ps less). The flow's estimate prices clock wires
  by ``set_wire_rc -clock`` on M5 and the platform's per-layer values, which
  put the launch and capture clocks 20 to 28 ps late on these paths; most
  of that cancels between launch and capture. Estimates from the extraction
  rules (``set_extraction_rules_file``) bring the clock arrivals within 4 ps
  of the extraction but read the data paths 1.2% slower, 9.3 ps less slack
  on average, so they were not adopted (a layout built with them, run r12's
  trial ``e6``, also left 35 router violations).

So the layout's figures cannot come within 5 ps of sign-off's on these
paths by any setting of the flow: the layout extractor alone takes 5 to
13 ps, and global routes another 0 to 17 ps. From global routes to sign-off
the ten paths gained 11.6 to 26.0 ps (16.7 ps on average). Release 1.0
repaired setup to +5 ps on global routes, so it reached +38.3 ps at
sign-off. Release 1.1 keeps that repair, and gives the surplus back after
routing (LVT cells back to RVT) down to a margin on the layout's extraction
that the least gap above (3.0 ps from layout extraction to sign-off, on
``read_count[2]``) still keeps over +10 ps at sign-off.

Power
-----

The sign-off command's figures for run r10 (typical corner, the bench's
``workload`` run, estimates because the SRAM has a typical view only):

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - SRAM macros
     - 258.98
   * - Sequential
     - 15.37
   * - Combinational
     - 11.32
   * - Clock
     - 9.04
   * - Total
     - 294.72
   * - Leakage, all groups
     - 3.14

The logic draws 35.7 mW (294.72 less 258.98). The layout tool's own
power report on the routed database (its default activity, SS) splits the
leakage by group and puts 3.09 mW of 3.53 mW on the macros, so the logic
leaks about 0.4 mW. In that report, sending 11,885 LVT cells back to RVT
took the combinational leakage from 0.200 to 0.121 mW.

Not checked
-----------

The ten paths are the worst ten of one mode and corner. Hold and the other
corners were not traced step by step. The layout extractor's extra
capacitance was measured net by net in total only, not split into ground
and coupling parts.
