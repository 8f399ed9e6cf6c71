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
       window), idle cycles before the beat (28), block ID (32)
   * - ``expected.hex``
     - data (256), ``tlast`` (4), stream beat index (32); beats that are
       not listed must be all zeros with ``tlast`` low
   * - ``apb.hex``
     - expected read data (32), write data (32), address (16), write (8),
       flags (8: check data, expect error, expect a wait state, expect
       none, assert ``presetn`` in the access phase), reset offset in ps
       (32), trigger (8), unused (24), trigger value (32), delay (32)
   * - ``resets.hex``
     - beat index (32), stream beat trigger (32), flags (16: core, APB,
       wait for the stream beat, align to the APB grid, check the stream
       position) and delay cycles (16), offset (32, in thousandths of a
       core cycle, or in ps on the APB grid), core and APB
       lengths in cycles of their clocks (32 each), expected stream
       position (32), stream position to resume at (32)
   * - ``ready.hex``
     - stream beat index (32), cycles of ``sk_tready`` low before it (32)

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
       then x, y, x, y and x, y, z, x and similar patterns on one bank with
       idle gaps of 0 to 6 cycles, on one lane and on both. Then each of
       the 24 banks takes bursts of five beats with both lanes on two of
       its buckets and four with one lane there, while the other rows
       spread theirs, so that its results come back last. The bursts of
       each row run while the previous block drains that row, and each of
       these eight blocks holds seven flows, so every flow's last estimate
       reaches the heavy-hitter beats. One block loads one row's bank on
       every beat and the other rows' banks on every other beat. Last come
       pairs sharing a bucket in one row only.
     - R1, R2, collide figure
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
     - ``collide``: descriptors of the 1,200 colliding beats after the
       first, times 1,000, over the cycles from the first one's acceptance
       to the last one's
     - at least 1,000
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
