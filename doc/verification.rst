Verification
============

Jhelum-FSB is verified at its ports. A self-checking testbench drives the
descriptor link, the APB registers, the storage writer's ``sk_tready`` and
both resets from generated cases, and compares every streamed beat with the
stream that a reference model predicts from the same stimulus. The model and
the cases follow the interface specification alone, so the bench judges the
design by what is seen at the ports and registers, never by its internals.

Reference model
---------------

``model/fsb_model.py`` applies accepted beats in order. Each block is
counted into a fresh copy of the sketch and a fresh heavy-hitter set, with
the CRC hashing, per-row combining, saturation, minimum estimates and the
two-lane heavy-hitter rule of the interface specification, and its 389-beat
stream is produced when its marker is applied. The model keeps no timing. A
register write applies from the first marker after it in the order, and
each marker says whether it passed while an earlier marker was still on its
way to its flip, in which case the configuration stays as it is. A core reset
loads the configuration from the registers, and an APB reset returns them to
their reset values as a write would.

Its command line reads a stimulus file (``key``, ``beat``, ``write`` and
``reset`` records, one a line) and writes the expected stream, one beat a
line as ``tlast`` followed by 64 hex digits of ``tdata``::

    python3 model/fsb_model.py STIMULUS [-o STREAM]

The self-test (``cd model && python3 -m unittest``) checks the CRC against
CRC-32/MPEG-2, CRC-32/BZIP2, CRC-32C and CRC-40/GSM check values and against
``zlib``, the byte-wise CRC against the bit-wise one, saturation of the
24-bit packet, 40-bit byte and 32-bit descriptor counts, combining and
minima from different rows, the stream and header layout, the configuration
rules, the register map, and the heavy-hitter rule on hand-worked tables.

Cases
-----

``tests/gen_cases.py`` builds every run as a list of beats, register
accesses, resets and writer stalls, feeds it to the model in acceptance
order and writes the files below into ``tests/cases/<run>/``. Every file
starts with a comment line that names the generator. ``--check`` rebuilds
the cases in a scratch folder and fails if a committed file differs, and
``--stimulus FOLDER`` also writes each run's model stimulus file.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - One record a line, fields from bit 0 up
   * - ``meta.hex``
     - 32-bit words: magic ``4A46534D``, keys, beats, stream beats,
       expected records, accesses, resets, stalls, run flags (bit 0 spread,
       bit 1 drain, bit 2 collide figure), watchdog cycles, quiet cycles
   * - ``keys.hex``
     - 128-bit flow keys, indexed by the beats
   * - ``beats.hex``
     - key 0 index (16), key 1 index (16), length 0 (14), length 1 (14),
       flags (8: lane 0, lane 1, marker, held, held checked, collide
       window, and from ECO 4 the moving collide window), idle cycles
       before the beat (28), block ID (32)
   * - ``expected.hex``
     - data (256), ``tlast`` (4), stream beat index (32); beats that are
       not listed must be all zeros with ``tlast`` low. From ECO 4, bit 1
       of the ``tlast`` field marks a block's second allowed outcome, and
       such a block has a record of each outcome wherever either is not
       zero
   * - ``apb.hex``
     - expected read data (32), write data (32), address (16), write (8),
       flags (8: check data, expect error, expect a wait state, expect
       none, assert ``presetn`` in the access phase), reset offset in ps
       (32), trigger (8), unused (24), trigger value (32), delay (32).
       ECO 4 adds trigger 5, which waits for the APB release that the
       trigger value counts and starts on the first ``pclk`` edge at or
       after the delay, in edges from that release, whose count differs
       from the delay by a multiple of 8
   * - ``resets.hex``
     - beat index (32), stream beat trigger (32), flags (16: core, APB,
       wait for the stream beat, align to the APB grid, check the stream
       position) and delay cycles (16), offset (32, in thousandths of a
       core cycle, or in ps on the APB grid), core and APB
       lengths in cycles of their clocks (32 each), expected stream
       position (32), stream position to resume at (32). ECO 4 adds flag
       bit 6, where the resets fall the offset in ps after the ``pclk``
       edge that starts the access phase of the access that the stream
       beat trigger numbers, and bit 7, where they fall the offset in ps
       after ``rst_n`` rises
   * - ``ready.hex``
     - stream beat index (32), cycles of ``sk_tready`` low before it (32)

From ECO 4 the bench holds up to 2,048 accesses and 512 resets a run,
where it held 1,024 and 128.

The generator refuses a case whose outcome the interface leaves open. The
rules it enforces are measured in core cycles of lower bound, counting one
cycle for each beat and its idle gap.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Bound
   * - Register write or APB reset to the marker it is meant for
     - at least 300 cycles
   * - Register write to a core reset that must load it
     - at least 200 cycles
   * - A marker counts as not held when the marker two before it
     - is at least 2,100 cycles earlier, plus all writer stalls so far
   * - ... and the marker just before it
     - is at least 64 cycles earlier
   * - A marker whose state is not known this way
     - must find no register write pending
   * - Both resets together
     - only with every register at its reset value, unless ``presetn``
       stays low for at least 30 APB cycles, past the initialization pass
   * - Register write in the cycle that starts an initialization pass
     - only if it leaves the value unchanged

Testbench
---------

``tb/jhelum_fsb_tb.sv`` instantiates the design once as ``dut``. It makes
``clk`` from ``+period_ns`` and ``pclk`` at 10 ns with a phase offset of
3.317 ns, so the two clocks drift against each other. At 0.05 ns it asserts
both resets, releasing ``rst_n`` after 16 core cycles and ``presetn`` after
5 APB cycles, and no output is judged before that. Every bench variable is
set at time zero, so the bench does not depend on initial values.

One monitor process samples the link, the stream and the writer at each
rising edge of ``clk``, and a second one samples the APB bus at each rising
edge of ``pclk``. The drivers follow the monitors' verdicts, because the
simulator may resume a driver after the design's registers have updated.
For the same reason the link and ``sk_tready`` change at the falling edge of
``clk``, and APB signals 1 ns after a rising edge of ``pclk``. Inputs that
changed in the time step of the sampling edge were seen by the design one
cycle early or late.

* The link driver offers each beat after its idle gap and holds it until it
  is taken. A reset record placed before a beat asserts its resets between
  edges while that beat is offered, so the beat stays offered through the
  reset and into the first cycle after it. A reset on the core clock falls
  at a given fraction of the cycle, after the falling edge where the beat
  is offered. A reset on the APB grid falls at a given time after a rising
  edge of ``pclk`` whose count since the last ``presetn`` release is a
  multiple of four, moved by 40 ps if it would meet an edge of ``clk``.
* The APB driver starts each access on its trigger: the start of a beat,
  a number of stream beats plus a delay, the release of ``presetn`` (the
  access then starts in the same cycle), or the release of ``rst_n`` plus a
  delay. It can assert ``presetn`` in an access's access phase.
* The writer holds ``sk_tready`` high except for the stalls in
  ``ready.hex``.

The bench fails with ``BENCH FAIL`` and a reason on the first error, and
prints the expected and received beat with their difference when a stream
beat differs. It checks:

* every streamed beat and ``sk_tlast`` against the expected stream, and no
  beat beyond it during 500 quiet cycles at the end,
* that ``sk_tvalid``, ``sk_tdata`` and ``sk_tlast`` hold while a beat waits
  for ``sk_tready``,
* that ``desc_ready`` and ``sk_tvalid`` are low while ``rst_n`` is low, and
  ``apb_pready`` while ``presetn`` is low, 10 ps after each assertion, at
  each rising edge and at each falling edge of the reset's own clock,
* that no beat is taken while ``rst_n`` is low, and that ``desc_ready``
  rises no earlier than 128 cycles and no later than 4,000 cycles after
  ``rst_n`` rises,
* ``apb_prdata`` and ``apb_pslverr`` of every access, no wait state on an
  ordinary access and at least one on the first access after ``presetn``
  rises,
* at a core reset, the stream position that the case expects,
* that each marker whose state the case knows is taken while, or after, an
  earlier marker waited for its stream,
* a watchdog of twice the case's cycle estimate plus 20,000 cycles, and no
  more than 30,000 cycles without any transfer.

Runs
----

Each run is one ``+test=NAME`` and reads ``tests/cases/NAME``. The
sign-off adds ``+period_ns=0.952``. The eleven runs take about 185,000 core
cycles together, over 40% of them in ``reset_both``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Stimulus
     - Cases
   * - ``workload``
     - A full beat every cycle for five blocks of 2,100 beats (a marker
       every 2 us), the six buckets of each beat in distinct banks, 35% of
       descriptors from 40 heavy flows, threshold 60,000 from the first
       marker. Its activity gives the power figure.
     - spread and drain figures, D2
   * - ``collide``
     - 1,200 beats whose lanes hit two buckets of one bank in every row,
       with the bank triple drawn anew for each beat. From ECO 4, 1,200
       more beats follow on one fixed bank triple (*ECO 4 tests*). Then
       x, y, x, y and x, y, z, x and similar patterns on one bank with
       idle gaps of 0 to 6 cycles, on one lane and on both. Then each of
       the 24 banks takes bursts of five beats with both lanes on two of
       its buckets and four with one lane there, while the other rows
       spread theirs, so that its results come back last. The bursts of
       each row run while the previous block drains that row, and each of
       these eight blocks holds seven flows, so every flow's last estimate
       reaches the heavy-hitter beats. One block loads one row's bank on
       every beat and the other rows' banks on every other beat. Last come
       pairs sharing a bucket in one row only.
     - R1, R2, collide figures
   * - ``heavy``
     - Directed heavy-hitter cases: a full table, flows A and B of the
       interface specification, two admitting lanes, ties between
       candidates and between entries, an equal estimate, one fingerprint
       on both lanes, thresholds of 5,000 and :math:`2^{32}+5{,}000` with
       flows just below and at them, over six blocks with different heavy
       flows and fingerprint seeds, the last one empty.
     - R8, R10, S2
   * - ``backpressure``
     - Stream 0 stalls for 1,500 cycles at beat 5, so marker 1 waits and
       marker 2 passes while it waits. A seed write lands before marker 2
       and another while both wait. Later streams stall at the header, at
       row and heavy-hitter boundaries, on ``sk_tlast`` and at 40 random
       beats.
     - R5, S1, D1
   * - ``config``
     - Seeds, fingerprint seed and threshold written in the middle of four
       blocks, heavy flows on the last 60 beats before each marker.
     - R4
   * - ``idle_marker``
     - An idle link, then single beats that carry a marker and descriptors
       on buckets of slots 0 to 3 (both lanes, one key on both lanes, lane 1
       alone, two buckets of one bank), a marker right behind a beat on the
       same buckets, and a marker with no descriptor 6 cycles after a lone
       update. Each comes 2,100 cycles after the one before, so the
       previous stream has ended.
     - R3
   * - ``reset_core``
     - ``rst_n`` alone for exactly 4 cycles, asserted 0.62 of a cycle after
       an edge in mid-traffic and 0.81 of a cycle after the 200th beat of a
       stream, each time with a beat offered; reads during the
       initialization pass; a seed written before each reset must appear
       in the next header.
     - R6, R7
   * - ``reset_apb``
     - ``presetn`` alone for exactly 4 cycles in the access phase of a
       write and of a read, an access in the first cycle after each
       release, every register read back at its reset value, errors on
       unmapped addresses and a read-only register; the reset values reach
       the headers from a later marker.
     - R6
   * - ``reset_both``
     - Both resets at their minimum lengths, 45 times, at offsets of 0.37
       to 39.97 ns in steps of 0.9 ns from the APB grid of four ``pclk``
       cycles, each followed by an access with wait states, a register
       write and read-back, a checked block, and ``STATUS`` and
       ``BLOCKS_CLOSED`` once settled. Every third step the written seed is
       checked in a second block's header. Last, every register is written
       away from its reset value and a block is counted with those values.
       Both resets then fall, with ``rst_n`` released after 4 cycles and
       ``presetn`` after 30 APB cycles, so the registers hold their reset
       values through the whole initialization pass, and the next block's
       header and buckets must show the reset values.
     - R6, R7
   * - ``random``
     - Random lane valids, keys from a pool of 20, lengths from 0 to 16,383
       with both ends frequent, random idle gaps, eight blocks of 1 to 600
       beats and 10 random writer stalls in every stream.
     - R1, D1
   * - ``random_dense``
     - Six keys, one key on both lanes in a third of the beats, threshold
       0, sixteen blocks with bursts of one-beat blocks whose markers queue
       behind running streams, and 6 short writer stalls in every stream.
     - R1, R8, R10, D1

