Run r34: release 1.3 timed at the 1.10 GHz grade
=================================================

The 1.10 GHz grade keeps release 1.3's function and cuts the core period
from 952 to 909 ps. Before the grade gets its own implementation we timed
release 1.3's final database (ECO 3's ``8_eco.odb``) with the grade's
constraints, to see how far it falls short and where. No database changed.
The timing follows sign-off's set-up: one corner a session with that
corner's Liberty, setup at SS and hold at FF, propagated clocks, the 5%
derates of the boundary constraints and 10% on the SRAM, and the port
budgets counted from the tree's mean arrival.

Parasitics
----------

Two extractions of the same database were used. The views' SPEF is what
``make grade-start-timing`` reads by default. The reference figures come
from sign-off's own extraction in the whole sign-off run of ECO 3 made from
the release 1.3 checkout (its ``jhelum_fsb_eco3`` run folder), because that
run read a final DEF identical to ``build/eco3/layout/8_eco.def`` (same
md5). The older ``jhelum_fsb_eco3`` run folder in the working build read a
different, earlier DEF and was not used.

The views' extraction is pessimistic against sign-off's, by 12 ps at the
worst endpoint and four times the TNS, so the class figures below use
sign-off's. The views' figures are kept beside them.

To check the script against sign-off, the same target was run with the
1.05 GHz constraints on sign-off's extraction and compared with run r31's
figures:

.. list-table::
   :header-rows: 1

   * - Figure at 952 ps
     - This script (ps)
     - Run r31's sign-off (ps)
   * - setup, func, SS
     - +13.2
     - +13.8
   * - hold, func, FF
     - +9.0
     - +8.6
   * - setup, func, FF
     - +224.3
     - +222.8
   * - setup, shift, SS
     - +279.9
     - +280.1
   * - hold, func and shift, SS
     - +35.9
     - +35.8

Setup agrees to within 1.5 ps and hold to within 0.4 ps, with the same
worst paths.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at 909 ps
     - Sign-off's extraction
     - Views' extraction
   * - setup WNS, func, SS
     - -29.8 ps (``sk_tready`` to ``u_drain.read_count[2]``)
     - -41.7 ps (a completion head to ``u_xbar.g_result[1].result[2]``)
   * - setup TNS, func, SS
     - -10.72 ns
     - -41.64 ns
   * - failing setup endpoints, func, SS
     - 1,308
     - 2,985
   * - hold worst, func, FF
     - +9.0 ps (as at 952 ps), none failing
     - +9.8 ps, none failing
   * - hold worst, func, SS
     - +35.9 ps
     - +36.3 ps
   * - setup worst, shift, SS
     - +236.9 ps (a crossing under its 909 ps bound)
     - +225.1 ps
   * - hold worst, shift, FF
     - +9.0 ps
     - +9.8 ps

Shift mode passes at both corners with both extractions. Its worst setup
path is the crossing from ``u_cdc.config_hold`` into ``u_front.u_config``,
which loses exactly the 43 ps of its bound. Hold does not move, since the
period does not enter it.

Every failing endpoint is a register or clock-gate enable on ``core_clk``.
No failing endpoint has an SRAM pin or a port at its end, and no worst path
runs through an SRAM. Their worst paths have 6 to 25 cells, and the wires carry under 12% of the
data path's delay (under 1% on many), so the misses are logic depth and not
distance. Between registers the launching clock pins arrive at 347 to 376
ps (late) and the capturing ones at 297 to 325 ps (early), 27 to 66 ps
apart (54 ps on average). Most of that is the 5% derates on a tree of
about 340 ps, of which the reconvergence credit gives back the shared part
(20 ps on the ``bank_update`` worst). The six failing clock-gate enables
capture at 186 to 244 ps.

Classes
-------

``scripts/grade_classes.py`` sorts the failing endpoints by start and end
names, trying the classes in the order below. The first that matches takes
the endpoint, and "other" takes what is left. The patterns are in the
script and in ``classes.txt``.

