Run r09: hold repaired at its cause, sign-off passes again
==========================================================

Run r09 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit ``e086a9a``: the flow to GDS, the sign-off command in both modes at
SS, TT and FF, then our own checks. The flow took about 10 minutes and the
sign-off command 40. It ended ``SIGNOFF PASS`` with 28 checks passed and six
not applicable (frozen, antenna, rebuilt, levels, faults, and record, whose
figures this run wrote to ``runs/signoff.csv``), and every own check passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 306 s
   PASS  gatesim      22 of 22 items passed, 864 s
   PASS  slack        42 of 42 items passed, 997 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS jhelum_fsb: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   VT REPORT PASS
   PASS  floorplan and scan targets met
   equivalence: PASSED
   fourstate: PASSED
   scan shift: PASSED, 16 chains
   STAGE CHECK PASS

Diagnosis
---------

The layout of run r07 was built again at its commit (``a1cba0a``), and its
tree stage was read before hold repair with the project's constraints and
placement parasitics. The tree stage now writes this class report
(``build/layout/reports/cts_hold_classes.txt``):

.. code-block:: text

   hold under 5 ps at ss, port -> data input       318 ends, worst -39.9 ps
   hold under 5 ps at ss, port -> scan input        15 ends, worst -44.3 ps
   hold under 5 ps at ff, port -> data input       321 ends, worst -28.0 ps
   hold under 5 ps at ff, port -> scan input        15 ends, worst -38.3 ps
   hold under 5 ps at ff, register -> data input    52 ends, worst  -5.5 ps,
       capture less launch mean 2.2 ps, 0 on one clock net
   hold under 5 ps at ff, register -> scan input  1953 ends, worst -18.6 ps,
       capture less launch mean 5.9 ps, 0 on one clock net

Scan hops were most of it, and not one of the 1,953 that missed joined two
flops on the same clock net. The chains had been stitched by location
before the tree, so consecutive flops sat on different branches. The worst
hop runs from a crossbar flop behind the drain's clock gate to a bank flop,
two branches that part at the root, so the common path takes only 5.1 ps of
derate off:

.. code-block:: text

   171.3 ^ g_row[2].u_row.u_xbar.drain_data[236]$_DFF_P_/CLK
    39.0   210.2 v .../QN  ->  g_row[2].u_row.g_bank[6].u_bank.result_pulse$_SDFF_PP0_/SI
   219.5 ^ g_row[2].u_row.g_bank[6].u_bank.result_pulse$_SDFF_PP0_/CLK
     8.0   clock uncertainty
    -5.1   clock reconvergence pessimism
     6.6   library hold time
   -18.6   slack (VIOLATED)

A scan hop has only its flop's clock-to-output (about 37 ps at FF) to cover
the 8 ps uncertainty, the flop's hold time and the skew and derate of two
unshared clock paths of some 170 ps each. On one leaf net the hop keeps
about 20 ps. The mean skew was small (under 6 ps); the derate of the
unshared paths did the damage.

Two more causes sat in the flow. Hold repair pads ends that already meet
the margin unless told not to, and it padded some 2,600 scan hops that
had met it (4,522 scan inputs had a hold cell after the tree stage, and
1,953 had missed the margin). And with the weak cells barred,
its smallest step was a ``BUFx2`` (about 26 ps at SS), so a port input that
needed 40 ps took three. The ports' own need is not a constraint error: the
interface gives the inputs a minimum delay of 0 from the mean clock
arrival, and at SS the capture flop's clock is derated 5% late over some
330 ps, so each input needs 25 to 45 ps of delay.

Fix
---

- The chains are stitched again once the tree is built, in the order of a
  walk down each clock's tree with the later subtree first at each branch,
  and cut into the same 16 chains (``flow/scan_restitch.tcl``). After that,
  no scan hop is under the margin at the tree stage. The first version of
  this step rewired logic (run r08); the step now checks that no pin off the
  scan path changes its logic source.
- Hold repair takes the kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``)
  for hold alone, and pads no end that meets the margin
  (``-hold_missed_only``) at the tree, routing and change stages.
- The margin at global routing is 15 ps, since FF hold fell about 5 ps from
  there to the extracted wires and sign-off read about 4 ps less again
  (on a trial of this layout, a 5 ps margin with padding gave 11.4 ps after
  extraction for 1,801 cells at that stage, and 10 ps without padding gave
  5.9 ps for 318).