Every run also reads ``STATUS`` and ``BLOCKS_CLOSED`` once its last stream
has ended at least 230 cycles before.

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Case
     - Runs
     - How the bench sees it
   * - R1
     - ``collide``, ``random``, ``random_dense``
     - A lost update leaves a bucket short in the stream.
   * - R2
     - ``collide``
     - ``collide_desc_per_kcycle`` below 1,000.
   * - R3
     - ``idle_marker``
     - The marker beat's own updates are missing from the early row beats
       of the closing block, or appear in the next one.
   * - R4
     - ``config``
     - The header, buckets or heavy hitters of a block show the values
       written during it instead of those it was hashed and tracked with.
   * - R5
     - ``backpressure``
     - Updates behind the waiting marker appear in the stream that is
       still running.
   * - R6
     - ``reset_core``, ``reset_apb``, ``reset_both``
     - A transfer completes while its reset is low, an output is high while
       its reset is low, or the first access after ``presetn`` rises
       completes without a wait state or with the wrong data.
   * - R7
     - all runs
     - The bench sets all of its own state at time zero and judges no
       output before the first reset; the gate-level runs of the sign-off
       start the design from all ones and from random states.
   * - R8
     - ``heavy``, ``random_dense``
     - Heavy-hitter beats differ from the model's two-lane decisions.
   * - R9
     - none
     - Cell count, judged by synthesis.
   * - R10
     - ``heavy``, ``random_dense``
     - Blocks 2 and 3 of ``heavy`` reuse sets 0 and 1 and must stream only
       their own entries.
   * - R11
     - none
     - Hold at the SRAM, judged by routed timing.
   * - S1
     - ``backpressure``
     - Headers of blocks 2 and 3 must report the seeds loaded at marker 1,
       not the ones written while markers 1 and 2 waited.
   * - S2
     - ``heavy``
     - New flow B must replace flow A's freshly updated entry when that
       entry is the smallest and below B, and a new flow must not move an
       updated entry that is not the smallest.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measurement
     - Bound
   * - ``spread_desc_per_kcycle``
     - ``workload``: descriptors accepted times 1,000, over the cycles from
       the first edge with ``desc_ready`` high to the acceptance of the
       last beat, both included
     - at least 2,000
   * - ``collide_desc_per_kcycle``
     - ``collide``: descriptors of a window's 1,200 colliding beats after
       the first, times 1,000, over the cycles from the first one's
       acceptance to the last one's. Release 1.1 and ECO 1 to ECO 3 keep
       their released tests and measure the moving-bank window here. ECO 4
       and the 1.10 GHz grade measure the fixed bank triple
     - at least 1,000
   * - ``collide_moving_desc_per_kcycle``
     - ECO 4 and the 1.10 GHz grade: the same over the moving-bank window
     - none, reported
   * - ``drain_cycles``
     - The longest time from an accepted marker to the acceptance of its
       stream's last beat, in runs with ``sk_tready`` always high and no
       reset (``workload``, ``collide``, ``heavy``, ``config``,
       ``idle_marker``)
     - at most 2,000

Running
-------

The bench needs the design's files, the SRAM model
``tests/models/fakeregfile_128x64.sv`` and, for the clock gate cell, the
kit's sequential cell models. From the project root::

    python3 tests/gen_cases.py --check
    verilator --binary --timing -j 4 --top-module jhelum_fsb_tb \
        rtl/fsb_pkg.sv ... tests/models/fakeregfile_128x64.sv \
        tb/jhelum_fsb_tb.sv --Mdir build/tb/obj -o sim
    build/tb/obj/sim +test=workload +period_ns=0.952

Not covered
-----------

* Counter saturation needs about 16.7 million descriptors in one bucket, or
  :math:`2^{40}` bytes, so the bench never reaches it. It is checked in the
  model's self-test and in the unit bench of the row band, which preloads
  the SRAM model.
* A register write within 300 cycles of a marker may apply at that marker
  or the next one, so no case depends on it. ``STATUS`` and
  ``BLOCKS_CLOSED`` are read only when settled, except ``STATUS`` during a
  1,500-cycle writer stall.
* Scan shift (``scan_en`` high) is not simulated by this bench, since the
  chains are stitched after placement. The shift through every chain is
  simulated on the stitched netlist (*Netlist checks*).
* The bench's simulator is two-state. X propagation from unreset payload
  registers is seen in the gate-level runs of the sign-off and in the
  four-state reset run (*Netlist checks*).
* R9 and R11 are properties of the netlist and layout, not of behaviour.

ECO 1 tests
-----------

Release 1.2 adds ``HOLD_CYCLES`` at ``0x00C`` and ``STATUS`` bit 2. The
model, bench and cases of release 1.1 stay frozen, and the tests of the
change are the patches ``eco/model.patch`` and ``eco/tests.patch``.
``make eco1-src`` applies them after the RTL patch to the copy under
``build/eco1/src``, and everything in this section runs on that copy. The
change's own sign-off configuration runs the bench from the project root,
so the bench now looks for its cases beside its own folder
(``tests/cases`` next to ``tb``) rather than in the working folder.

Hold count at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The model keeps no timing, so the bench counts the held cycles itself. At
each rising edge of ``clk`` it counts a cycle in which ``desc_valid`` is high
and ``desc_ready`` is low, once ``desc_ready`` has been seen high since the
last release of ``rst_n``. It keeps the time of every counted cycle for the
current core reset and for the one before it. A status register may lag
the core by 200 ns, and we add 20 ns for the setup and access cycles of the
read itself. The 220 ns before the edge that completes a read is that
read's window, and each ``HOLD_CYCLES`` read is judged in one of two ways.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Rule
   * - Settled
     - Nothing was counted in the window, and neither reset was released in
       it. The read must equal the bench's count exactly. A settled read
       whose window is not quiet fails the run as an error of the case.
   * - Window
     - The read lies between the bench's counts at the start and at the end
       of the window. While ``rst_n`` is low, and for a window that holds
       its release, the value from before the core reset (the counts in the
       220 ns before ``rst_n`` fell) and the new count from 0 are allowed
       as well. For a window that holds the release of ``presetn``, 0 is
       allowed.

A settled read can also require that the count has grown since the
previous settled read after the same core reset. A step that was meant to
hold the link and did not then fails the run instead of passing unseen. The
bench also fails any ``STATUS`` read that returns bit 0 set and bit 2
clear, which is the release check of the interface specification
(section Releases) on every ``STATUS`` read of every run.

The access records gain these fields. Release 1.1's cases hold 0 in all of
them, and their ``AT_BEAT`` accesses all have a delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field of ``apb.hex``
     - Meaning
   * - flags bit 5, poll
     - The read is repeated until bit 0 reads 1, at most 64 times. Each
       read before that must be 0 or the alternative value, and the last
       one must equal the expected value.
   * - flags bit 6, either
     - The read may return the expected or the alternative value.
   * - bits 143:136, hold check
     - Bit 0 settled, bit 1 window, bit 2 grown. The check replaces the
       data comparison.
   * - bits 255:224
     - Alternative value.
   * - delay, ``AT_BEAT``
     - Core cycles to wait after the beat's start, as for the other
       triggers.

The hold run
~~~~~~~~~~~~

The twelfth run, ``hold``, holds the link in each of the three ways that
the interface names and then takes the count through every kind of reset.
It has 8,250 beats, 7 blocks, 260 accesses and 13 resets, and ran 304,558
cycles in 11.1 s, 276,500 of them with ``sk_tready`` low. A settled read
starts 250 cycles after the last beat before an idle gap of 450 cycles
(550 when ``STATUS`` and ``BLOCKS_CLOSED`` are read too). The colliding beats all put both lanes on
two buckets of the same bank in every row (one group of 17 keys), so the
link takes one descriptor a cycle. Collisions spread over the banks, as in
``collide``, are absorbed by the bank queues and hardly hold the link.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Step
     - Checks
     - Count read
   * - Both resets at time zero, first beat offered through the pass
     - ``HOLD_CYCLES`` 0 in the first APB cycle, with a wait state.
       ``STATUS`` polled, 0 or ``0x4`` before ``0x5``.
     - 0
   * - 300 colliding beats
     - Settled, grown, ``STATUS`` ``0x5``, ``BLOCKS_CLOSED`` 0
     - 292
   * - A marker, a second one 100 beats later that waits for the first
       stream, then 1,000 beats
     - Window read in the wait, settled read after it
     - 990
   * - ``sk_tready`` low for 1,500 cycles at beat 5 of a stream, a marker
       100 beats later, then 1,500 beats
     - Window read, settled read
     - 3,186
   * - ``rst_n`` alone three times on an idle link, 250 cycles after the
       last stream, each followed by 200 colliding beats
     - First-cycle read of ``BLOCKS_CLOSED`` (4 or 0), ``STATUS``
       (``0x5`` or ``0x4``) and ``HOLD_CYCLES`` (window) in turn. Settled
       reads, so the count restarts from 0 without the pass.
     - 192 each
   * - ``rst_n`` alone after 150 colliding beats, while beats are held
     - First-cycle read (window, 219 to 334 allowed from before the
       reset), settled read after 250 more beats
     - 321, then 242
   * - ``presetn`` alone three times among colliding beats
     - First-cycle read of each status register in turn must be 0. After
       the first, ``STATUS`` polled, only 0 before ``0x5``. Settled reads
       with ``STATUS`` and ``BLOCKS_CLOSED``, and the count has kept
       running through the reset.
     - 634, 1,026, 1,418
   * - Both resets on the APB grid at 0.37, 13.47 and 26.57 ns
     - First-cycle read of each status register in turn must be 0. After
       the first, ``STATUS`` polled, 0 or ``0x4`` before ``0x5``. Settled
       reads.
     - 192 each
   * - ``presetn`` alone, then after 250 beats ``rst_n`` alone for 400
       cycles, 13.37 ns after an APB grid edge
     - Read while ``rst_n`` is low, after a transfer has landed in the
       core reset. ``STATUS`` ``0x5``, ``BLOCKS_CLOSED`` as before the
       reset, ``HOLD_CYCLES`` a window read. Settled reads.
     - 534, then 192
   * - Both resets, ``presetn`` for 4 ``pclk`` cycles and ``rst_n`` for
       400 core cycles
     - ``STATUS``, ``BLOCKS_CLOSED`` and ``HOLD_CYCLES`` all 0 while
       ``rst_n`` is low, about ten ``pclk`` edges after ``presetn`` rose.
       Settled reads.
     - 0, then 192
   * - ``sk_tready`` low 11 times for 25,000 cycles from beat 5 of a
       stream, a marker 100 beats later, then 300 beats
     - Settled read, with bit 18 of the count set
     - 275,878
   * - A last block, then the settled reads of every run
     - ``STATUS``, ``BLOCKS_CLOSED``, ``HOLD_CYCLES`` settled and grown
     - 276,083
   * - Every free address one bit away from a register (93 of them)
     - A write and a read of each complete with ``apb_pslverr`` high, the
       read returns 0, and the seven read-write registers then read back
       their reset values
     -

