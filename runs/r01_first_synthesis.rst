Run r01: first synthesis at full size
=====================================

Run r01 is the first synthesis of the whole RTL (commit ``aa97e4c``) with
``make synth``, at the slow corner (SS) with RVT and LVT only, registers kept
as written, and the RTL's own clock gates. It decides the sizing parameter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan (cells)
   * - ``g_row[0..2].u_row`` (crossbar and 8 banks, each)
     - 21,586
     - 7,283
     - 18,000
   * - ``u_front`` (ingress, hashing, combiner, dispatch)
     - 9,864
     - 3,488
     - 16,000
   * - ``u_tracker``
     - 14,832
     - 2,172
     - 10,000
   * - ``u_merger``
     - 5,311
     - 2,609
     - part of the rows
   * - ``u_join``
     - 1,342
     - 212
     - 2,500
   * - ``u_drain``
     - 4,293
     - 1,870
     - 5,000
   * - ``u_apb``, ``u_cdc`` and synchronizers
     - 1,388
     - 473
     - 1,500
   * - transports and top level
     - 1,873
     - 704
     - none
   * - total
     - 103,662
     - 33,377
     - about 89,000

Area is 23,880 um2, of which 6,742 um2 are the 24 macros. RVT holds 98.9% of
the logic instances before any timing repair. Synthesis' own estimate, with
ideal clocks and wires by fan-out, puts the worst path at -110 ps; the worst
internal one is the heavy-hitter loop (``u_tracker`` order bits, -17 ps), and
the rest are port paths, which sign-off times from the mean clock arrival.

The banks are larger than planned because each carries a completion queue of
7 words of 64 bits (10,752 flops over 24 banks), which the merger's round
trip requires. The tracker is larger because it compares both sets and
selects the result, which was 188 ps faster than a set multiplexer ahead of
the comparators.

Sizing parameter
----------------

``BANKS_PER_ROW`` stays at 8, although 4 would bring the count nearer the
planned 85,000 (we estimate about 72,000 with 12 bank pipelines). With 4 banks
a row, every drain beat reads all four banks of its row, and the spread
workload already sends each bank half an update a cycle. At the drain's pace
of one row beat every other cycle a bank would then run at full load during
drains, and at a quarter of the pace the drain would take about 1,600 cycles
against its limit of 2,000. At 8 the count is under the 105,000 at which the
plan would revisit the single level, and under the 110,000 that one sign-off
run fits on this machine. Scan, the clock tree and hold repair will add to
it, so the count after routing is the one to watch.