.. list-table::
   :header-rows: 1

   * - Class
     - What it holds
     - Count
     - Worst (ps)
     - TNS (ns)
     - Views: count, worst, TNS
   * - ``sk_tready``
     - the sketch-stream ready input into the drain's head entry and read count
     - 107
     - -29.8
     - -1.05
     - 113, -37.4, -1.79
   * - ``port_input``, ``port_output``
     - other input ports, output ports
     - 0
     - 
     - 
     - 0, and 1 at -6.5 (``sk_tvalid``)
   * - ``sram_read``, ``sram_write``
     - SRAM outputs, SRAM inputs
     - 0
     - 
     - 
     - 0
   * - ``reset_fanout``
     - ``u_core_reset_sync.synced_n`` into crossbar hits and clock-gate enables
     - 6
     - -19.9
     - -0.05
     - 22, -39.5, -0.29
   * - ``bank_update``
     - the bank's forwarding selects and saturating add into R3 and the
       completion queue
     - 868
     - -22.2
     - -6.64
     - 2,103, -37.3, -25.34
   * - ``bank_queue``
     - the bank's update queue and issue, from the crossbar lanes
     - 10
     - -11.4
     - -0.06
     - 23, -30.1, -0.39
   * - ``completion_readout``
     - the bank's completion head and drain word into the crossbar's results
     - 82
     - -24.4
     - -0.58
     - 235, -41.7, -4.27
   * - ``merger_pop``
     - the merger's pop selects into the crossbar's results and the banks'
       completion counts
     - 37
     - -20.4
     - -0.33
     - 69, -38.9, -1.41
   * - ``merger``
     - the merger's own head, mask and pointer registers
     - 45
     - -23.2
     - -0.40
     - 118, -40.0, -2.18
   * - ``estimate_join``
     - the merger's beat result into ``u_join``
     - 14
     - -11.1
     - -0.07
     - 56, -31.9, -0.82
   * - ``tracker_order``
     - the tracker's set order, valid and last-write registers
     - 59
     - -22.4
     - -0.85
     - 66, -39.0, -1.88
   * - ``drain``
     - the drain's entries and its steering of the tracker's read-out
     - 6
     - -4.7
     - -0.01
     - 46, -28.5, -0.72
   * - ``hash_stages``
     - the ingress key into the hash terms
     - 60
     - -23.7
     - -0.54
     - 104, -35.7, -2.02
   * - ``front_buffer``
     - the front end's beat buffer and dispatch credit
     - 14
     - -16.9
     - -0.14
     - 28, -34.6, -0.50
   * - other
     - none of the above
     - 0
     - 
     - 
     - 1, -11.0
   * - total
     - 
     - 1,308
     - -29.8
     - -10.72
     - 2,985, -41.7, -41.64

On the views' extraction the one endpoint in "other" is
``u_front.u_dispatch.credit_count[45]`` to the enable of
``u_front.u_config.u_hash_gate`` (-11.0 ps).

The worst path of each class on sign-off's extraction is given below.
Launch is the launching clock pin's late arrival (for ``sk_tready``, the
port's arrival with its 475 ps budget), and capture is the capturing clock
pin's early arrival, before the reconvergence credit. Cells include the
launching register's clock-to-output. No path holds an SRAM.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Launch (ps)
     - Cells
     - Cell / wire (ps)
     - Capture (ps)
   * - ``sk_tready``
     - ``sk_tready`` to ``u_drain.read_count[2]``
     - 839.5
     - 9
     - 324 / 13
     - 312.4
   * - ``reset_fanout``
     - ``synced_n`` to ``g_row[0].u_row.u_xbar.bank_lane_hit[15]``
     - 357.7
     - 11
     - 751 / 68
     - 313.0
   * - ``bank_update``
     - ``g_bank[5].u_bank.forward_r3`` to its ``g_completion[4].entry[20]`` (row 0)
     - 367.8
     - 16
     - 787 / 24
     - 309.6
   * - ``bank_queue``
     - ``g_row[1].u_row.u_xbar.g_lane[1].pinc[1]`` to ``g_bank[7].u_bank.g_queue[4].entry[16]``
     - 366.5
     - 10
     - 737 / 70
     - 304.7
   * - ``completion_readout``
     - ``g_bank[4].u_bank.completion_head[1]`` to ``u_xbar.g_result[1].result[2]`` (row 0)
     - 367.4
     - 13
     - 805 / 40
     - 311.4
   * - ``merger_pop``
     - ``u_merger.pop_lane1[16]`` to ``g_row[2].u_row.u_xbar.g_result[1].result[25]``
     - 351.4
     - 12
     - 845 / 24
     - 323.9
   * - ``merger``
     - ``u_merger.read_pointer[0]`` to ``u_merger.head_mask1[9]``
     - 362.8
     - 14
     - 791 / 34
     - 313.2
   * - ``estimate_join``
     - ``u_merger.beat_result[297]`` to ``u_join.est_packets[3]``
     - 369.1
     - 13
     - 837 / 4
     - 314.4
   * - ``tracker_order``
     - ``u_tracker.last_bytes[64]`` to ``u_tracker.g_set[0].order[11]``
     - 371.7
     - 23
     - 824 / 7
     - 314.8
   * - ``drain``
     - ``u_drain.stage_pair[8]`` to ``u_tracker.g_half[1].read_fields[29]``
     - 366.1
     - 13
     - 784 / 29
     - 313.2
   * - ``hash_stages``
     - ``u_front.u_ingress.key[223]`` to ``u_front.u_hash.terms_fingerprint[42]``
     - 357.5
     - 14
     - 833 / 7
     - 303.8
   * - ``front_buffer``
     - ``u_front.u_dispatch.credit_count[45]`` to the enable of ``u_buffer.g_entry[2].u_entry_gate``
     - 355.8
     - 10
     - 672 / 12
     - 185.5