Every core reset in the run, the one at time zero included, has a beat
offered through the whole initialization pass, and a settled read follows
it. A design that counted from the end of the pass instead of from the
first cycle with ``desc_ready`` high counts the cycles between the two.
An RTL variant that armed the counter from the initialization-done status
read 294 at the first settled read, where the bench counted 292, and
failed the run.

The status registers keep their last value while the core is in reset, but
the refresh loop can still make a transfer then, copying the core side's
hold register. That happens when the request already matches the
acknowledge that the core reset clears. After the APB reset alone the loop
runs in rounds of four ``pclk`` edges, with its toggles on edges of the APB
grid, so a core reset 13.37 ns after a grid edge has a transfer inside it
at either polarity of the request. With the step moved by 1 to 63 beats,
which covers both parities, an RTL variant whose hold register loads in
every cycle still failed the run at its ``STATUS`` read.

Bit 18 is the highest bit of the count that the bench reaches. The
275,000 cycles of stalls take 10 of the run's 11 s.

The twelve runs took 16.7 s of simulation together in the change's
sign-off (``rtl_simulation_s``), against the limit of 40 s.

Unit benches
~~~~~~~~~~~~

``tests/unit/fsb_hold_counter_tb.sv`` instantiates ``fsb_hold_counter`` at
``WIDTH`` 4 and 6 on the same inputs and compares both counts at every
falling edge with a reference written from the specification's ECO 1
section (``armed`` set by the first ``ready`` after reset, the hold
registered, the count one cycle behind). ``scan_en`` is held low. It runs
in Verilator over seeds 1 to 3 with
``sh tests/unit/run_fsb_hold_counter.sh`` (the patch cannot carry the
file's mode).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Test
     - Stimulus and check
   * - Reset clears the count
     - Reset with a beat offered and ``ready`` low, count 0
   * - No count before ``ready`` first rises
     - 192 cycles held after reset, three times the wider range, count 0
   * - Holds and the wrap
     - 73 held cycles, so the 4-bit count wraps 4 times and the 6-bit one
       once, to 9 in both
   * - ``armed`` stays set
     - Single holds after 20 idle cycles still count
   * - Reset in mid-hold
     - Count 0 and disarmed until ``ready`` is high again
   * - Random
     - 20,000 cycles of random ``desc_valid``, ``ready`` and reset against
       the reference, with at least 20 and 5 wraps (about 600 and 150 seen)

The wrap is tested at these reduced widths only. At 32 bits it needs
2^32 held cycles, about 4 s of time at 1.05 GHz, which no run reaches.

``tests/unit/fsb_apb_tb.sv`` now connects the new ports of the register
block and the crossing. Its core side has a hold model that counts while
the bench asks it to and stays at 0 through release 1.1's tests. The new
tests read ``HOLD_CYCLES`` once settled and check that writes to it are
refused, read it 30 times while the core counts (longest lag 83 core
cycles, against a bound of 212 for 200 ns and the cycle after the
completing edge), keep the old value through a 300 ns core reset and
restart at 0 after it, and read each status register first in the first
cycle after an APB reset alone and after both resets. Those reads return 0,
and ``STATUS`` is then polled until bit 0 is set, with every read before
that 0. Bit 0 came back 10 ``pclk`` edges after ``presetn`` rose, with
polls 3 edges apart. The model's self-test checks that ``0x00C`` is mapped
and read-only and that its value wraps at 32 bits, and the ``STATUS`` word
with bit 2.

Expectations changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line numbers are those of release 1.1's files.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - File and place
     - Access
     - 1.1
     - 1.2
     - Reason
   * - ``tests/gen_cases.py`` line 228, ``settled_reads``
     - ``STATUS`` once settled, in every run (56 records: 46 in
       ``reset_both``, 1 in each other run)
     - ``0x1``
     - ``0x5``
     - Bit 2
   * - ``tests/gen_cases.py`` line 712, ``backpressure``
     - ``STATUS`` during the 1,500-cycle writer stall
     - ``0x3``
     - ``0x7``
     - Bit 2
   * - ``tests/gen_cases.py`` line 869, ``reset_apb``
     - Read of ``0x00C`` after the abandoned write
     - ``pslverr`` 1, data 0
     - ``pslverr`` 0, window check
     - Register mapped
   * - ``tests/unit/fsb_apb_tb.sv`` line 384, test "reset values"
     - ``STATUS``
     - bits 1:0 of the crossing's outputs
     - bits 2:0, bit 2 from ``status_refreshed``
     - Bit 2
   * - ``tests/unit/fsb_apb_tb.sv`` line 419, test "pslverr on unmapped
       addresses and read-only writes"
     - Read of ``0x00C``
     - ``pslverr`` 1, data 0
     - ``pslverr`` 0, data 0
     - Register mapped
   * - ``tests/unit/fsb_apb_tb.sv`` line 436, test "status copied from the
       core"
     - ``STATUS``
     - bits 31:2 zero
     - bit 2 one, bits 31:3 zero
     - Bit 2
   * - ``model/test_fsb_model.py`` line 377, ``test_errors``
     - Read of ``0x00C``
     - error
     - no error, 0
     - Register mapped

Nothing else of release 1.1's tests changed. The write to ``0x00C`` is
still refused, and the probes of ``0x011``, ``0x012``, ``0x02C``, ``0x810``
and ``0xFFC`` are as they were. In ``fsb_apb_tb.sv`` the sample of the
status hold register grew from 34 to 66 bits, so that its age check covers
the new bits.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

``signoff/jhelum_fsb_eco1_mutants.toml`` draws the sign-off's mutants only
in the modules that ECO 1 touches (``fsb_apb_regs``, ``fsb_config_cdc``,
``fsb_hold_counter`` and the top). Every other module is simulated as
written. ``make eco1-mutants`` runs its default draw, and ``make
eco1-checks`` runs it with the change's other own checks. Its first run
left 7 survivors, all on lines that release 1.1 already had. We ran the
default draw and the draws of ``--seed`` 2, 3 and 4 with the tests below.
Every mutant on a line that the RTL patch adds or changes was caught in
all four draws.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Draw
     - Caught
     - Equivalent
     - Survived
     - Survivors
   * - default
     - 44
     - 2
     - 6
     - 6, 30, 95, 96, 102, 109
   * - seed 2
     - 46
     - 0
     - 4
     - 9, 12, 18, 107
   * - seed 3
     - 42
     - 2
     - 8
     - 1, 8, 15, 21, 91, 98, 101, 106
   * - seed 4
     - 46
     - 1
     - 4
     - 20, 23, 28, 97

Both bars were met in every draw (86.7 to 93.3% over all modules, 80 to
95% in control logic). The mutants that we answered with a test are these.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Mutant
     - What it changes at the ports
     - Test
   * - ``request`` reset to 1 (default 21)
     - After both resets, with ``rst_n`` still low, a transfer is taken
       at once and the status registers show the values from before the
       core reset, ``STATUS`` ``0x5``.
     - Hold run, both resets with ``rst_n`` held 400 cycles: the three
       status registers must read 0.
   * - ``status_hold`` loaded in every cycle (seed 4 105, on a changed
       line)
     - A transfer inside a core reset copies the core's reset values, so
       ``STATUS`` reads ``0x4`` and ``BLOCKS_CLOSED`` 0.
     - Hold run, reads inside a 400-cycle core reset that has a
       transfer in it.
   * - Bit 18 of the count stuck at 0 in the increment (seed 4 29, on an
       added line)
     - ``HOLD_CYCLES`` loses 2^18 after 2^18 held cycles.
     - Hold run, 275,878 held cycles before a settled read.
   * - ``beat_popped`` inverted into the top's return delay (seed 3 24)
     - The dispatch window closes early. Every beat is still right, but
       ``workload`` takes one descriptor a cycle instead of two.
     - The bench now fails a run whose spread or collide figure falls
       below the interface's throughput (2,000 and 1,000 descriptors per
       1,000 cycles).
   * - ``paddr[1]`` stuck at 0 in the decode of ``SEED_ROW2`` (seed 4 13)
     - A write to ``0x01A`` completes without ``apb_pslverr``.
     - Hold run, every free address one bit from a register.

Each test was seen to fail on an RTL copy with the change made by hand.
The rest are survivors, for these reasons.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Survivors
     - Reason
   * - APB outputs between accesses: ``psel`` stuck at 1 in ``respond``
       (default 6), ``respond`` stuck at 1 (default 96, seed 4 20), the
       reset value of ``prdata`` (default 30), ``pslverr`` cleared when
       not responding (seed 2 18)
     - They change ``apb_pready``, ``apb_prdata`` or ``apb_pslverr`` only
       in cycles that are not an access phase. Every edge that raises
       ``pready`` also loads ``prdata`` and ``pslverr`` from the access in
       its setup phase, so each completed access sees the same values. An
       APB master samples the three only where an access phase ends, and
       the interface states nothing for other cycles. No master can tell,
       and we add no requirement for it.
   * - ``psel & penable`` stuck at 1 in ``complete`` (seed 2 12)
     - ``complete`` then follows ``pready``, which under the APB protocol
       is high only in an access phase. The two differ only for a master
       that drops ``penable`` inside a transfer. The prover takes any
       inputs, so it cannot settle it.
   * - When the configuration hold loads: ``loop_state == LOOP_LOAD``
       stuck at 1 (default 95, seed 3 91), inverted (default 109) or
       stuck at 0 (seed 2 107), ``acknowledged`` stuck at 1 there (seed 4
       23), ``loop_state == LOOP_WAIT`` stuck at 1 in ``acknowledged``
       (seed 3 8), and the load's reset gate stuck or inverted (seed 3 1,
       98, 106)
     - The hold loads in more cycles, or fewer. In a zero-delay
       simulation the core takes ``cfg_data`` three or four core cycles
       after the request toggles, before the next ``pclk`` edge, so it
       always gets a whole copy of the registers, at most one ``pclk``
       edge newer or, for 107, one round older after an APB reset. The
       interface lets such a write apply from either marker. The harm is a
       hold that changes while the toggle crosses in silicon. The APB unit
       bench requires ``cfg_data`` to be a ``pclk`` period old at every
       strobe, and it fails 95 and 109 (2.9 ns). We did not run it on the
       others of this group.
   * - Loop and settle timing: the loop's next state after ``WAIT``
       (default 102), and the core's 48-cycle settle after a reset (seed
       2 9, seed 3 21 and 101, seed 4 97)
     - 102 takes five ``pclk`` edges a round instead of four. In the unit
       bench its longest write delivery grew from 53.8 to 63.8 ns and its
       longest ``HOLD_CYCLES`` lag from 83 to 94 core cycles, against
       200 ns, and ``STATUS`` bit 0 still came back 10 edges after an APB
       reset. The settle mutants answer 2 to 48 cycles sooner after a
       core reset. The settle guards a short core reset that meets an
       acknowledge in flight, and in a zero-delay simulation that race
       only decides which whole value is taken. The interface bounds
       neither.
   * - ``status_apb[62]`` stuck at 0 while no transfer lands (seed 3 15)
     - Bit 28 of ``HOLD_CYCLES``, which needs 2^28 held cycles (0.26 s).
   * - ``prst`` stuck at 0 (seed 4 28)
     - Equivalent. In the mutants' netlist this stuck value reaches only
       the reset of the crossing's acknowledge synchronizer, not every
       load of ``prst`` (an RTL copy with ``prst`` tied low everywhere
       fails ``workload`` at its first stream beat, which is why this
       survivor first looked unexplained). The synchronizer's output is
       read only in ``LOOP_WAIT``, which a reset reaches two ``pclk``
       edges after it ends, through ``LOOP_LOAD`` and ``LOOP_SEND``; by
       then both of its flops hold samples of the acknowledge taken after
       the reset, with or without their reset. ``make
       eco1-mutant-proof`` proves it: the patched crossing against a copy
       with that reset tied low, every signal matched by name except the
       synchronizer's flops, reset and output, k-induction over four
       cycles (Yosys ``equiv_induct``). What it proves is that the two,
       once equal at every matched signal for four cycles, stay equal in
       every later cycle; both start equal, since the mutation acts only
       while the APB reset is high. The same run with that reset tied
       high fails on ``acknowledged``. ``make eco1-checks`` runs it.