No locked budget, uncertainty or derate was changed.

Before and after
----------------

Hold cells are counted in the final database by the end they serve and by
what drove the net before them (``scripts/hold_cells.tcl``; a cell that
serves several ends counts for each). The before column is the layout of
run r07 built again at its commit, whose sign-off slacks equal run r07's to
the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (``a1cba0a``)
     - r09 (``e086a9a``)
   * - Hold cells, all
     - 9,308 (7,524 BUFx2, 1,784 BUFx4)
     - 893 (884 delay cells, 9 buffers)
   * - On scan inputs, after a register
     - 7,573
     - 8
   * - On scan inputs, after ``scan_in``
     - 49
     - 12
   * - On register data inputs, after a port
     - 898
     - 323
   * - On register data inputs, after logic
     - 494
     - 455
   * - On logic inputs
     - 402
     - 8
   * - On SRAM inputs
     - 8
     - 85
   * - Placed cells (logic, without tap and fill)
     - 125,546
     - 117,535
   * - Setup WNS, SS, ``func`` and ``shift``
     - +52.9, +329.4 ps
     - +38.3, +321.4 ps
   * - Hold WNS, FF, ``func`` and ``shift``
     - +3.3, +3.3 ps
     - +5.4, +5.4 ps
   * - Hold WNS, SS, ``func`` and ``shift``
     - +22.0, +22.0 ps
     - +34.6, +34.6 ps
   * - Hold WNS, TT
     - +14.2 ps
     - +21.8 ps
   * - Power on the workload (estimate)
     - 295 mW
     - 294.7 mW
   * - Static drop (estimate)
     - 1.11%
     - 1.11%
   * - Clock skew, slew at TT
     - 44 ps, 33 ps
     - 40 ps, 32 ps

The SRAM inputs gained hold cells because the routing stage now repairs
to 15 ps, and some write address pins, behind the macros' 50 ps hold and
10% derate, sat between 5 and 15 ps. Setup lost 14.6 ps, all on the
tracker's order compare, which was also the worst class in run r07 (see
below); the layout of this path changed with the new hold cells around it
and it still has 38 ps in hand. The block still has some 7,500 cells over
the 110,000 planned for one sign-off run; most of the rest are setup
repair's buffers (about 8,900), and the whole run still fitted the machine.

Worst paths
-----------

``make worst-paths`` lists the ten worst paths of the run from its own
database, parasitics and constraints.

Setup at SS in ``func``: nine of the ten end on the heavy-hitter tracker's
``order`` registers, which hold the pairwise compares of the byte
estimates one beat ahead (a 40-bit compare of a joined estimate against
each entry). The other is ``sk_tready`` into the drain's read counter, an
input path bounded by its 475 ps budget. None passes an SRAM.

.. code-block:: text

   38.3  u_join.est_bytes[54]            -> u_tracker.g_set[0].order[25]/D
   42.3  u_join.est_bytes[65]            -> u_tracker.g_set[0].order[19]/D
   43.1  sk_tready (port)                -> u_drain.read_count[2]/D
   44.6  u_tracker.g_set[0].bytes[275]   -> u_tracker.g_set[1].order[25]/D

Hold at FF in ``func``: nine of the ten end on SRAM write address pins
(``waddr_in``) from the bank's ``r3_addr`` registers. Their slack rests on
the macro's typical-only view and its 10% derate, so these are estimates;
they are held by the SRAM clock's lead over the bank registers, which
gives the hold to the macro pins. The tenth is a configuration register
into the dispatch's load register. In ``shift`` the hold list is the same,
and the worst setup paths are the configuration crossing's paths into
``u_front.u_config.pending_seed_fingerprint``, bounded at one core period,
with 321 ps or more to spare.

.. code-block:: text

   5.4  g_row[2].u_row.g_bank[3].u_bank.r3_addr[3] -> u_ram.u_macro/waddr_in[3]   (estimate)
   6.6  g_row[2].u_row.g_bank[3].u_bank.r3_addr[5] -> u_ram.u_macro/waddr_in[5]   (estimate)
   9.8  u_front.u_config.hash_cfg[163]            -> u_front.u_dispatch.cfg_load_data[163]/D

Hold at FF has 5.4 ps to spare, up from 3.3 ps.

Not checked: the SRAM's timing rests on a typical view only; the DRC deck
ran on 92 of 459 windows; the equivalence runs have their control rule off
with two clocks.