The ``front_buffer`` worst ends on a clock gate's enable, which is checked
at the gate's own clock pin, about 125 ps earlier in the tree than the
registers. The ``bank_update`` paths start on the one-hot forwarding
selects (``forward_r3`` drives 39 loads through an SDFHx3 and a rebuffer),
so their 868 endpoints share a handful of start registers in each bank.

Ports and sk_tready
-------------------

``sk_tready`` is not registered at the port. Its buffer
(``port_sk_tready66675``, BUFx2) drives four loads: three gates of
``u_drain`` (``_04182_``, ``_04193_``, ``_06638_``) and ECO 3's stall flag
chain (``spare_drain_chain_25``, a hold delay cell). Its cone holds 864
cells (831 in ``u_drain``) and ends on 263 pins: the 256 bits of the head
entry ``u_drain.out_data``, three bits of ``read_count``, ``out_valid``,
``out_last``, ``last_accepted`` and ECO 3's stall flag
(``spare_drain_flop_clk_23``, through HB1, HB1, HB2, OA21 and NOR2). Of
these, 107 fail: 106 ``out_data`` bits (worst -28.7 ps) and
``read_count[2]`` (-29.8 ps). The stall flag keeps +60.9 ps, so ECO 3's
added logic does not fail, but it adds a fourth load to the port buffer.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup path's other end
   * - ``sk_tready``
     - -29.8
     - +35.1
     - ``u_drain.read_count[2]``
   * - ``sk_tvalid``
     - +2.2
     - +61.3
     - ``u_core_reset_sync.synced_n``
   * - ``desc_ready``
     - +41.9
     - +78.9
     - ``u_core_reset_sync.synced_n``
   * - ``desc_valid``
     - +146.8
     - +10.0
     - the enable of ``u_front.u_ingress.u_payload_gate``
   * - ``sk_tdata[150]`` (worst data bit)
     - +67.5
     - +103.9
     - ``u_drain.out_data[150]``

Every other ``desc_*`` and ``sk_*`` port keeps more than +67 ps of setup at
SS, and none fails hold at FF (worst ``desc_valid``, +10.0 ps). On the views' extraction ``sk_tvalid`` fails by
6.5 ps. The per-port tables at both corners are ``func.ss.ports.tsv`` and
``func.ff.ports.tsv``.

Commands
--------

The target was run from a clone whose build folder links only ``eco3`` and
``platform`` of the working build, with ``flow/grade_start.mk`` given to
make on the command line:

::

  make -f Makefile -f flow/grade_start.mk grade-start-timing LAYOUT_THREADS=4
  make -f Makefile -f flow/grade_start.mk grade-start-timing LAYOUT_THREADS=4 \
    GRADE_START_RUN=signoff \
    GRADE_START_SPEF_ss=SIGNOFF_RUN/parasitics/SS.spef GRADE_START_SPEF_ff=SIGNOFF_RUN/parasitics/FF.spef
  make -f Makefile -f flow/grade_start.mk grade-start-timing LAYOUT_THREADS=4 \
    GRADE_START_RUN=release GRADE_START_SDC=constraints \
    GRADE_START_SPEF_ss=SIGNOFF_RUN/parasitics/SS.spef GRADE_START_SPEF_ff=SIGNOFF_RUN/parasitics/FF.spef

``SIGNOFF_RUN`` is the release 1.3 checkout's ``build/signoff/jhelum_fsb_eco3``.
Each run of the target took about 30 s (four sessions of 6 to 7 s and 1.1
GB each). The reports are in ``build/grade/start/views``,
``build/grade/start/signoff`` and ``build/grade/start/release``.

The classifier stopped with exit status 1 on a table whose last line had 3
fields in place of 13, and on a table checked against the summary of the
other extraction (2,985 failing endpoints against 1,308 lines).

Not run and weaknesses
----------------------

- No sign-off run was made at 909 ps. The figures are this script's, which
  read sign-off's Liberty from the project's platform copy. Sign-off reads
  its own copy of the SEQ libraries, and the two differ in the ICG cells'
  conditions, which may explain the 0.5 ps setup and 0.4 ps hold offsets.
- Sign-off's own output-setup item at 952 ps read +86.2 ps for ``sk_tvalid``,
  where this script reads +45.2 ps on the same constraints and parasitics.
  The port figures above are this script's and that gap is not explained.
- TT was not timed.
- Only the worst path of each endpoint is classified. An endpoint whose
  second path runs through an SRAM or another class is counted once, by
  its worst path.
- The class patterns were fitted to the failing endpoints of this
  database. A new netlist with other register names can fall into "other"
  until the patterns follow it.
- Capture arrivals are raw early arrivals. The reconvergence credit (about
  20 ps on the ``bank_update`` worst) is in the slack but not in the table.