Not covered by the ECO 1 tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The wrap at 32 bits, tested at widths 4 and 6 only, and bits 19 to 31
  of the count at the top level.
* ``scan_en`` high through the count's clock gate, as for every other
  gated group (*Netlist checks*).
* The one-cycle lag of the count behind the hold, which lies inside the
  220 ns window and is checked only in the unit bench.
* The interface does not bound when the first transfer after a core reset
  lands, so a read in the first cycle after ``rst_n`` rises may return the
  old or the new value. The ``HOLD_CYCLES`` reads of the hold run returned
  the old one.
* "About seven ``pclk`` edges" after an APB reset is not a bound, so the
  top-level bench expects 0 only from the access that starts as
  ``presetn`` rises.

ECO 3 tests
-----------

Release 1.3 adds the writer stall flag in ``STATUS`` bit 3 and its
presence bit 4, and resets ``THRESHOLD_LOW`` to ``0x00001000`` (4,096
bytes) in the register and in the core's own reset copy of the
configuration. As for ECO 1, the frozen sources stay as they are, and the
tests of the change are the patches ``eco/eco3_model.patch`` and
``eco/eco3_tests.patch``. ``make eco3-src`` applies them to the copy under
``build/eco3/src`` after release 1.2's patches and the RTL patch, and
everything in this section runs on that copy. The expectations follow the
interface specification (sections Configuration, Registers, Writer stall
flag and Releases).

The model takes the new reset value in both places, and ``status_word``
now sets bit 4 with bit 2. A write made while ``rst_n`` is low is placed
before the core reset in the model's order, since the core loads the
registers during its initialization pass, so block 0 uses it. The model
keeps no timing, so the flag itself is judged by the bench, in the same way
as the hold count.

Writer stall flag at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each rising edge of ``clk`` the bench notes the first cycle since the
last core reset in which ``sk_tvalid`` is high and ``sk_tready`` is low,
and keeps the note of the epoch before that reset. Every ``STATUS`` read,
including each read of a poll, is checked as follows. Bit 3 of the expected
value in ``apb.hex`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Release
     - Bit 4 is 1 whenever bit 0 is 1, and bit 4 equals bit 2, since one
       transfer sets both.
   * - No transfer yet
     - A value with bit 2 clear has not been copied since the APB reset, so
       bit 3 must be 0.
   * - Window
     - Otherwise bit 3 must equal the flag at some point of the 220 ns
       before the completing edge. While ``rst_n`` is low, and for a window
       that holds its release, the flag as it stood in the 220 ns before
       ``rst_n`` fell is allowed as well (and, while ``rst_n`` is low, only
       that).
   * - Settled
     - A read marked settled (flag bit 7 of ``apb.hex``) fails the run as
       an error of the case unless the flag did not change in its window and
       neither reset was released in it.

Every settled ``STATUS`` read of the runs, and the reads that the hold run
makes once the link has been quiet, are marked settled. The case format
also gains two words of ``meta.hex``, the lengths of the resets at time
zero in cycles of their own clocks (16 and 5 unless a case sets its own).

Runs
~~~~

The twelve runs stay twelve, since the sign-off allows no more. Each new
test is a step of an existing run, and every run of release 1.2 keeps its
stimulus apart from the changes below.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Change
     - Figures
   * - ``heavy``
     - ``rst_n`` is held for 400 cycles at time zero. In the first APB
       cycle ``THRESHOLD_LOW`` reads ``0x00001000`` with a wait state, then
       0 is written and read back, all before ``rst_n`` rises. Block 0 then
       uses threshold 0, and the run's stream is release 1.2's bit for bit,
       header thresholds and directed two-lane decisions included.
     - 44 beats, 9,138 cycles, 0.27 s
   * - ``idle_marker``
     - ``presetn`` is held for 30 ``pclk`` cycles at time zero, so it rises
       about 160 ns after the initialization pass, and the run writes no
       register. Blocks 0 and 1, one in each heavy-hitter set, start with a
       beat of 4,095 bytes on lane 0 and 4,096 on lane 1 and a flow that
       grows from 4,000 to 4,096 bytes. Only the flows at 4,096 are
       admitted, and every header reports 4,096.
     - 16 beats, 13,497 cycles, 0.58 s
   * - ``backpressure``
     - A settled ``STATUS`` read before the first writer stall, which must
       show bit 3 clear. The read during the 1,500-cycle stall and the final
       read show it set. A last block of 200 beats starts its stream while
       the writer is stalled, and ``STATUS`` is read while its last two
       beats wait (mutants, below).
     - 2,251 beats, 12,510 cycles, 0.65 s
   * - ``random_dense``
     - 0 is written to ``THRESHOLD_LOW`` with the seeds after the first
       beat, so blocks 1 to 15 keep release 1.2's threshold of 0 and block
       0 uses 4,096.
     - 1,066 beats, 14,905 cycles, 0.58 s
   * - ``reset_core``
     - Two shortest core resets in mid-stream, a cycle apart, then
       eighteen core resets, each held until a write has landed (next
       section), then a threshold of ``0x3FFF`` in both heavy-hitter sets
       (mutants, below).
     - 3,096 beats, 32,962 cycles, 1.85 s
   * - ``reset_both``
     - ``THRESHOLD_LOW`` is read after the long APB reset and must be
       ``0x00001000``.
     - 272 beats, 78,896 cycles, 2.46 s
   * - ``hold``
     - The steps in the next table, after the long writer stalls and
       before the last block.
     - 10,200 beats, 319,947 cycles, 6.87 s

The runs with ``sk_tready`` always high (``workload``, ``collide``,
``heavy``, ``config``, ``idle_marker`` and the three reset runs) now check
at every ``STATUS`` read that the flag was never set. ``collide``,
``idle_marker`` and ``hold`` write no threshold, so every block of them
admits with 4,096 bytes, with flows on both sides of it.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Step of ``hold``, the flag set before each reset
     - ``STATUS`` reads
   * - ``rst_n`` alone for 4 cycles after 150 colliding beats
     - First APB cycle after the release: ``0x1D`` from before the reset,
       or ``0x14`` or ``0x15`` from the core. Settled ``0x15``.
   * - A stream whose writer holds ``sk_tready`` low for 400 cycles after
       its last beat, with no beat offered
     - Settled ``0x15``
   * - A stream with one held cycle at beat 5
     - Settled ``0x1D``
   * - ``rst_n`` alone for 400 cycles after 100 colliding beats
     - While ``rst_n`` is low, ``0x1D``. First APB cycle after the
       release, either value. Settled ``0x15``.
   * - A stream with one held cycle on its last beat
     - Settled ``0x1D``
   * - ``presetn`` alone after 150 colliding beats
     - First APB cycle 0, then ``THRESHOLD_LOW`` ``0x00001000``, then
       ``STATUS`` polled, 0 before ``0x1D``. Settled ``0x1D``, since the APB
       reset leaves the flag alone.
   * - Both resets on the APB grid at 9.37 ns after 100 colliding beats
     - First APB cycle 0, then ``THRESHOLD_LOW`` ``0x00001000``, then
       ``STATUS`` polled, 0 or ``0x14`` before ``0x15``. Settled ``0x15``.

Writes late in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification (section Configuration) says that a write made
while ``rst_n`` is low reaches the core during the initialization pass, so
block 0 uses it. The generator used to place such a write at least 200 core
cycles before ``rst_n`` rises. A write may take 200 ns to reach the core and
the pass lasts about 128 cycles, so the sentence was not obviously met for a
later write. ``reset_core`` now has nine pairs of core resets on an idle
link near its end. Each reset is held until one write has landed, and
``rst_n`` rises a given number of core cycles after it. The first reset of a pair
writes ``THRESHOLD_LOW`` and the second a seed (``SEED_ROW0`` to
``SEED_FP_HIGH`` in turn). Block 0 after each reset has flows at the new
and at the old threshold and one byte below each, so its header and its
admissions both show which value the core used.

Two fields of the case format carry this. A reset record with flag bit 5
(held) keeps ``rst_n`` low until a write releases it. An access with
trigger 4 starts ``delay`` core cycles after the ``value``-th fall of
``rst_n``, counting the one at time zero as the first. ``rst_n`` then rises
at the falling edge of ``clk`` that follows as many rising edges as bits
159:144 of the record give, counted from the ``pclk`` edge where the write
completed. The bench fails the run if that write lands while ``rst_n`` is
high.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Rising edges of ``clk`` from the write to the release
     - Time from the write to the release (ns)
     - Block 0
   * - 199
     - 189.3
     - Both writes used
   * - 160
     - 152.2
     - Both writes used
   * - 120
     - 114.2
     - Both writes used
   * - 80
     - 76.2
     - Both writes used
   * - 40
     - 37.8 and 38.2
     - Both writes used
   * - 10
     - 9.3 and 9.4
     - Both writes used
   * - 2
     - 1.5 and 1.9
     - Both writes used
   * - 1
     - 0.7 and 1.1
     - Both writes used
   * - 0
     - 0.3 and 0.9
     - Both writes used

The design meets the interface's sentence down to a write that lands in the
last cycle before ``rst_n`` rises, so the interface is unchanged. The
crossing explains why (specification, section Configuration and status
crossing). While the core is in reset the refresh loop stops in its wait
state within one round, and the APB side's hold register stays as it was.
After the release the core side waits out its 48-cycle settle and answers
the pending request with that old hold. Only then does the APB side reload
the hold from the registers and send it again. We read the times from a
scratch copy of the bench that printed the crossing's strobes (the bench
itself looks only at the ports). Over the 18 resets the first transfer came
52 cycles after the release, the APB side reloaded the hold 68.1 to 77.8 ns
after it, the second transfer came 86 to 96 cycles after it, and H stopped
following P at the end of the pass, 139 cycles after it. A write that has
landed before ``rst_n`` rises is therefore in the second transfer wherever
it lands, with at least 43 cycles to spare. The 200 ns of a write count
from a loop that runs, and a core reset stops it. By these times a write
that lands up to about 68 ns after the release would also reach block 0.
We did not simulate one, since the interface states no outcome for a
write during the pass.

An RTL copy with the settle raised from 48 to 100 cycles fails
``reset_core`` at the header of block 0 after the first late write (stream
beat 2,334). A copy of the case with the held flag cleared on the first of
these resets fails at its write, which then lands after ``rst_n`` has
risen.

The twelve runs took 19.5 s of simulation together in the bench check of
``signoff/jhelum_fsb_eco3.toml`` (``rtl_simulation_s``), against the
limit of 40 s, with the new steps of ``reset_core`` and ``backpressure``.
Before them the figure was 14.4 s, and 21.2 s in an earlier run while the
machine was busier. The hold run is about half of it.

Between accesses the bench now leaves ``apb_pwrite`` high, ``apb_paddr``
on ``THRESHOLD_LOW`` or ``THRESHOLD_HIGH`` and ``apb_pwdata`` at other
data, with ``apb_psel`` low. A block that wrote outside an access phase
would change a threshold, and the next headers would show it.

Unit benches
~~~~~~~~~~~~

``tests/unit/fsb_apb_tb.sv`` connects the flag's ports and has a core flag
that the bench sets and only the core reset clears. It expects
``THRESHOLD_LOW`` and the configuration vector at their new reset values
and bits 3 and 4 in every ``STATUS`` word. Two tests are new. The first
sets the core's flag and polls ``STATUS`` until bit 3 reads 1 (57 ns after
the flag), reads it as 1 inside a 300 ns core reset and as 0 once settled
after it, and then shows it again after an APB reset alone and clear after
both. The second writes ``THRESHOLD_LOW`` while ``rst_n`` is low and finds
the value in the first strobe after the release (83 ns later). All 16
tests pass.

``tests/unit/fsb_drain_tb.sv`` compares ``writer_stalled`` in every cycle
with a reference that an edge with ``sk_tvalid`` high and ``sk_tready``
low sets and the reset clears. The flag stays clear through the streams
with ``sk_tready`` high, is set by the backpressure tests, and in a new
test stays clear through 300 cycles of ``sk_tready`` mostly low on an idle
drain and is then set by one held cycle in mid-stream. All 6 tests pass.
Both benches run in Verilator from the copy's root, for example::

    verilator --binary --timing --assert --timescale 1ps/1ps \
        --top-module fsb_drain_tb -f tests/unit/fsb_drain.f -o sim

The APB bench also needs ``-Wno-ZERODLY``, since Verilator 5.046 stops at
its five delays that are not constant. With the final tests both pass (16 and 6
tests), as do the hold counter, front and row benches, the model's
self-test and ``python3 tests/gen_cases.py --check`` on the ECO 3 copy.

The model's self-test has 51 tests, 6 of them new: the register and the
core's copy at 4,096 bytes, admission at 4,095 and 4,096 bytes and by
growth to 4,096, a write in the core reset reaching block 0, a write after
the pass waiting for a marker, the APB reset restoring 4,096, and the
status words with bits 3 and 4.

Running every unit bench
~~~~~~~~~~~~~~~~~~~~~~~~

``make unit-benches`` runs every unit bench of the ECO 3 copy, which is
the source of release 1.3 and of the 1.10 GHz grade. It makes the copy
first, takes each ``tests/unit/*_tb.sv`` of the copy as a bench, and
compiles it with the copy's ``rtl/`` in the simulator, which starts from X
(*Tools*, section Simulation checks). ``UNIT_SRC=DIR`` runs the benches of
another copy instead. The runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Bench
     - Unit
     - Runs
     - Pass line
   * - ``fsb_apb_tb``
     - ``fsb_apb_regs``, ``fsb_config_cdc``
     - one
     - ``fsb_apb_tb: 16 passed, 0 failed``
   * - ``fsb_drain_tb``
     - ``fsb_drain``
     - one
     - ``fsb_drain_tb: 6 passed, 0 failed``
   * - ``fsb_estimate_join_tb``
     - ``fsb_estimate_join``
     - one
     - ``fsb_estimate_join_tb: 1 passed, 0 failed``
   * - ``fsb_front_tb``
     - ``fsb_front``
     - seeds 1 to 3, and the CRC vectors
     - ``8 passed, 0 failed``
   * - ``fsb_hh_tracker_tb``
     - ``fsb_hh_tracker``
     - one
     - ``fsb_hh_tracker_tb: 1 passed, 0 failed``
   * - ``fsb_hold_counter_tb``
     - ``fsb_hold_counter`` at ``WIDTH`` 4 and 6
     - seeds 1 to 3
     - ``fsb_hold_counter_tb: 6 passed, 0 failed``
   * - ``fsb_merger_tb``
     - ``fsb_merger``
     - one
     - ``fsb_merger_tb: 1 passed, 0 failed``
   * - ``fsb_row_tb``
     - ``fsb_row``
     - seeds 1 to 4
     - ``10 passed, 0 failed``

The seeds are those of the run scripts, and the benches without a seed run
once. Both widths of the hold counter are instances of one bench, so each
of its runs must also report wraps at ``WIDTH`` 4 and 6. The CRC vectors
run writes the include again with ``tests/unit/fsb_front_crc_vectors.py``
and compares it with the committed one.

Note that a seed does not draw the same stimulus here as in the scripts'
Verilator runs. Release 1.1's front bench, which fails at seed 3 in its
script (run r18), passes all three seeds in this target
(``UNIT_SRC`` set to the project root), where its APB and drain benches
fail only on the pinned counts below (10 and 5 tests).

A run passes when the simulator exits with 0, the log holds the bench's
pass line exactly, and no line starts with ``FAIL``, ``MISS``, ``ERROR`` or
``FATAL`` or reports a compile error or a time-out. Each run is stopped
after 120 s (``UNIT_TIMEOUT``). The counts in the pass lines are fixed, so
a bench that loses a test fails, and a bench file with no entry in the
target fails as having no known way to run. A new bench therefore needs its
runs and pass line before the target passes again.

Each run leaves its log in ``build/unit/BENCH/RUN.log`` (for example
``build/unit/fsb_row/seed2.log``), and the table of bench, run, result and
time goes to ``build/unit/summary.txt``. Every run is independent, so
``make -j4 unit-benches`` runs four at a time. On the ECO 3 copy all 16
runs passed in 11 to 12 s one after another and in 5 to 6 s with four
jobs. About 2 s of either is make reading the build files twice, and the
longest run is the tracker's at 1.4 s.

To see the target fail, we inverted the stall condition of the drain in a
scratch copy (``out_valid && sk_tready`` for ``out_valid && !sk_tready``)
and ran ``make unit-benches UNIT_SRC=COPY``. The drain bench alone
failed, and the target with it::

    fsb_drain          default        FAIL     0.2 s  exit 1, MISS 161840: writer_stalled 1, expected 0, no pass line
    unit-benches: 15 passed, 1 failed

A copy with an extra bench file failed as ``no known way to run``, a
syntax error in ``fsb_estimate_join.sv`` failed that bench at compile, a
changed line of the CRC include failed the vectors run, an ``ERROR`` line
printed just before a correct pass line failed the hold counter's runs,
and a bound of 1 s failed the tracker and two row runs as time-outs.

Expectations changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the expectations that the change alters. They follow from the
new reset value or from bit 4 alone, and the stimulus behind them is as
in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - What changed
     - Reason
   * - ``STATUS`` reads of an initialized block in every run (the
       settled reads, the hold run's quiet reads and its read inside a
       core reset, 72 records)
     - ``0x5`` to ``0x15``
     - Bit 4
   * - ``backpressure``, ``STATUS`` during the 1,500-cycle stall
     - ``0x7`` to ``0x17`` (read as ``0x1F`` with bit 3 from the bench)
     - Bit 4
   * - ``hold``, first-cycle ``STATUS`` after a core reset, and the polls
       after both resets at time zero and on the APB grid
     - ``0x5`` or ``0x4`` to ``0x15`` or ``0x14``
     - Bit 4
   * - ``reset_apb``, ``THRESHOLD_LOW`` read back after the abandoned write
     - 0 to ``0x00001000``
     - Reset value
   * - ``hold``, the read-write registers read back at the end
     - ``THRESHOLD_LOW`` 0 to ``0x00001000``
     - Reset value
   * - ``reset_both``, the 15 writes that return ``THRESHOLD_LOW`` to its
       reset value before the next pair of resets
     - Data 0 to ``0x00001000``
     - Reset value, which both resets together require
   * - Threshold field of the header of every block that uses the default:
       ``workload``, ``config``, ``backpressure``, ``random`` and
       ``random_dense`` block 0, ``reset_core`` blocks 0 to 2,
       ``reset_apb`` blocks 0, 2 and 3, ``reset_both`` all blocks but 61,
       every block of ``collide``, ``idle_marker`` and ``hold``
     - 0 to 4,096
     - Reset value
   * - Heavy-hitter beats of the same blocks wherever a flow stayed below
       4,096 bytes: block 0 of the five runs above, ``reset_core`` 0 to 2,
       ``reset_apb`` 0, 2 and 3, 35 blocks of ``reset_both``, 8 of 11 of
       ``collide``, and the blocks of ``idle_marker`` and ``hold``
     - Entries below 4,096 bytes no longer admitted
     - Reset value
   * - ``model/test_fsb_model.py``, ``test_reset_values_and_masks``
     - ``THRESHOLD_LOW`` 0 to ``0x1000``
     - Reset value
   * - ``model/test_fsb_model.py``, ``test_write_applies_from_next_marker``
     - Second header's threshold ``0xAB << 32`` to ``0xAB << 32 | 0x1000``
     - Reset value of the low half
   * - ``model/test_fsb_model.py``, ``test_stream_layout``
     - Starts with 0 written in a core reset, so its 1,500-byte flow is
       still admitted and the header still reports 0
     - Reset value
   * - ``model/test_fsb_model.py``, ``test_status_bit_2``
     - Bits 2 to 0 compared alone, the word ``0x5`` to ``0x15``
     - Bit 4
   * - ``tests/unit/fsb_apb_tb.sv``, tests "reset values" and "APB reset
       alone in every phase of the loop"
     - ``THRESHOLD_LOW`` and the configuration vector at ``0x1000``,
       ``STATUS`` with bits 3 and 4
     - Both
   * - ``tests/unit/fsb_apb_tb.sv``, test "status copied from the core" and
       every check of a ``STATUS`` word
     - Bits 31:5 zero and bit 4 set, where bits 31:3 were zero
     - Bit 4
   * - ``tb/jhelum_fsb_tb.sv``, ``STATUS`` data comparison
     - Bit 3 masked, judged by the flag check
     - Bit 3

Nothing else of release 1.2's tests changed. In ``fsb_apb_tb.sv`` the
sample of the status hold register grew from 66 to 67 bits. In ``hold``
the blocks after the new steps have new numbers and the last
``BLOCKS_CLOSED`` read is 1 rather than 3, because the new steps end in
both resets.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

``signoff/jhelum_fsb_eco3_mutants.toml`` draws the sign-off's mutants in
the modules that ECO 3 touches: ``fsb_apb_regs``, ``fsb_config_cdc``,
``fsb_drain``, the top, and ``fsb_hash_config``, the only reader of the
reset configuration in ``fsb_hash_pkg``. That module sits inside
``fsb_front``, and the sign-off fails a kept module with no instance
outside another kept one, so ``fsb_front``'s own logic is drawn too and its
other children are kept one by one. We ran the default draw and
``--seed`` 2 to 10 with the final tests::

    signoff run signoff/jhelum_fsb_eco3_mutants.toml --only mutants -j 4 \
        --out build/signoff/eco3-mutants [--seed N]

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 12 24 24

   * - Draw
     - Caught
     - Equivalent
     - Survived
     - All modules (bar 85%)
     - Control (bar 70%)
   * - default
     - 42
     - 1
     - 8
     - 90%
     - 75%
   * - seed 2
     - 44
     - 0
     - 6
     - 80%
     - 100%
   * - seed 3
     - 45
     - 1
     - 5
     - 86.7%
     - 95%
   * - seed 4
     - 45
     - 0
     - 5
     - 86.7%
     - 95%
   * - seed 5
     - 42
     - 1
     - 8
     - 83.3%
     - 85%
   * - seed 6
     - 46
     - 0
     - 4
     - 90%
     - 95%
   * - seed 7
     - 48
     - 3
     - 2
     - 96.7%
     - 95%
   * - seed 8
     - 40
     - 2
     - 10
     - 80%
     - 80%
   * - seed 9
     - 45
     - 5
     - 5
     - 90%
     - 90%
   * - seed 10
     - 44
     - 1
     - 6
     - 83.3%
     - 95%

The control bar was met in every draw, the bar over all modules in six of
the ten. Before the tests for the survivors (below) it was met in four:
seeds 3 and 4 rose from 83.3% to 86.7%, seed 10 from 76.7% to 83.3% (and
from 90% to 95% in control logic), and seed 9's control figure from 85% to
90%. The other draws are unchanged.

The draw follows each expression's text, and the new logic is a handful of
expressions among the drain's and the front's, so only three
of the 514 mutants fell on lines that ECO 3 adds or changes: the flag's
set value stuck at 0 and ``!sk_tready`` stuck at 0 (seed 6, caught by
``backpressure``) and ``!sk_tready`` inverted (seed 9, caught by
``config``). Two more fell on the reset branches that load the new reset
values, the pending configuration's reset condition stuck (default 5,
caught by ``idle_marker``) and ``THRESHOLD_LOW``'s reset condition stuck
(default 21, caught by ``config``). No survivor is on an ECO 3 line. The
hand-made changes in the next section cover the rest of the new logic.

Four survivors of our first runs of these draws were answered with a
test. A write enable without ``complete`` or with it inverted (seed 5 97,
seed 8 18, seed 9 3), and a ``THRESHOLD_HIGH`` load with the enable
inverted (seed 5 104), wrote the data left on the bus after an access,
which was the same data as that access, or wrote nothing the bench
looked at. The bench now leaves other data and a threshold address on the
bus between accesses, and all four are caught (by ``heavy``,
``reset_apb`` and ``config``). We also put the 4,096-byte boundary into a
second block of ``idle_marker``, so that both heavy-hitter sets see it.

Release 1.3 then had 33 survivors that had not been analyzed one by one
or were left unanswered, all in the drain, the top and the front. We read
each in the mutants' netlist, where it shows which signal the change
reaches, and ran it on the twelve runs in a bench built from that netlist.
Five of them, and one more that had been put down to a missing case, are
now caught by the tests below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Mutant
     - What it changes at the ports
     - Test
   * - ``stream_busy`` cleared on entering ``STATE_FINISH`` (seed 3 22,
       seed 10 8)
     - ``STATUS`` bit 1 reads 0 once the drain has issued every beat of a
       stream, while its last beats still wait for the writer.
     - ``backpressure``, a read during a 1,200-cycle stall on the last two
       beats of a new block, ``0x17`` with bit 1 set.
   * - ``advance`` without ``~out_valid`` (seed 4 29, seed 10 96)
     - With the output register empty and ``sk_tready`` low, the next beat
       is not loaded, so ``sk_tvalid`` waits for ``sk_tready``, which
       AXI4-Stream forbids. Every beat is still right.
     - ``backpressure``, a 2,500-cycle stall that starts before the next
       stream, marked so that the bench fails it unless ``sk_tvalid`` rises
       inside it.
   * - ``stage_valid`` without its reset (seed 9 110)
     - A row request issued in the cycle in which the core reset falls is
       still in the request pipeline after the shortest reset, and a stale
       beat of the abandoned stream is sent after the release.
     - ``reset_core``, two shortest core resets in mid-stream one cycle
       apart, so that one of them meets a row request.
   * - Bit 4 of set 1's threshold stuck at 0 at the tracker (seed 10 28)
     - A flow 1 to 16 bytes below a threshold with bit 4 set is admitted.
     - ``reset_core`` writes ``THRESHOLD_LOW`` as ``0x3FFF`` and has a flow
       of 16,382 and one of 16,383 bytes in a block of each set. A bit 0 to
       13 stuck at 0 admits the first, and a bit 0 to 39 stuck at 1 refuses
       the second, in either set.

The bench's new check reads a bit of the stall records: bit 63 of a record
of ``ready.hex`` marks a stall that spans the start of a stream, and the
bench fails the run if ``sk_tvalid`` was never high while ``sk_tready`` was
held low for it. The cycle count is now bits 62:32. The two resets one
cycle apart skip the pointer check of the reset record, since the stream
moves on during the delay.

The other survivors, all on lines that release 1.1 or 1.2 already had,
fall in these groups. For those marked equivalent the reason is a proof
at the ports, and the rest change the ports only where the interface
leaves the outcome open.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivors
     - Reason
   * - APB outputs between accesses (default 8 and 97, seed 2 28, seed 10
       25)
     - As for ECO 1: they change ``apb_pready``, ``apb_prdata`` or
       ``apb_pslverr`` only outside an access phase.
   * - Refresh loop, hold load and settle count (default 96 and 103, seed
       2 20, seed 3 2, 16 and 95, seed 4 96, seed 5 9, 28, 95 and 107,
       seed 6 98, seed 8 20 and 98, seed 9 1 and 95, seed 10 98)
     - As for ECO 1: a zero-delay simulation takes a whole copy of the
       registers or status at one ``pclk`` edge or the next, which the
       interface allows.
   * - ``prst`` stuck at 0 (seed 9 100)
     - Equivalent. In the netlist the stuck value reaches only the reset
       of the acknowledge synchronizer, as in ECO 1. The proof of ``make
       eco1-mutant-proof`` passes on the ECO 3 crossing too (run with
       ``ECO1_SRC=build/eco3/src ECO1_DESIGN=build/eco3/design.json
       ECO1_PROOF=build/eco3/proof``), and fails as it should with
       ``ECO1_PROOF_RESET=1'b1``.
   * - ``status_hold`` bit 61 stuck at 0 (seed 6 15)
     - Bit 27 of ``HOLD_CYCLES``, which needs 2^27 held cycles.
   * - Hash configuration's clock gate reset stuck at 0 (seed 2 2)
     - Equivalent at the ports: H follows P in every cycle of the
       initialization pass (below), so H's own reset is never used.
   * - Drain request issue: the tracker's busy wait (default 9, seed 2
       17) and the row pacing (seed 5 24, seed 7 94, seed 8 11)
     - They change when the drain issues a request. At the top level the
       tracker is idle long before the heavy-hitter beats, and the pacing
       only spaces the row reads, so every beat is the same and comes a
       few cycles sooner or later. ``drain_cycles`` stays far below its
       bound of 2,000.
   * - ``init_address`` bit 5 inverted (default 108)
     - Equivalent: the pass then steps through the addresses as x to
       (x xor 32) + 1, which visits each of the 128 once and reaches 127
       last, so it zeroes every address in the same 128 cycles.
   * - Heavy-hitter read data bit 163 (seed 10 23)
     - It needs a byte estimate of at least 2^35, which no case reaches.
   * - Drain state outside a stream: ``beat_index`` bit 0 set outside
       ``STATE_STREAM`` (default 104), ``phase`` bit 1 set outside
       ``STATE_TOKENS`` and ``STATE_STREAM`` (seed 4 22), ``phase`` reset to
       ``PHASE_ROWS`` (seed 8 94), ``beat_row`` zeroed by the heavy-hitter
       requests instead of the header (seed 8 108)
     - Equivalent. ``phase``, ``beat_index`` and ``beat_row`` reach an
       output only through a request, and a request issues only in
       ``STATE_STREAM``. The drain enters that state only from
       ``STATE_TOKENS``, which sets ``phase`` to the header, and the
       header's request zeroes ``beat_index``. ``beat_row`` is zeroed by
       the reset and, in the mutant, by each stream's heavy-hitter
       requests, so it is 0 at every header either way.
   * - A flip outside ``STATE_IDLE``: ``closed_copy`` (seed 3 23, seed 6
       20, seed 8 7) and the block ID and count (seed 5 96, seed 8 90)
       loaded by a flip in any state
     - Equivalent. The dispatch sends a marker only with ``init_done`` and
       its own ``drain_busy`` low. ``drain_busy`` is set by each marker and
       cleared by ``drain_done``, which comes two cycles after the drain
       has gone back to ``STATE_IDLE``, and the drain raises ``init_done``
       as it enters that state. A flip therefore always finds the drain in
       ``STATE_IDLE``.
   * - Reset and initialization: ``mnt_valid`` also high in
       ``STATE_INIT_WAIT`` (seed 2 1), ``row_paced`` without its reset
       (seed 4 26), ``mnt_kind`` stuck at ``MNT_DRAIN`` (seed 5 13)
     - Equivalent. The first reads slot 0 of copy 0 in banks 0 to 3 for
       the six cycles of the wait, which the pass has already zeroed, and
       writes zero again. The second takes ``issue_row``, which is 0 from
       the second cycle of reset on, long before the first row request. In the third every initialization request becomes a
       drain read, which also writes zero and forwards zero. Only the
       rows' drain buses see the memories' start-up contents, and they are
       zero again in the next cycle, before any request.
   * - Unused pins and redundant bits: the reset pin of
       ``u_cfg_load_delay`` stuck at 1 (seed 4 3), a row's source bit stuck
       at 1 in the last request stages (seed 9 19, seed 10 29), the token
       record cleared one cycle later (seed 10 21)
     - Equivalent. ``u_cfg_load_delay`` has ``RESET`` 0, so its reset
       branch is constant false. A row's drain bus is non-zero only in the
       cycle in which the buffer writes that row's own request, so adding
       it to every other write adds zero. The token record is cleared in
       the first cycle of the stream instead of the last cycle of
       ``STATE_TOKENS``, and no token can retire then, since the next
       marker leaves the dispatch only after this stream has ended.
   * - Output buffer entry 3: its clock gate not held open in reset (seed
       3 28) or clocked on the falling edge (seed 6 7)
     - They change ``sk_tdata`` only while ``sk_tvalid`` is low, when the
       output register loads entry 3 from an empty buffer. AXI4-Stream
       leaves the data undefined then and the interface adds nothing. The
       falling-edge entry takes the same data half a cycle earlier, and it
       is never read in the cycle in which it is written while the buffer
       holds a beat.
   * - Drain read masks: bank 1 (default 14) or bank 0 (seed 9 8) also
       read on odd beats
     - Every beat is the same. The extra read is of the slot that the
       even beat has just cleared, so it returns zero into the row's OR.
       The bank then gives the drain one issue slot in two instead of one
       in four, which changes only how long beats are held while its row
       is drained. The interface leaves that open ("beats can be held back
       for short periods").
   * - The front's flight count with lane 0 stuck at 1 (seed 2 5)
     - An empty beat in the first hash stage reserves a buffer slot, so
       ``desc_ready`` may fall a cycle sooner while the beat buffer is
       filling behind a waiting marker. The interface gives no buffer
       size, so the point at which ``desc_ready`` falls is open.
   * - Half-cycle clocking: the hold counter (seed 8 5) and P (seed 8 14)
       clocked on the falling edge of ``clk``
     - The hold counter samples the link at the falling edge, where
       ``desc_ready`` already holds the cycle's value. With inputs that
       change at the falling edge, as the bench drives them, it counts the
       same cycles half a cycle sooner, inside the 220 ns window of a
       status read. P loads ``cfg_data``, the APB side's hold register,
       which is stable around the strobe, half a cycle sooner, so H may
       take a write one edge sooner. That moves only a write within a
       cycle of a marker, whose order the interface leaves free.
   * - Drain bank tokens: one bank's token ignored, bank 7 (seed 4 16) or
       bank 0 (seed 10 15) of row 0, bank 0 of row 1 after the first block
       (seed 8 12), and no token waited for after the first block (seed 5
       10, seed 7 25)
     - Every beat is the same in every run, and we could not build a case
       that shows them. The drain would have to read a slot before an
       update of the closed block to it has issued. A bank's queue holds at
       most seven entries (its credits), and the drain's first read of a
       bank of row 0 issued 10 cycles after the last token it waited for
       had issued in its bank (12 for banks 4 to 7). A row 1 or row 2 bank is first read over
       256 cycles after the drain starts. We built blocks that end in 4 to
       8 beats with both lanes on one bank of row 0, the second lane on
       the slot that the drain reads first, behind a backlog on a bank of
       row 1, for each bank of row 0. One bank's token then came at most 3
       cycles after the others, none of the five mutants failed, and we did
       not keep the case. This is a measured margin, not a proof.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

With the tests of this patch on release 1.2's RTL (the copy of ``make
eco1-src``), every run fails. ``heavy`` fails at its first access, where
``THRESHOLD_LOW`` reads 0 instead of ``0x00001000``, ``backpressure`` at its
first ``STATUS`` read (``0x05``, bit 0 without bit 4), ``hold`` at a poll
that returned ``0x04`` (bits 2 and 4 differ), and the other nine at the
header of block 0. We also built RTL copies of release 1.3 with one change
made by hand each, and ran the twelve runs on them.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Change to the ECO 3 copy
     - Runs that fail
     - First failure
   * - Flag never set
     - ``backpressure``, ``random``, ``random_dense``
     - ``STATUS`` ``0x17`` in the stall, bit 3 clear
   * - Flag not cleared by the core reset
     - ``hold``
     - Settled ``0x1D`` where the flag was cleared
   * - Flag reset to 1
     - every run but ``random`` and ``random_dense``
     - Bit 3 set with no held beat
   * - Flag set by ``sk_tready`` low alone
     - ``hold``
     - Set by the stall after the stream's last beat
   * - Flag set by ``sk_tvalid`` alone
     - the eight runs without writer stalls, and ``hold``
     - Bit 3 set with ``sk_tready`` always high
   * - Flag that follows the held cycle instead of staying set
     - ``backpressure``, ``random``, ``random_dense``
     - Settled read with bit 3 clear
   * - Flag dropped from the status hold register, or ``STATUS`` bit 3
       taken from bit 65 of the crossing
     - ``backpressure``, ``random``, ``random_dense``
     - Bit 3 clear in the stall
   * - Bits 3 and 4 swapped
     - every run but ``random`` and ``random_dense``
     - ``0x0D``, bit 0 without bit 4
   * - Bit 4 tied to 1, or taken from bit 0
     - ``hold``
     - ``0x10`` or ``0x04``, bits 2 and 4 differ
   * - ``THRESHOLD_LOW`` reset to 0 or to ``0x1001`` in the register alone
     - all twelve
     - Header of block 0
   * - Core's reset copy at 0 or ``0x1001``, or the pending configuration
       reset to 0
     - ``idle_marker``, ``reset_both``
     - Header of the first block after ``presetn`` is released late
   * - Register writes outside the access phase (``~complete`` or no
       ``complete`` in the write enable)
     - ten runs
     - Header of block 1
   * - Hash configuration reset to 0 instead of the reset copy
     - none
     - Equivalent, see below
   * - ``stream_busy`` cleared on entering ``STATE_FINISH``
     - ``backpressure``
     - ``STATUS`` ``0x1D`` during the stall on the last beats, where
       ``0x17`` was expected
   * - ``advance`` taken from ``sk_tready`` alone
     - ``backpressure``
     - ``sk_tvalid`` low through the stall before the last stream
   * - ``stage_valid`` without its reset
     - ``reset_core``
     - Stream beat 1,556 (header of block 4), after the first of the two
       shortest resets in mid-stream
   * - Bit 4 of set 1's threshold cleared at the tracker
     - ``reset_core``
     - First heavy-hitter beat of the last block, the set-1 block with the
       threshold of ``0x3FFF``

The first rows were run with the cases as they stood before the late
writes of ``reset_core`` and the steps for the mutants, and the last four
with the final cases, on which every other run passed. With the final
cases all twelve runs still fail on release 1.2's RTL. The generator's
new checks were each seen to fail on a bad input. It refuses a write
before a core release with no held reset at that beat, a second write in
one held reset, a held reset without the core, and a stall of 0 cycles.
With the model's order of a late write and its core reset swapped,
``reset_core`` stops at its check that block 0 uses the write, and with
both flows of a ``0x3FFF`` block at 16,383 bytes, at its check that only
one is admitted.

The hash configuration H follows the pending configuration P in every
cycle of the initialization pass (``take_pending`` is ``!init_done``), and
the same core reset clears ``init_done``. P's reset value therefore reaches
H before the first beat can be hashed, and H's own reset value is never
used. Only P's reset value is the core's own copy at the ports.

The new model tests were run on release 1.2's model, where 8 of the 51
fail, and the generator refuses ``idle_marker`` with that model (block 0
admits flows below 4,096 bytes). The APB unit bench fails its new stall
test on a register block with bit 3 tied low, and the drain unit bench
fails two tests on a drain whose flag follows ``sk_tready`` alone.

Not covered by the ECO 3 tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A late write in a core reset is tested on an idle link only, one write
  to a reset. The ``pclk`` phase at the release follows from the nine
  distances, and the reloads of the hold spread over 68.1 to 77.8 ns after
  the release, about one ``pclk`` period.
* A write made during the initialization pass, for which the interface
  states no outcome.
* The core's own reset copy after a core reset alone, where the APB side
  sends the registers during the pass and the copy is not used. It is
  tested only after both resets with ``presetn`` released late (the start
  of ``idle_marker`` and the last step of ``reset_both``).
* The flag's lag is judged only against the 220 ns window. The shortest
  lag is not measured at the top level; the APB unit bench saw 57 ns.
* Bit 4 is checked against bit 2 on every read. The specification says
  that one transfer sets bits 0, 2 and 4, and we take that to mean that
  bits 2 and 4 are always equal.
* The flag is checked only in ``STATUS`` reads. A cycle that sets it
  between two reads whose windows do not hold it is seen only at the next
  read, as the flag is sticky.
* The drain's wait for the bank tokens. No case makes a bank hold an
  update of the closed block long enough for a drain that skips its
  token to read the slot first, and the five token mutants survive.
* When ``desc_ready`` falls during a drain or while the beat buffer fills
  behind a waiting marker, and ``sk_tdata`` while ``sk_tvalid`` is low.
  The interface leaves all three open, so the mutants that change only
  these survive.
* The rule that ``sk_tvalid`` must not wait for ``sk_tready`` is checked
  only in the one stall of ``backpressure`` that is marked for it.

ECO 4 tests
-----------

Release 1.4 changes the configuration crossing so that the core strobes
only a fresh round (specification, section ECO 4: fresh configuration
rounds). Before it, an APB reset that fell during the initialization pass
could leave block 0 with a configuration that the registers no longer
held. The interface specification (section Configuration) now allows
block 0 either the values that the registers held before such an APB reset
or the reset values. The tests of the change are the patch
``eco/eco4_tests.patch``, and ``make eco4-src`` applies it with the RTL
patch to the copy under ``build/eco4/src`` after release 1.3's patches.
The model is unchanged. The grade's copy takes the same patches.

The twelve runs stay twelve, since the sign-off allows no more. The new
test, a sweep of the configuration across both resets, is a step at the
end of ``reset_both``, and ``collide`` gains a window.

Configuration across both resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each placement of the sweep starts from a known setup. It writes the five
seeds (``SEED_ROW0`` to ``SEED_FP_HIGH``, random values) and 0 to
``THRESHOLD_LOW``, and reads ``ID`` once the previous stream has ended.
It then writes 51,042 to ``THRESHOLD_LOW`` with ``rst_n`` low for 4
``clk`` cycles around the end of the write, and ``presetn`` falls for 4
``pclk`` cycles at a given time after ``rst_n`` rises. The core reset is
placed in one of two ways, counted from the ``pclk`` edge that completes
the write.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Kind
     - ``rst_n`` falls
     - ``presetn`` falls after ``rst_n`` rises
     - Placements
   * - In the access phase
     - 0.5, 1.4, 2.3 or 3.2 ns before the edge, in turn
     - 0 to 120 ns in 2 ns steps
     - 61
   * - After the write
     - 1.3, 2.8 or 4.3 ns after the edge, in turn
     - 0 to 120 ns in 2 ns steps
     - 61

The write also steps through eight ``pclk`` phases, counted from the last
APB release, and the two kinds take phases four apart at each offset. The
defect shows only at some points of the crossing's transfer period, and a
first version of the sweep with a fixed phase passed on release 1.3's RTL.
As on the APB grid, a reset that would meet an edge of ``clk`` is moved
by 40 ps, and ``presetn`` also one that would meet an edge of ``pclk``.

A block of 6 beats follows each placement, with 11 descriptors and the
last one in the marker beat. Its five flows have 100 bytes, 4,095 and 4,096
bytes, and 51,041 and 51,042 bytes, and share no bucket under either set
of seeds, so the three configurations that block 0 could use give three
different blocks.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Configuration of block 0
     - Header threshold
     - Seeds
     - Flows admitted
   * - The write (first outcome, allowed)
     - 51,042
     - setup
     - 1 (51,042 bytes)
   * - Reset values (second outcome, allowed)
     - 4,096
     - all ones
     - 3 (4,096 bytes and up)
   * - Setup (release 1.3's defect)
     - 0
     - setup
     - all 5

The generator takes the first outcome from the model, in which the write
lands in the core reset, so block 0 uses it, and the APB reset applies
only from a later marker. It takes the second from a fresh model fed the
same block, and refuses a placement whose three blocks do not differ in
their admissions and header thresholds. The bench reads the header to
decide which allowed outcome the block shows, and every later beat of that
block, the buckets and heavy-hitter entries included, must match the same
outcome. A header that matches neither fails the run. The new fields of
the case format are in the tables of *Cases*, marked as ECO 4's.

Collide figure
~~~~~~~~~~~~~~

In release 1.1's ``collide`` window every beat draws a new bank triple,
and the bank queues absorb those collisions. The figure (1,870 descriptors
per 1,000 cycles) stayed far above its bound and did not measure one bank
at its limit. ECO 4's ``collide_desc_per_kcycle`` is measured on one fixed
bank triple, the largest bank group of the run's key pool (banks 6, 7 and
4 in rows 0, 1 and 2). Its 1,200 beats each put both lanes on two
different buckets of that bank in every row. The moving window stays in
the run and keeps its own figure, ``collide_moving_desc_per_kcycle``. Beat
flag bit 5 marks the fixed window and bit 6 the moving one, and the run
now has 5,951 beats.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Figure
     - Window
     - ECO 4
   * - ``collide_desc_per_kcycle``
     - 2,398 descriptors in 2,395 cycles
     - 1,001
   * - ``collide_moving_desc_per_kcycle``
     - 2,398 descriptors in 1,282 cycles
     - 1,870

In the fixed window the first nine beats are taken one a cycle while the
beat buffer and the bank's credits fill. After one gap of 3 cycles and one
of 6, every beat takes 2 cycles, which is one descriptor a cycle, the
bank's one read-modify-write a cycle. The steady rate therefore sits on
the bound of 1,000. Three more cycles in the window would still read
1,000, and a fourth would fail it.

Runs
~~~~

We ran the sign-off's bench check on the ECO 4 copy::

    signoff run signoff/jhelum_fsb_eco4.toml --only bench -j 4 \
        --out build/signoff/eco4-bench

All 16 items passed. The runs that ECO 4 changes are these.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Change
     - Figures
   * - ``collide``
     - The fixed bank window after the moving one
     - 5,951 beats, 15,451 cycles, 0.47 s
   * - ``reset_both``
     - The sweep after the long APB reset and its block. Of the 122
       blocks, 48 used the write and 74 the reset values.
     - 1,004 beats, 290 resets, 1,304 accesses, 205,409 cycles, 5.43 s

The bench check took 51.8 s with its compile, and the twelve runs took
16.65 s of simulation together (``rtl_simulation_s``), against the limit
of 40 s.

The sweep is a step of ``reset_both`` rather than a run of its own for a
second reason. A run of its own, checked alone, failed the sign-off's reset
item::

    fail reset: rst_n is low for 98.5 to 98.5% of a run; some run must apply it, for under half its time

The item's probe does not see this sweep's falls of ``rst_n`` under its
Verilator build, although the design sees them, so the time that ``rst_n``
spends high between them is counted as reset. Inside ``reset_both`` the
item passes, reporting ``rst_n is low for 0.104 to 61.8% of a run``, the
61.8% being ``reset_both``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

With ECO 4's tests on release 1.3's crossing (the ECO 4 copy with
``fsb_config_cdc.sv`` as in release 1.3), the bench check fails in
``reset_both`` alone, at the header of block 113, which is placement 50
counted from 0::

    BENCH FAIL reset_both at 124204.108 ns, cycle 130467: header shows threshold 0 and row 0 seed 0f8ca0de, neither outcome's (51042 or 4096)

A scratch copy of the bench that noted every miss and went on, which is
not in the project, counted 7 of the 122 placements failing. Every one of
them showed the setup configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kind
     - ``presetn`` falls after ``rst_n`` rises (ns)
   * - In the access phase
     - 50, 52, 54, 66, 68
   * - After the write
     - 58, 60

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bench check
     - Release 1.3's crossing
     - ECO 4's crossing
   * - Items passed
     - 15 of 16
     - 16 of 16
   * - ``reset_both``
     - Fails at placement 50, 7 placements failing
     - 122 blocks, 48 with the write and 74 with the reset values
   * - ``collide_desc_per_kcycle``
     - 1,001
     - 1,001

Status across an APB reset inside a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_both`` ends with one more step. After its last block has been
counted (``BLOCKS_CLOSED`` is 1 and ``STATUS`` reads ``0x15``), ``rst_n``
is held low for 800 cycles (762 ns), and ``presetn`` falls about 140 ns
into that reset for 4 ``pclk`` cycles. While ``rst_n`` is still low,
``STATUS``, ``BLOCKS_CLOSED`` and ``HOLD_CYCLES`` are read 13 times and
must read 0, since the APB reset cleared them and the core keeps them
while it is in reset. From the release of ``rst_n`` on, ``BLOCKS_CLOSED``
is read 12 times over 360 ns and must read 0, because no transfer that
started inside the core reset may bring back the count from before it. A
block with the reset values follows. The run grows from 205,409 to
207,993 cycles.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

The focused configuration (``signoff/jhelum_fsb_eco4_mutants.toml``) draws
mutants in the crossing alone and keeps every other module. With the
sweep alone it left four survivors, none on ECO 4's own lines, and the
step above kills two of them (run r43).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 107
     - The APB reset no longer clears the request (line 72)
     - Killed: the leftover request makes a transfer complete while the
       core is in reset, and ``BLOCKS_CLOSED`` reads 1 inside the reset
   * - 109
     - The acknowledge follows the synchronized request in every cycle
       (line 168)
     - Killed: the core answers the pending request in its settle without
       a round, and the old count reads 1 60 ns after the release
   * - 30
     - The request's synchronizer runs on the falling edge (line 125)
     - Left. The core sees each toggle up to one cycle earlier, which moves
       the strobe, the acknowledge and the status capture by under 1 ns.
       The APB side samples the acknowledge 10 ns later, and every bound
       of the interface has far more room than one ``pclk`` cycle
   * - 104
     - No settle after a core reset (line 145)
     - Left. The core answers sooner after the release, but its first
       answer is still not strobed, because the reset clears ``primed``,
       and a round loaded after the release replaces any earlier strobe
       before the pass ends (three rounds of about 40 ns fit in it). What
       the settle guards against is a hold that changes while the core
       samples it, which a simulation without delays cannot show

These two arguments are by hand, not by a proof tool.

Not covered by the ECO 4 tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A seed written across the resets. The seeds differ only between the
  setup and the reset values, so the setup and the write hash alike and
  the block tells them apart by the threshold alone.
* Resets longer than the minimum of 4 cycles, and ``presetn`` falling
  before ``rst_n`` rises.
* The sweep at the grade's clock. The grade's design description sets
  ``clk`` to 0.909 ns (``scripts/grade_design.py``, from
  ``GRADE_PERIOD_NS`` in ``flow/1100mhz/grade.mk``). The sign-off runs
  the bench at each configuration's own clock period and the grade's copy
  takes ECO 4's patches, so the grade's sign-off runs the sweep at
  0.909 ns (runs r41 and r42). The sweep was not run at 0.909 ns on release
  1.3's crossing, so how many placements fail there is not known.
* Only 7 placements catch the defect on release 1.3's RTL, and that count
  depends on the eight-phase cycling of the write.
* A crossing whose transfers run on another period could fail between two
  of the 2 ns steps.
* Two hazards found by reasoning, which RTL simulation cannot show. An APB
  reset asserted within a setup window of the ``pclk`` edge at which the
  hold loads can load part of the hold, as the hold's enable reads the
  reset, while the reset's change of the request makes the core take a
  round. On the core side, a core reset asserted near the ``clk`` edge at
  which the status hold loads can tear it in the same way, while clearing
  the acknowledge makes the APB side take it. Both were there before
  ECO 4 and are left open (*Design review*, rows P5 and P6).

Pin contract
------------

The 1.10 GHz grade is a new implementation of the block that the chip
takes in release 1.3's place, through release 1.3's abstract. Its own LEF
must therefore give exactly the same die and pins: 698 signal pins (580 on
M4 at the west and east edges, 118 on M5 at the north edge) and the supply
pins, whose shapes are the straps that the chip's grid joins (``VDD`` 15 on
M8 and 24 on M9, ``VSS`` 16 and 25). Release 1.3's LEF, written by the
views flow in run r28, is kept byte for byte in ``contract/`` with its
sha256, so the check needs no 1.05 GHz build.

::

    make check-lef-contract LEF_CONTRACT_LEF=build/views/jhelum_fsb.lef

The target verifies the contract's digest and then runs
``scripts/check_lef_contract.py``, which parses both files in full and
writes its report to ``build/checks/lef_contract.txt`` (or
``LEF_CONTRACT_REPORT``). It fails on any difference, and also when
``LEF_CONTRACT_LEF`` is unset, when a file is missing or when either file
holds a statement that the parser does not know.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Compared
   * - Library
     - ``BUSBITCHARS``, ``DIVIDERCHAR`` and the database units, because they
       change how a pin name or a coordinate reads
   * - Macro
     - Name, ``CLASS``, ``FOREIGN``, ``ORIGIN`` (none is taken as 0 0, as
       LEF defines it), ``SIZE`` and ``SYMMETRY``
   * - Each pin
     - Present in both, ``DIRECTION``, ``USE``, ``SHAPE`` and the number of
       ``PORT`` blocks
   * - Each pin shape
     - Layer and rectangle exactly, as decimal numbers in microns with no
       tolerance. The shapes of a pin's ports are compared as one set, so
       the order of pins and shapes in the file does not matter

A missing and an added shape of one pin are reported as one line where
they pair up (moved, with the offset, resized or re-layered). The obstructions
are left out, because they come from the grade's own routing and the chip
reads them only as blockage. The report gives one line of ``OBS``
rectangles by layer for information. It is worth reading, since an ``OBS``
on M8 or M9 would keep the chip's grid off the straps and the check does
not fail on it. The keep-out itself is held on the grade's DEF by the
keep-out and floorplan checks. ``VERSION`` is not compared. A statement
that the contract does not use, such as antenna data, is an error.

``make check-lef-contract-cases`` runs
``tests/cases/lef_contract/gen_cases.py``, which writes 16 copies of the
contract with one change each into ``build/checks/lef_contract_cases/``
(the copies are 113 KB each, so they are not committed), and passes only
if every case ends with its exit code and its report holds the line below.
One track is 0.048 um on M4 and 0.08 um on M8.

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 42

   * - Case
     - Change
     - Exit
     - Report line
   * - ``unchanged``
     - none
     - 0
     - ``result: PASS``, 700 pins and 778 shapes compared
   * - ``pin_moved``
     - ``desc_block_id[0]`` one track north
     - 1
     - ``shape M4 0 74.208 0.084 74.232 moved by (0, 0.048)``
   * - ``strap_moved``
     - a ``VDD`` M8 strap one track north
     - 1
     - ``shape M8 7.242 7.76 261.586 9.36 moved by (0, 0.08)``
   * - ``strap_removed``
     - a ``VSS`` M9 strap deleted
     - 1
     - ``shape M9 14.564 2.151 16.164 165.96 missing``
   * - ``pin_removed``
     - ``sk_tlast`` deleted
     - 1
     - ``pin sk_tlast: missing``
   * - ``pin_added``
     - copy of ``desc_valid`` named ``desc_spare``
     - 1
     - ``pin desc_spare: added``
   * - ``pin_relayered``
     - ``sk_tready`` on M6
     - 1
     - ``re-layered, now M6``
   * - ``pin_resized``
     - ``desc_valid`` 0.168 um deep
     - 1
     - ``resized, now M4 0 124.512 0.168 124.536``
   * - ``direction_changed``
     - ``sk_tready`` an output
     - 1
     - ``DIRECTION contract INPUT, judged OUTPUT``
   * - ``size_changed``
     - die 167.886 um high
     - 1
     - ``SIZE: contract 268.272 BY 167.67, judged 268.272 BY 167.886``
   * - ``origin_moved``
     - ``ORIGIN 0 0.5`` added
     - 1
     - ``ORIGIN: contract 0 0, judged 0 0.5``
   * - ``obs_changed``
     - keep-out rectangle on M1 deleted
     - 0
     - ``M1 1`` on the ``OBS`` line, no difference
   * - ``unknown_in_pin``
     - ``ANTENNAGATEAREA`` in ``desc_valid``
     - 2
     - ``unknown statement ANTENNAGATEAREA in PIN desc_valid``
   * - ``unknown_in_macro``
     - ``SITE`` in the macro
     - 2
     - ``unknown statement SITE in MACRO jhelum_fsb``
   * - ``truncated``
     - second half of the file cut off
     - 2
     - ``unexpected end of file``
   * - ``missing``
     - no file
     - 2
     - ``cannot read``

Each failing case gives exactly one difference. The target was seen to
fail once: the check first named the end of the truncated file as an
unknown statement, which did not match the expected line.

We also ran the check on the earlier releases' abstracts in a build of
release 1.3. Release 1.2's LEF (``build/eco1/views/jhelum_fsb.lef``, sha256
``3d2b0831...1743c``) passes, with 700 pins and 778 shapes compared and the
same ``OBS``. It differs from the contract only in order, as its supply pins
come last, and a sorted comparison of the two files' pin lines agrees.
ECO 2's LEF is byte for byte the contract. ``make release`` does not write
release 1.1's views, so no LEF of release 1.1 was checked. Its final DEF
has the same ``PINS`` section and the same M8 and M9 stripes as release
1.2's, byte for byte, which we read as the same pins, though that was not
judged by this check.

The 1.10 GHz grade
------------------

The grade has release 1.3's function with ECO 4's mend, so its RTL, model
and tests are ECO 4's copy, and every test of ECO 4 judges it. Its
sign-off configuration (``signoff/jhelum_fsb_1100mhz.toml``) runs the bench,
coverage, mutants and gate-level runs on the grade's own copy and netlists
at the grade's clock. On the grade's database ``make grade-checks`` runs the
same own checks as release 1.1 has:

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads
   * - Vt by instance, DEF and GDS (no SLVT, at least 30% RVT)
     - the final DEF and the views' GDS
   * - floorplan and scan rules
     - the final DEF against the grade's scan stage
   * - keep-out
     - the final DEF
   * - pin contract, supplies included
     - the views' LEF against release 1.3's
   * - equivalence with the grade's RTL
     - the final netlist
   * - four-state reset runs
     - the RTL, the synthesized netlist and the final netlist
   * - scan shift through every chain
     - the final netlist and the tree-order chains
   * - spare rule (every scan flop out of a chain is a spare tied low)
     - the final DEF, chains and spare list
   * - stage checks
     - the routing stage's summary
   * - port budgets and output slew under the hand-off SDC
     - the views at SS, TT and FF in both modes
   * - every unit bench
     - the grade's copy

Logic power is a goal of the grade's own sign-off (at most 35.5 mW), and
``make grade-signoff`` also reads it from the run's report. CI runs the
grade through detailed routing with its stage checks, the spare rule on the
routed DEF, the early sign-off of the placed design and every unit bench on
the grade's copy (``make grade-ci``).

The grade's placement checks its own pins against the contract before the
floorplan is saved, and the stage fails on a pin off its shape. The first
full build of the grade, before that step, failed the pin contract check
with 664 differences, which is the check seen to fail on the grade itself.
