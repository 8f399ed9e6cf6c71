Jhelum-FSB specification
========================

Jhelum-FSB sits behind the parser of the 800 GbE capture port. For each
storage block it counts every descriptor into a count-min sketch of three rows
and keeps a list of the eight heaviest flows. When the parser closes the
block, the block's copy of the sketch is streamed to the storage writer and
cleared while the next block is counted in the other copy. The storage
software reads the streams to skip blocks at query time.

Everything seen at the ports and registers is specified in *Jhelum-FSB
interface*. This page describes how the block is built:
the pipeline, the sizes that follow from the clock, the floorplan and the
clocking. The target is ASAP7 without SLVT cells at 1.05 GHz (0.952 ns) at
the slow corner (SS, 0.63 V, 100 C), as one flat level ``jhelum_fsb``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 0.952 ns
     - everything but the APB registers
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - APB registers, asynchronous to ``core_clk``

The functional mode ``func`` runs both clocks as above. The scan shift mode
``shift`` runs both at 10 ns with ``scan_en`` high. Uncertainty is 30 ps for
setup and 8 ps for hold everywhere. Setup is signed off at SS and hold at SS
and FF, with 5% derates on cells and nets. The SRAM has only a typical
Liberty view, so its instances carry a 10% derate, and every figure that
rests on that view is an estimate.

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``fsb_reset_sync``) in its own domain. The synchronizers are the
only flops with an asynchronous clear. Control state (valid bits, pointers,
credits, counters, state machines, configuration and heavy-hitter valid bits)
has a synchronous reset from the synchronizer output, because no ASAP7 scan
flop has an asynchronous one. Payload registers (queue entries, pipeline
data, fingerprints, result and stream data) have no reset, which saves about
17,000 gates. ``desc_ready``, ``sk_tvalid`` and ``apb_pready`` are each ANDed
with their domain's synchronizer output, so a port refuses transfers from the
moment its reset falls rather than from the next edge.

The minimum reset length is four cycles of the reset's own clock. One edge
with the synchronizer output low clears every synchronous-reset flop, since
the clock gates are held open in reset (``fsb_clock_gate``). Four cycles also
cover the two-stage toggle synchronizers of the configuration crossing, whose
own half is cleared in its domain.

Output slew
~~~~~~~~~~~

Every output port is held to a transition of 80 ps in both modes and at
every corner (``set_max_transition`` on all outputs in the constraints),
and we derive the value at SS. The library's
own limit would be 320 ps, which is the last point of the cells' input
transition tables (5 to 320 ps). An edge at that limit leaves the chip's
first cell at the border of what was characterized, and the chip's wire
beyond our pin only slows it further.

The chip decides what follows our pin. The stream crosses the chip to the
storage writer, so its first receiver is a repeater, while the descriptor
link reaches the parser right at the west edge and APB and scan stay on the
north edge. What the receiver needs from us is an edge that costs it little
delay. For a ``BUFx4_ASAP7_75t_R`` repeater driving 23 fF at SS, the
library gives this delay against the edge at its input:

.. list-table::
   :header-rows: 1

   * - Input edge (ps)
     - Rise delay (ps)
     - Fall delay (ps)
     - Added over a 20 ps edge (ps)
   * - 20
     - 74.3
     - 74.8
     - 0
   * - 80
     - 95.2
     - 96.1
     - 21
   * - 160
     - 114.7
     - 118.1
     - 43
   * - 320
     - 141.9
     - 147.2
     - 72

At 80 ps the receiver loses at most about 21 ps, under 5% of the 475 ps
that the chip has for the stream. If the chip timed our pin with a sharp
edge, 21 ps is also the most it could be off. At the library's limit the
receiver would lose 72 ps, or 15%. 80 ps is also a table point with points
at 40 and 160 ps around it, well inside the tables.

A buffer at the pin meets the limit with room. The timer gives a
``BUFx4_ASAP7_75t_R`` into the 8 fF of the stream 33 ps with a sharp input
and 47 ps with a 320 ps one, and the descriptor, APB and scan outputs carry
only 2 to 4 fF. What breaks it is load inside the block on the same net.
Run r10 had no limit, and on its final layout 53 outputs were over 80 ps at
SS. At ``sk_tdata[126]`` (118.5 ps) the port buffer also drove a pin inside
the block and saw 27.6 fF in all, and ``scan_out[15]`` (138.6 ps) was
driven by a ``BUFx2_ASAP7_75t_R`` 80 um from its pin. With the limit the
repairs place and size the output buffers to meet it. One value serves every output, and we keep it at TT and FF,
where the same cells are faster.

Pipeline
--------

The link delivers up to two descriptors a cycle, lane 0 and lane 1. A beat
flows west to east through these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - What happens
   * - E0
     - ``fsb_front`` (ingress)
     - Inputs registered at the west edge
   * - E1
     - ``fsb_front`` (hashing)
     - Key terms of the four CRCs for both lanes (fixed XOR trees)
   * - E2
     - ``fsb_front`` (hashing, combiner)
     - XOR with the seed terms, bucket numbers and fingerprints, lanes
       combined per row
   * - buffer
     - ``fsb_front`` (beat buffer)
     - FIFO that absorbs the beats in flight behind ``desc_ready``
   * - dispatch
     - ``fsb_front`` (dispatch)
     - Credit and window check, copy bit, marker flip
   * - mid-band
     - ``fsb_row`` (row crossbar)
     - One register stage along each band
   * - queue to write
     - ``fsb_bank`` (24)
     - Queue, issue, SRAM read, add, write
   * - merge
     - ``fsb_merger``
     - Results back in beat order, all three rows together
   * - join
     - ``fsb_estimate_join``
     - Minimum over the rows for each lane
   * - track
     - ``fsb_hh_tracker``
     - Heavy-hitter decision, one beat a cycle

Hashing
~~~~~~~

A seeded CRC is the CRC of the key with a zero seed, XORed with the CRC of a
zero key with the seed. We compute the key term as a fixed XOR tree in E1,
and the seed term once per configuration load, beside the pending
configuration. The three rows use three different polynomials, because CRCs
that differ only in their initial value collide on exactly the same key
pairs. The fingerprint is a 40-bit CRC with its own seed.

The hash stage keeps the configuration ``H`` that it hashes with. During the
initialization pass ``H`` follows the pending configuration ``P`` received
from the APB registers. Afterwards ``H`` takes ``P`` only just after a
marker's beat leaves the hash stage, and only if no earlier marker is still
between the hash stage and the dispatch. At a flip the new copy's record is
loaded from ``H``. The rule matters when a marker waits for the previous
stream. Without it, a seed write during the wait would be adopted by the
next marker's hash stage while the waiting marker's flip loaded the newest
values, and the header would report seeds that the block was never hashed
with.

Combiner and beat buffer
~~~~~~~~~~~~~~~~~~~~~~~~

In each row, two lanes on the same bucket become one lane-0 update of two
packets and the summed length. Rows are combined independently. Beats with
neither a descriptor nor a marker are dropped here.

The hash pipeline never stalls. ``desc_ready`` is a registered function of
the beat buffer's free space, so no ready path crosses the die, and the
buffer must hold every beat that can still arrive after ``desc_ready``
falls: the beat taken at the edge where ``desc_ready`` is computed and the
beats in E0 to E2. A beat admitted by ``desc_ready`` set at edge ``t`` is
taken at ``t+1`` and written into the buffer at ``t+4``, and up to four other
writes (from E2, E1, E0 and the beat taken at ``t``) can land before it. At
full rate one entry also holds the beat being dispatched, so the depth is the
three stages ahead plus three, 6 entries, and ``desc_ready`` is set only when
the entries in use, the beats in E0 to E2 and the beat just taken leave one
free. A depth of 5 was measured to lose a sixth of the spread rate.

Dispatch, credits and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch keeps a credit counter for each of the 24 bank queues. A beat
leaves only when every bank that it writes, in all three rows, has a credit
for each entry, so the rows stay in step. A beat also waits while 16 beats
are in flight between the dispatch and the merger's pop. The window bounds
the merger's record FIFO and every buffer behind the banks.

The credit round trip sets the queue depth. A beat dispatched at edge ``d``
is in the mid-band register at ``d+1`` and in the queue at ``d+2``. It can
issue at ``d+3``, where the bank registers its credit pulse. The mid-band
register passes the pulse at ``d+4``, and the dispatch counts it in its
decision at ``d+5``. The round trip is therefore 5 cycles. A colliding beat
takes two credits of one bank at once, so the queue must hold at least one
more entry than the round trip. With 5 entries, pops would come 4 in 5 cycles
in the collide case, or 0.8 descriptor a cycle, and 6 entries sustain one
update a cycle. ``QUEUE_DEPTH`` is 7: the extra entry absorbs the bursts that
a hot bank of the draining row sees while the drain holds one of its issue
slots in four (see Block close and drain).

Bank update pipeline
~~~~~~~~~~~~~~~~~~~~

Each of the 24 banks owns one ``fakeregfile_128x64`` behind
``fsb_counter_ram``. Address bit 6 is the copy and bits 5:0 the slot. A word
holds the packet count in bits 63:40 and the byte count in bits 39:0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Action
   * - ``t``
     - R1
     - Issue from the queue head, or a maintenance request from the drain
       engine, which has priority
   * - ``t+1``
     - R2
     - SRAM read sampled (the operation's read edge ``r``)
   * - ``t+2``
     - R3
     - New word from the saturating add, written into the completion queue
   * - ``t+3``
     - R4
     - R3 written into the SRAM, and kept in R4

Forwarding is defined by clock edges. An operation whose read is sampled at
edge ``r`` must see every earlier operation of the bank whose write takes
effect at or after ``r``. The operation issued one cycle before writes at
``r+1`` and sits in R3 during the add. The one issued two cycles before
writes at ``r`` itself, which a same-edge read misses, and sits in R4. Older
operations are in the SRAM. The add stage therefore takes R3 if its address
matches, else R4, else the read data. The loop from the adder's output back
to its own input is one cycle, a select and a 40-bit saturating add, so
updates of one bucket issue on consecutive cycles, and so do the patterns
x, y, x, y and x, y, z, x. A forwarding window taken from the add stage
alone loses an update whenever one bucket comes back two issues later
(x, y, x). In x, y, z, x the second x reads one edge after the first x's
write, so this pipeline serves it from the SRAM, which the model check of
the bank pipeline confirms.

The drain engine's requests enter the same pipeline. A drain read returns
the old word and writes zero. An initialization request writes zero without
a read. Both carry zero into R3 and R4 for forwarding, and both go to the
closed or idle copy, which no update addresses.

Completion queue and merger
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A finished update waits in the bank's completion queue until the merger takes
it. The bank sends a result pulse when it writes the queue. The merger, in
the east column, keeps the beats' records in dispatch order and counts the
waiting results of every bank. It pops the head beat when, in all three
rows, each bank that the beat used has its results waiting. The banks then
put the popped entries on the row's two lane buses, and the three rows'
results reach the join together. A bank issues an update only when its
completion queue has room for every update in flight. A slot is held from
issue at ``t`` until the pop frees it at ``t+5``, and a bank that got both
lanes of a beat holds its first result one cycle longer, so
``COMPLETION_DEPTH`` is 7.

Estimate join and heavy-hitter tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The join forms each lane's estimate, the smallest packet count and the
smallest byte count over the three rows, after the beat's own updates. The
tracker applies the rule of *Jhelum-FSB interface*, section Heavy-hitter
table, one beat a cycle. Both
lanes are decided against the table as it stood before the beat. Deciding
lane 1 after lane 0's write inside one cycle would take about 1.2 ns at SS,
while this rule keeps the loop one decision deep. The tracker keeps the
pairwise order of its entries as state, so each beat needs only the
comparisons of its two estimates against the eight entries and against each
other. The tracker compares against its own set's threshold, since estimates
of the closing block still arrive after the flip.

Block close and drain
---------------------

The marker is accepted like any beat and travels as a token behind its own
beat. At the head of the beat buffer it waits until the previous stream has
ended. When it leaves the dispatch, its beat's updates go to the closing
copy, a token is written into all 24 bank queues, and the active copy, the
active heavy-hitter set and the configuration record flip for every later
beat. The drain engine starts once every bank has retired its token, which a
bank does when the token reaches its write stage, so every update of the
closing block is then in the SRAM.

The marker leaves the dispatch at most 45 cycles after the later of the
previous stream's end and its own acceptance. The end reaches the dispatch in
4 cycles. Up to 21 beats can still be ahead of the marker, 5 in the front and
16 in the window before the merger's pop. No bank gives a beat more than two
issue cycles, so they clear at two cycles a beat, and with the issue and
credit latencies that makes 2 x 21 + 3 = 45 cycles.

The drain streams the header, then the three rows. Beat ``k`` of a row reads
one bucket from each of four banks (banks 0 to 3 or 4 to 7 by the parity of
``k``). Row requests go out every other cycle, so the drain takes one issue
slot in four of each bank of the row that it drains, and updates keep the
other three. At one slot in two, a bank that holds a heavy flow (about 0.4
updates a cycle in the sustained workload) ran near saturation during a
drain, and the link lost about 0.3% of its beats. An output buffer of four
entries covers the read latency at that rate, because ``sk_tready`` arrives
late from across the chip. The four heavy-hitter beats
follow once the tracker has applied every beat of the closed set. After the
last beat is accepted, the set's valid bits are cleared.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles (writer always ready)
   * - Marker accepted to dispatch (E0, E1, E2, buffer)
     - about 5
   * - Token through the mid-band, queue (at most 5 entries ahead) and
       pipeline, retire pulse to the east column
     - at most 15
   * - Header, 384 row beats every other cycle, 4 heavy-hitter beats
     - about 775
   * - Read latency and output registers
     - about 10
   * - Total
     - about 800, against the limit of 2,000

The limit holds while markers are at least 2,000 cycles apart. Storage
blocks can close every 2 us (2,100 cycles), so a drain ends long before the
next marker reaches the buffer head in normal operation.

Initialization
~~~~~~~~~~~~~~

The SRAM contents are unknown at reset release. The drain engine first sends
an initialization request for each of the 128 addresses to all 24 banks, one
address a cycle, and ``desc_ready`` rises once the last one has passed the
pipelines. The configuration record of copy 0 is loaded in the same pass.

Configuration and status crossing
---------------------------------

The APB registers live on ``apb_clk``. A refresh loop carries them across:
the APB side holds the configuration in a hold register and toggles a
request, the core side sees the synchronized toggle, loads ``P`` from the
stable hold register, captures its status into its own hold register and
toggles an acknowledge, and the APB side then captures the status and starts
again. A loop takes about three cycles of each clock, 40 ns in all, so a
write reaches the core within 200 ns. The loop is built from toggles whose
halves are reset in their own domains, so either reset alone leaves it
running after release.

Floorplan
---------

The core is a 1.6:1 rectangle at 62% starting utilization, counting cells
and macros over the core. With about 15,000 um2 of cells after scan and
6,740 um2 of macros, that is a core near 237 x 148 um. The outline was fixed
at RTL freeze from the synthesized area (see RTL freeze). It stays fixed
when a later netlist of the same RTL is smaller: release 1.1's netlist, with
the ``xp33`` cells, starts at 59.2% in it, and the floorplan check then
holds the starting utilization to at most 62%.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - West column, about 35 um
     - Ingress, hashing, combiner, beat buffer, dispatch
   * - Three bands, about 49 um each (row 0 north, row 2 south)
     - Each band's eight macros in one line, in pairs whose pin edges face a
       shared logic channel (left macro ``MY``, right ``R0``), with the bank
       pipelines in the channels and the row bus along the band
   * - East column, about 45 um, above the keep-out
     - Merger, join, tracker, drain engine, output buffer and stream
       registers
   * - North, centre
     - APB registers and synchronizers
   * - South-east corner
     - 30 x 30 um keep-out for the process monitor, with no cells and no
       routing on M1 to M4

Descriptors enter on the west edge, the stream leaves on the east edge, and
APB, scan, clocks and resets sit on the north edge. Signals route on M1 to
M7, and M8 and M9 carry only power. The grid has M1 rails with M2 rails over them, M5 and M6 straps
that also reach each macro's M4 supply pins, and M7 to M9 straps. At roughly
0.17 W in 0.035 mm2 it is sized for 3% static drop per rail with 5 mW per
macro.

Clocking and scan
-----------------

One tree is built from ``clk`` at the north centre. Clock gates
(``fsb_clock_gate`` around the ASAP7 ``ICG`` cell, test enable on
``scan_en``) sit on each bank's payload, each heavy-hitter set, the drain
buffer and the hash stages.

The SRAM inputs need 50 ps of hold at every corner. Buffering some 1,900
active inputs for that would cost up to five buffers each, so the SRAM clock
pins are clocked about 50 ps ahead of the bank registers by design. Their
input paths are short and their read path gains the same time, which keeps
the hold buffers near one an input. The macro halos leave room for those.

Scan flops replace the plain flops after the floorplan, and 16 chains are
stitched by location after global placement: chains 0 to 14 in the core
domain and chain 15 in the APB domain, so no chain mixes clocks. The reset
synchronizers stay out of the chains.

Once the tree is built, the chains are stitched again in the order of a
walk down each clock's tree, cut into the same 16 chains of equal length.
Most scan hops then join two flops on one leaf net, where the common clock
path takes the derate off both ends. A hop between branches goes from the
later subtree to the earlier one. With chains by location every hop crossed
clock nets, and at FF a hop has only the flop's clock-to-output (about 37
ps) against the 8 ps hold uncertainty, the 7 ps hold time and the derate of
both unshared clock paths. That cost some 7,500 hold cells in run r07.

Hold is repaired with the kit's RVT delay cells (``HB1xp67`` to
``HB4xp67``), which the flow otherwise bars. A port input needs about 45 ps
at SS, because its minimum delay of 0 counts from the mean clock arrival
while the capture flop's clock is derated late, and one delay cell gives
that where it took three ``BUFx2``.

Layout repair and recovery
--------------------------

Every port that switches has a buffer of its own beside its pin, kept from
later repairs and held where it was legalized, so that the output slew
limit holds at the pin. An output whose net also feeds logic, as at the
last flop of a scan chain, gets its buffer at the port too, driving the
port alone, and the buffer's input is one more load on the flop's net.
Buffered after the driver for the whole net, the flop's logic loads would
hang behind the buffer at the north edge; in release 1.0 that cost 650 ps
on 433 endpoints right after the tree, and setup repair resized 33,000
cells to win it back.

Global placement times the design but keeps its repairs virtual, and design
repair buffers the nets once the placement has converged. Two nets are
built by the flow itself, because repair gives them far more cells than
they need:

- Each SRAM's 64 write-mask pins are tied high. Repair would give every pin
  a tie cell of its own (1,523 cells). The pins stand 144 nm apart in one
  column, so one tie cell beside each group of eight pins keeps every tie
  wire a few microns long, and those nets are kept from repair.
- ``scan_en`` has about 33,900 loads, and repair made it a chain of small
  buffers 26 levels deep (1,346 cells). The loads are cut by place into
  groups of at most 64, each fed by a ``BUFx4`` (about 65 fF of scan enable
  pins and 15 fF of wire), and the buffers again by eight, four and four up
  to one root buffer amid the top level: 620 cells. Shift mode gives the
  tree 10 ns, and functional mode holds ``scan_en`` at 0.

Setup is repaired to +5 ps on global routes. The layout's timer agrees with
sign-off's within about 1 ps on the same parasitics, but the layout's
extraction reads 9% more capacitance than sign-off's, which costs the worst
paths 5 to 13 ps, and global routes read up to 17 ps less again (run r11).
The routed block therefore has slack to give back. The change stage sizes
cells down, in their own Vt, while setup keeps 15 ps on the layout's
extraction (if the new routes leave less than 8 ps, setup is repaired back
to 8 ps), and then returns LVT cells to RVT while it keeps 8 ps. The two
flavours share their LEF but for the implant layer, so a Vt swap needs no
new routing. A trial recovered to 5 ps signed off at +10.8 ps, and 8 ps
leaves room for the least gap seen between the two extractions (3 ps).

The ``xp33`` cells are allowed in synthesis and repair, because their pins
offer as many on-track vias as the ``x1`` cells' and repair keeps their
slew in limit. The other weak and odd drives stay barred, with the reasons
beside the list in ``flow/settings.tcl``. The kit's RVT delay cells are
freed for hold repair alone.

Threshold voltage
-----------------

No SLVT cell may appear. ``tech/make_platform.py`` builds the technology
set-up from the installed kit at build time and removes every SLVT Liberty,
LEF, GDS and cell-list entry, and nothing else. At least 30% of the logic
instances must be RVT: flops, hold buffers and non-critical logic default to
RVT, and LVT goes where slack needs it. After routing, LVT cells whose paths
have slack to spare go back to RVT (see Layout repair and recovery). Tap,
fill and decap cells are counted apart.

RTL freeze
----------

The RTL is frozen at commit ``bc4f678``. The last change that a run called
for was the drain's pace and the queue depth (commit ``99df1de``, from the
workload's throughput).
The first whole sign-off run on it asked for no further RTL change. Its
synthesis gives 103,662 cells and 23,880 um2 (17,138 um2 of cells and
6,742 um2 of macros), and 19,708 um2 of cells after the scan swap. At 62%
starting utilization and 1.6:1 that fixes the outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Origin (um)
   * - Die
     - 268.272
     - 167.670
     - 0, 0
   * - Core
     - 261.144
     - 163.350
     - 3.564, 2.160

The outline is pinned in the layout settings. A later RTL change needs a
reason from a report, a review or a failing test.

Sizing parameter
----------------

``BANKS_PER_ROW`` is 8 and may be 4 to 8. At 4, each bank would pair two
macros, so the macro count and the sketch capacity stay the same. The
choice follows the first synthesis, whose cell count by unit is recorded in
the run records.

ECO 1: hold counter (release 1.2)
---------------------------------

Release 1.2 adds one status register, ``HOLD_CYCLES`` at ``0x00C``, so that
the storage software can see when the block held the parser back (the
register and its rules are in the interface, section Registers). It is made
as an engineering change on release 1.1's signed-off database. Release
1.1's RTL, constraints and scripts stay as they are, so ``make`` still
rebuilds that database. The RTL, model and test changes are the patches in
``eco/``, which ``make`` applies to a copy under ``build/eco1/src``, and the
change itself is a chain of layout stages on the rebuilt database.

Logic
~~~~~

A new module, ``fsb_hold_counter`` (instance ``u_hold_counter``), sits at
the top level beside the front. Its ``armed`` flop sets in the first cycle
in which the front's ready register is high after the core reset, and stays
set. Its ``held`` flop registers ``armed & desc_valid & ~ready`` once a
cycle, and the 32-bit ``count`` increments in the cycle after each hold.
The front's ready register drives ``desc_ready`` through the AND with the
core reset, so outside reset the two are the same. Registering the hold
first keeps the 32-bit increment off the ``desc_valid`` input path, whose
budget is 380 ps of the 952 ps cycle. The count then lags by one cycle,
which the 200 ns refresh lag hides.

The refresh loop's status hold register (``u_cdc.status_hold``, core side)
and its APB copy (``u_cdc.status_apb``) grow from 34 to 66 bits, and the
count rides in bits 65:34. A new APB flop, ``u_cdc.refreshed``, is cleared
by the APB reset and set by each transfer, and gives ``STATUS`` bit 2. The
APB decode maps ``0x00C`` as read-only, so the read multiplexer behind
``prdata`` and the error flag ``pslverr`` change. Nothing else changes.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Count
     - Change
   * - ``u_hold_counter.armed``, ``held``
     - ``clk``
     - 2
     - new
   * - ``u_hold_counter.count``
     - ``clk``, gated
     - 32
     - new
   * - ``u_cdc.status_hold[65:34]``
     - ``clk``
     - 32
     - new, load enable as bits 33:0
   * - ``u_cdc.status_apb[65:34]``, ``u_cdc.refreshed``
     - ``pclk``
     - 33
     - new
   * - ``u_apb.prdata[31:0]``, ``u_apb.pslverr``
     - ``pclk``
     - 33
     - next state changed

Synthesis of the patched copy with the frozen script gives 107,730 cells,
217 more than release 1.1's netlist, and 100 new registers (the 99 flops and
the clock gate). Synthesis is not incremental, so the rest of the new
netlist differs from release 1.1's in gate and net names and often in
structure, although it is the same logic. The change therefore carries only
the cones of the 133 registers above into the database. Every other
register keeps the database's logic, and sign-off's equivalence check
proves the whole database against the new netlist.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

No start cell moves. The new cells go into free sites, after the fill cells
in their way are taken out: ``armed`` and ``held`` near the ``desc_valid``
input buffer in the west column, the count, its clock gate and the new
status hold bits near the refresh loop's core side, and the new APB copies
near the APB registers at the north centre. The placer is left to choose
among free sites near each cell's connections, with every start cell
locked. The keep-out stays empty.

Clock and scan
~~~~~~~~~~~~~~

Each new flop joins the nearest leaf net of its own clock's tree, never a
trunk. The count is the only new gated group: its 32 flops hang on a new
``fsb_clock_gate``, whose clock input joins the nearest core leaf. As every
``fsb_clock_gate`` does, it holds the ``ICG`` cell open while the core is in
reset (enable ``held | rst``, test enable ``scan_en``), so the count's
synchronous reset takes effect at the first edge in reset. The gate is
sized so that its output meets the clock slew limit. ``armed`` and ``held``
are clocked freely, and the new status bits follow the bits beside them
(load enable on the free clock, as in release 1.1).

The new flops become scan flops as in the base flow, and their scan enables
join the nearest buffers of the existing ``scan_en`` tree. The 66 new core
flops join the core chains that are nearest to them and the 33 new APB flops
join chain 15, the APB chain, so no chain mixes clocks. The plan allowed the
longest core chain to grow from 2,197 flops to at most 2,263, and chain 15
from 425 to 458, so the shift time grows by at most 3%.

Estimate
~~~~~~~~

The estimate below comes from the two netlists before any layout stage of
the change was run. The new cones hold 491 gates, and with the 99 flops and
the clock gate that makes 591 cells on 5,097 sites (a scan flop takes 25).
The old cones of ``prdata`` and ``pslverr`` hold 169 gates on 1,089 sites
that feed nothing else, so they die and are swept. Hold and repair buffers
on the new paths, mostly scan hops and the new status bits, are estimated at
60, and two ``scan_en`` buffers are added, because the new flops would
overload the groups of the existing ``scan_en`` tree (530 groups of up to 64
loads, with about 20 free loads in all).

Fill counts too, because sign-off counts every cell. Release 1.1's fill
averages 1.93 sites a cell, so the new cells displace about 2,850 fill cells
(5,400 sites with the repair buffers), and the gaps left by the dead gates
and at the edges of the new cells take about 860 new ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (twice the estimate)
   * - Cells added
     - 1,510 (591 logic, 62 repair and ``scan_en``, 860 fill)
     - at most 3,020
   * - Cells removed
     - 3,020 (169 logic, 2,850 fill)
     - at most 6,040
   * - Cells resized
     - 10 (on the ``sk_tvalid`` path, see Port timing below)
     - at most 20
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 1,500 (650 nets of new cells, about 550 nets whose pins change, and
       300 neighbours that the router moves)
     - at most 3,000

The 550 nets whose pins change are the register outputs that the new read
multiplexer reads (about 210), the inputs of the dead gates, the scan hops
that the new flops join or cut (about 100), the clock leaves and the
``scan_en`` groups that take the new sinks.

This is an all-layer change. Release 1.1 has no spare cells, so the new
cells take sites in the base layers and their diffusion, poly and first
metal change. A later metal-only change would need spare cells in the
database before it is frozen: a spread of spare gates, flops and clock gates
placed after global placement with their inputs tied and set
``dont_touch``, and a routing margin around them, so that the change is
made by rewiring them on the metal and via layers alone.

As built
~~~~~~~~

The change's stages (``flow/eco1_*.tcl``) follow the plan with these
differences, measured on the change's final database.

- The hold counter is placed as one group beside the ingress, because
  placed one cell at a time the count flops spread along the north centre
  and crowded the paths there (setup -42.9 ps on the layout's extraction in
  one trial).
- New sinks join the nearest leaves with at most 8 new sinks a leaf. With
  no such limit the 32 new status hold flops joined one leaf, whose clock
  slew rose to 51.6 ps at TT.
- Behind the count's gate (``ICGx3``) the 32 count flops read 111 ps of
  clock slew at SS, so a ``BUFx8`` follows the gate. The slew at the count
  flops is then 44 ps.
- No ``scan_en`` buffer was added. The new scan enables joined the nearest
  buffers of the existing tree, up to 18 more loads on one buffer, and the
  sign-off command's electrical check passes them. The plan's two buffers
  were not needed.
- Chains 0, 1, 7 and 14 grew to 2,217, 2,211, 2,210 and 2,215 flops, and
  chain 15 to 458. The longest chain is 0.9% longer than in release 1.1.
- The repair stage rebuilt three cones of logic in the count's increment
  and replaced three of the netlist stage's 591 gates, so 588 of them
  remain, beside one clock buffer and 141 repair cells.
- Sign-off counts logic cells only in its change figures, not fill, so the
  fill in the estimate does not appear in them. The figures against the
  estimate are in run record r20.

Port timing
~~~~~~~~~~~

In release 1.1 the ``sk_tvalid`` output met its budget only with the
common-path credit that the project's constraints give through the mean
arrival's reference register. The hand-off SDC has no such credit, and under
it the port had -7.2 ps of setup at SS. The change mends that at its cause:
a stage of the change times every port at SS, TT and FF in the hand-off
form, without credit, and speeds up the failing port paths in place (a
faster threshold voltage first, then a larger cell where the row has room),
so that every port meets its budget under the hand-off SDC at each corner.

The path runs from the core reset synchronizer through three cells to the
port buffer. Release 1.1's size and Vt recovery had taken those three cells
from LVT to RVT and down a size, because the project's constraints, with
the credit, showed about 12 ps to spare. The launch register is not late
(its clock arrives 351.0 ps after the edge at SS, against 353.6 ps at the
reference register); the hand-off SDC simply counts the budget from the
reference register's early arrival while the launch clock is timed late.
On the change's database the stage swapped one of the three cells (a
``BUFx3`` with 26 fF of load) back to LVT, which took ``sk_tvalid`` from
-6.2 ps to +10.4 ps at SS on the layout's extraction, with no cell moved
and no net rerouted.

Sign-off
~~~~~~~~

The change has its own sign-off configuration with release 1.1's locked
limits, a ``[frozen]`` table whose start is the rebuilt release 1.1
database, and the goals above. It keeps release 1.1's margins: setup at SS
in the functional mode at least +10 ps and hold at FF at least +5 ps.

ECO 2: spare cells (release 1.3 base)
-------------------------------------

The chip team sends the block's base layers to mask ahead of its metal
layers, so from then on a change can only rewire cells that are already
there. Release 1.2 has none to spare. ECO 2 places spare cells into release
1.2's database as an all-layer change that leaves the function exactly as
it is, and its base layers are the ones that go to mask. It starts from
release 1.2's final database, rebuilt by ``make`` from the frozen files and
checked byte for byte against run r21's DEF.

What the spares must serve
~~~~~~~~~~~~~~~~~~~~~~~~~~

The number and kinds of spares follow from the changes that we expect to
make in metal, not from a share of the cell count. The first two are ECO 3's
(see the next section), and they need these cells near these places.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Where
   * - Writer stall flag
     - 1 flop on ``clk``, ``OA21``, ``NOR2``, one or two delay cells, and a
       ``BUFx4`` for the long wire to the crossing
     - Beside the ``sk_tready`` input buffer, at the drain's output
   * - Its status bit in the crossing
     - 1 flop on ``clk`` and ``OAI22`` (core side), 1 flop on ``pclk`` and
       ``OAI22`` (APB side)
     - Beside the status hold and APB status registers
   * - ``STATUS`` bits 3 and 4
     - 2 ``NOR2``, 2 ``OR2``
     - Beside the ``prdata`` registers
   * - ``THRESHOLD_LOW`` and the core's reset copy resetting to 4,096
     - 3 ``OR2``
     - Beside the APB registers and the core's configuration registers

As a yardstick for the change after that, we take a register bit with its
crossing (a flop on each clock and a mux for each load enable), a decoded
read (a few ``NAND2``, ``NOR2`` and an ``AO22``), and a few gates of a
compare (an ``XOR2`` and an ``AO21``). A group of spares therefore holds one
gate set and a few flops, and such groups go where changes land.

.. list-table::
   :header-rows: 1

   * - Group
     - Anchor
     - Flops
     - Other cells
   * - ``apb``
     - APB registers (``u_apb``), north centre
     - 3 on ``pclk``, 1 on ``clk``
     - gate set
   * - ``crossing``
     - Status hold and APB status registers (``u_cdc``)
     - 2 on ``clk``, 2 on ``pclk``
     - gate set
   * - ``drain``
     - ``sk_tready`` input buffer, east edge
     - 2 on ``clk``
     - gate set, and the flag's delay chain on the tap
   * - ``config``
     - The core's configuration registers (``u_front.u_config``)
     - 2 on ``clk``
     - gate set
   * - ``ingress``
     - Descriptor ingress, west column
     - 2 on ``clk``
     - gate set
   * - grid (12 groups)
     - A sparse grid over the rest of the free core
     - 1 on ``clk`` each
     - ``NAND2``, ``NOR2``, ``AO21``, ``INV``, ``BUF``, ``TIELO``, ``TIEHI``

The gate set is two each of ``NAND2``, ``NOR2``, ``AND2`` and ``OR2``, one
each of ``AO21``, ``OA21``, ``AOI22``, ``OAI22``, ``AO22`` and ``XOR2``, two
``INVx1`` and an ``INVx2``, a ``BUFx2`` and a ``BUFx4``, the delay cells
``HB1xp67`` and ``HB2xp67``, a ``TIEHI``, a ``TIELO`` and one clock gate
(``ICGx1``). The library has no mux cell, so a 2:1 mux is an ``AO22`` with an
inverter on the select, or an ``AOI22`` or ``OAI22`` where both polarities of
the select already exist, as they do beside every register with a load
enable here. The flops are the design's scan flop, ``SDFHx1``. Every spare
is RVT.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied to its group's ``TIELO``, so the gates hold a
fixed state and draw only leakage. The ``TIEHI`` cells are spares
themselves, for a change that needs a constant 1. Spare outputs are left
open.

The spare flops are on the clock trees. Each one's clock pin joins the
nearest ungated leaf net of its own clock, at most two spares a leaf, with
``D``, ``SI`` and ``SE`` tied low. A leaf behind a clock gate would clock a
spare only when that gate's registers load, so the stall flag on such a leaf
could miss a held beat.
A flop that a later change uses then needs no clock edit, which in metal
alone would mean rerouting a leaf and its skew unseen by the tree's own
balancing. The cost is clock power (below). The spare clock gate is off the
tree, with its clock and enables tied low, because a gate that drives
nothing would only load a leaf.

A spare flop serves no function until a change uses it, so it stays out of
the scan chains. Hooking every spare into a chain in ECO 2 would change the
scan inputs of its neighbours, which the sign-off's ``logic`` keep reads as
changed logic on start cells. A spare that a change uses joins the nearest
chain of its clock in that change by a metal edit (two hops rewired and its
scan enable joined to the nearest ``scan_en`` buffer), so full scan holds
for every functional flop. The project's floorplan and scan check accepts a
flop out of the chains only if it carries the spare prefix and a tie on
``D``, ``SI`` and ``SE``.

Spares carry the prefix ``spare_``, a database property, and
``dont_touch``, as do their tie nets, so repair commands leave them alone
and the ECO scripts skip them when they sweep dead logic.

Placement
~~~~~~~~~

No start cell moves, is resized or is removed. Each group is placed in free
sites near its anchor after the fill cells in its way are taken out, with
every start cell locked, and the core is filled again at the end. Fill is
not counted in the sign-off's ECO figures. No spare goes into the
south-east keep-out, into a macro's halo, or into the channel in front of a
macro's pin edge, where the macro pins' hold buffers and routes need the
room.

The stall flag's tap
~~~~~~~~~~~~~~~~~~~~

The flag reads ``sk_tready``, which sits in the block's tightest cone. The
worst setup path of release 1.2 starts at ``sk_tready`` (+16.2 ps at SS in
run r21, against the +10 ps margin, and +12.2 ps under the hand-off SDC). The
port's buffer drives one net, ``port_sk_tready66676``, with three loads in
the drain: the ``OR2x6`` of ``advance``, an ``AND4x2`` and an inverter. The
flag taps that net. A metal-only change can neither resize nor add a cell,
so the tap's load must already be there when ECO 2 is signed off: ECO 2
hangs the first delay cell of the drain group on the tap, with its output
open, and the rest of the flag's cells beside it. Its input adds about
0.6 fF to the net.

The new path from the port to the flag's flop needs hold delay, because
the port's minimum input delay is 0 against the mean clock arrival.
Release 1.1 needed 25 to 45 ps of added delay on such port paths at SS.
The flag's cone (the tap, the ``OA21`` and the ``NOR2``) gives part of it,
and ECO 3 chains the drain group's delay cells behind the tap as needed.

Power
~~~~~

Spare gates with tied inputs draw leakage only. A spare flop on ``clk``
costs about 1.1 uW at TT (0.8 fJ of internal clock energy per cycle from
the Liberty view, and its 0.48 fF clock pin at 1.05 GHz), and one on
``pclk`` a tenth of that. Against release 1.1's bars of 33.9 mW of logic
power (33.82 mW in release 1.2, run r21) and 3.139 mW of leakage (3.128 mW),
the 21 spare flops on ``clk`` add about 0.024 mW (33.84 mW), and all spares about
0.003 mW of leakage. Both are estimates on the typical-only SRAM view, as
the bars' own figures are.

Estimate
~~~~~~~~

Sign-off counts logic cells only in its ECO figures, so the estimate leaves
fill apart. The plan's first estimate, made from the groups above before
any layout stage of the change, was revised before the change's first
sign-off run, when its stages had shown two things that the plan had not
counted. The spares are tied as the release ties its own cells, at most 8
pins a tie cell, which gives 61 tie cells and 61 tie nets where the plan
had one a group. And a trial route of the touched nets rerouted 136 nets,
the rest being neighbours whose wire lay where a spare now stands. The
goals are twice the revised estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Revised
     - Goal
   * - Cells added
     - 232 (five groups of 24 cells, 14 flops and the 2 delay cells on
       the tap; 12 grid groups of 8)
     - 266 (the groups with the release's tie rule)
     - at most 532
   * - Cells removed, resized, moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 55 (17 tie nets, up to 26 clock leaves that gain a spare flop, the
       tap, and about 11 neighbours that the router moves)
     - 150 (75 touched nets and their neighbours)
     - at most 300

As built
~~~~~~~~

The change's stages (``flow/eco2_*.tcl``) follow the plan with these
differences, measured on the change's final database.

- Each group holds one more cell than the plan, an ``OAI22``, which the
  mapping of ECO 3 needs twice. The plan's table had it, and the first
  gate set of the stages had not.
- 276 spares are placed: the five groups hold 32 to 35 cells within 8.5 um
  of their anchors, and the twelve grid groups 9 cells each (two tie cells
  apiece). Sign-off's count leaves out the 17 ``TIEHI`` cells, whose only
  pin is open. No spare stands in the keep-out, in a macro's halo or within
  5.4 um of a macro's pin edge, where 90% of the cells on SRAM pins of
  release 1.2 stand.
- The 26 spare flops hang on 23 ungated leaves, at most two a leaf, and a
  leaf takes one only while its registers keep 10 ps of setup and 8 ps of
  hold margin on the layout's estimate. Their clock power is 1.01 uW a flop
  on ``clk`` at TT from the Liberty view, 23 uW in all, leaf wire apart.
- The touched nets are routed with every other wire held (see the next
  section). In the first round the router found 65 held nets in the way of
  spare pins, whose wire crossed the sites that the spares took, and they
  were routed with the change in the second round: 151 nets in all, no
  router marker.
- The tap's load costs the ``sk_tready`` cone 3.9 ps on the layout's
  extraction (``u_drain.out_data[102]`` from +10.7 to +6.8 ps): 3.8 ps of
  it from the delay cell's pin and the rerouted tap net, the rest from the
  clock leaves that took spare flops.
- The finish stage fills the core again. The DEF that the routing stage
  writes carries no global connection rules, so the finish stage sets the
  grid's own rules again before it joins the new fill cells to the supplies.

Routing with held wires
~~~~~~~~~~~~~~~~~~~~~~~

In a metal-only change every rerouted net is a mask change, and ECO 1's
incremental routing rerouted 1,936 nets for an estimate of 1,500, because
the detailed router rips up and reroutes neighbours. ECO 2 and ECO 3
therefore route only the nets that they change, with the make function
``eco_route_held`` (``eco/eco_route.mk``, stage ``flow/eco_route_held.tcl``).
It takes the patched DEF and a file of net names, and writes a DEF in which
every other net's entry is byte for byte the input's.

The patched DEF is loaded in a scratch session, and every net that is not
listed becomes a special net whose wire shapes (segments, patches and vias)
are copied as special wires. The router takes special wires as fixed, so it
routes the listed nets around them and cannot move them. Routing uses the
flow's settings (M2 to M7, with pin access on M1) and is given nothing
above M7. Only the listed nets' wiring is taken from the scratch DEF and
spliced into a copy of the patched DEF, and a second session checks the
whole result before it is put in place.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - Opens in the patched DEF
     - an open net that is not listed
   * - Router markers after routing, and in the whole spliced block
     - one marker on a net
   * - Listed nets
     - no wire on a net of two pins or more, or wire above M7
   * - Cell count in the scratch session
     - any change
   * - Other nets, and all text outside NETS and VIAS
     - one byte
   * - Opens in the spliced DEF, pins joined by touching shapes
     - one open net or loose piece of wire

A listed net loses its whole old wire, so a net that gains one load is
rerouted in full, and a net left with one pin loses its wire. Held wires
never move. Where the router's markers name a held net, or a marker between
listed nets alone has held wire within 0.5 um, the stage writes those nets
out, and the change's make rule routes them with its own in the next round,
up to four rounds. The router sees held clock trunks as plain fixed shapes,
so their rule's wider spacing is not kept from new wires. The stage neither
extracts nor times, so each change times its routed block in a stage of its
own on the layout's extraction.

ECO 3: writer stall flag and threshold reset (release 1.3)
----------------------------------------------------------

Release 1.3 adds the writer stall flag as ``STATUS`` bit 3, marks the
release with ``STATUS`` bit 4, and resets ``THRESHOLD_LOW`` and the core's
own reset copy of the configuration to 4,096 bytes (the rules are in the
interface, sections Registers, Configuration, Writer stall flag and
Releases). The change is made in metal alone on ECO 2's final database by
rewiring its spares. No cell is added, removed, moved or resized, and no
fill changes. The RTL, model and test changes are the patches
``eco/eco3_*.patch``, applied after release 1.2's to the copy under
``build/eco3/src``.

Logic
~~~~~

The flag is a new register in the drain, ``u_drain.writer_stalled``. It is
cleared by the core reset and set in any cycle where the output register
holds a beat (``out_valid``) and ``sk_tready`` is low. Outside the core
reset ``sk_tvalid`` equals ``out_valid``. The status hold and APB status
registers of the crossing grow from 66 to 67 bits, and the flag rides in
bit 66 with the same load enables as the other bits. ``STATUS`` reads the
APB copy in bit 3 and ``u_cdc.refreshed`` in bit 4, as it already does in
bit 2.

The reset value of the threshold lives in ``RESET_CFG``, which gives both
the APB register's reset and the core's reset copy (the pending and hash
configuration registers in ``u_front.u_config``). Only bit 12 of the
threshold changes, in three registers.

Synthesis of the copy with both sets of patches gives 107,949 cells and
four changed registers: ``u_drain.writer_stalled``,
``u_cdc.status_hold[66]`` and ``u_cdc.status_apb[66]`` are new, and
``u_apb.threshold_low[12]`` now resets to 1 (as do
``u_front.u_config.pending_cfg[148]`` and ``hash_cfg[148]``).

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

Each new function is built from spare cells of the nearest group, using
nets that the database already has. The scan flops have only an inverted
output (``QN``), which the mapping uses directly.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Connection in the database
   * - ``THRESHOLD_LOW`` bit 12 resets to 1
     - ``OR2`` (``apb`` or ``crossing`` group)
     - Cut the flop's ``D`` from its ``OAI22``, and join ``D`` to
       ``OR2(old D, APB reset)``. The APB reset is the synchronizer's
       ``QN`` (high in reset).
   * - ``pending_cfg[148]`` and ``hash_cfg[148]`` reset to 1
     - 2 ``OR2`` (``config`` group)
     - Each flop's ``D`` was ``NOR2(core reset, data)``. ``D`` becomes
       ``OR2(old D, core reset)``, on the core reset net that the two
       ``NOR2`` already read. Both flops' gated clocks run in reset.
   * - Stall flag
     - Flop on ``clk``, ``OA21``, ``NOR2``, delay cells (``drain`` group)
     - ``D = NOR2(OA21(out_valid's QN, delayed tap, own QN), core reset)``,
       that is ``D = !rst & (flag | out_valid & !sk_tready)``.
   * - Status hold bit 66
     - Flop on ``clk``, ``OAI22`` (``crossing`` group), and the ``drain``
       group's ``BUFx4``
     - A copy of bit 65's ``D`` gate (an ``OAI22`` on the two select nets
       that every status hold bit reads), with bit 66's own ``QN`` in place
       of bit 65's and the flag in place of the hold count. The flag's
       ``QN`` reaches it through the ``BUFx4``, over about 180 um from the
       east edge.
   * - APB status bit 66
     - Flop on ``pclk``, ``OAI22`` (``apb`` group)
     - A copy of bit 65's ``D`` gate in the same way, which also holds the
       bit at 0 in the APB reset.
   * - ``STATUS`` bits 3 and 4
     - 2 ``NOR2``, 2 ``OR2`` (``apb`` group)
     - ``NOR2(not STATUS select, QN)`` gives the selected bit, on the select
       net that bit 2 already reads. An ``OR2`` adds it into the ``B1``
       input of the ``AO32`` in front of ``prdata[3]`` and ``prdata[4]``.

The three new flops join a chain of their clock: the two core flops a core
chain each, and the APB flop chain 15. For each we cut a hop between two
flops on the spare's own clock leaf (a flop's ``QN`` to the next flop's
``SI``), join the spare in between, and move its ``SE`` from the tie to the
``scan_en`` net of those flops. Both new hops then share one leaf, so their
hold is that of any hop on it, and no hold cell is needed. Three chains grow
by one flop.

Timing
~~~~~~

The flag's path starts at the port, whose budget leaves 477 ps of the
952 ps cycle less the uncertainty, and goes through at most two delay cells,
the ``OA21`` and the ``NOR2``, so setup has over 200 ps to spare at SS.
Hold needs 25 to 45 ps of added delay on a port path (release 1.1's port
inputs), which the delay cells of the drain group give, chained as needed.
The tap's load is already in ECO 2's sign-off, so the ``sk_tready`` cone
keeps its slack. The status bits add one gate each to paths of 952 ps and
10 ns that have hundreds of picoseconds to spare, and the threshold bits one
``OR2`` each. No repair is possible after the change, so the change's own
timing stage reports every new path's slack before the database is written.

Estimate
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - Cells added, removed, moved, resized
     - 0
     - 0
   * - Nets rerouted
     - 46 (the 17 outputs of the used spares, 12 nets that gain or lose a
       pin of a used spare, 3 scan hops, 3 ``scan_en`` nets, 4 reset nets
       and 7 tie nets)
     - at most 92


As built
~~~~~~~~

The change's stages (``flow/eco3_edit.tcl``, the held routing and
``flow/eco3_finish.tcl``) follow the plan with these differences, measured
on the change's database before its sign-off.

- The flag's path from the port met hold at FF only through three delay
  cells on the layout's estimate (-8.7 ps with none, 9.8 ps with one, 19.9
  ps with the chain's two, 41.5 ps with a third from the drain group's gate
  set), against the 5 ps margin and a guard of 15 ps for the drop to
  extracted parasitics. On the extraction it has 46.6 ps of hold at FF and
  102 ps of setup at SS.
- The flag's wire to the crossing read 213.9 ps of slew at SS behind the
  drain group's ``BUFx4`` alone. A ``BUFx2`` of the grid group nearest the
  middle (``grid_2_2``) now repeats it, and the two read 136.4 and 163.4
  ps, on a path with 240 ps of setup slack. The stage's own slew bar for
  the used spares is 200 ps, well inside the Liberty's 320 ps. It was set
  at 150 ps before this was seen, and moved to 200 ps once the repeater had
  taken the slew as far down as the spares allow.
- 19 spares are used and 58 nets are touched, 12 more than the estimate:
  the repeater and the third delay cell, and the tie nets that every used
  gate leaves. A tie net left with its tie cell alone loses its wire.
- The three used flops joined chain 14 (after ``u_drain.out_data[246]``),
  chain 5 (after ``u_cdc.status_hold[8]``) and chain 15 (after
  ``u_cdc.config_hold[174]``), each on a hop of its own leaf. The new scan
  hops have 34.9 to 37.3 ps of hold at FF.
- On the layout's extraction the tap's cone reads +7.7 ps of setup at SS,
  against +6.8 ps on ECO 2's database, and every endpoint that a used spare
  drives has at least 34.9 ps of hold at FF.
- Each new gate that reads a reset takes it from the nearest net of that
  reset's tree (high in reset) whose loads all keep 60 ps of setup slack at
  SS on the layout's placement estimate. The first build took the nearest
  net alone, and the flag's ``NOR2`` then read ``net67511``, which also
  resets the ``sk_tvalid`` gate: its one more pin and the net's full
  reroute raised that net's load from 26.0 to 32.1 fF and cost the output
  23 ps, and the hand-off views missed the port's budget by 1.0 ps at SS
  (run r26). That net has 48.3 ps at its loads on the estimate; the flag
  now reads ``net76925`` (465 ps), and the views meet every budget (run
  r27). The threshold bits' two reset nets keep their choice. Read back on
  the routed extraction of release 1.3 (``make eco3-reset-slack``, run
  r32), the three chosen nets keep 9,001.7, 226.2 and 363.7 ps at their
  worst loads, and ``net67511`` 36.5 ps.

ECO 4: fresh configuration rounds (release 1.4)
-----------------------------------------------

Each side of the configuration crossing resets only its own flops, so a
reset on one side can make the other take a round whose hold is stale. A
core reset clears the acknowledge, and the APB side may take that as an
acknowledge and load the hold before a write made during the core reset has
landed. An APB reset clears the request without a reload, which the core
takes as one more round. During the initialization pass the hash
configuration follows every strobe, so an APB reset that falls 60 to 80 ns
after ``rst_n`` rises could leave block 0 with a configuration that the
registers no longer held (the interface, section Configuration, gives the
rule). ECO 4 makes the core strobe only fresh rounds. The RTL, model and
test changes are the patches ``eco/eco4_*.patch``, applied after release
1.3's to the copy under ``build/eco4/src``, and the layout change is made in
metal alone on release 1.3's final database.

Logic
~~~~~

The APB side keeps a round tag beside the hold, ``u_cdc.hold_round``. It
loads with the hold and takes the request's value from before the toggle
that sends the hold, which is the acknowledge that the APB side saw, and
the APB reset clears it with the request. The core side answers every
round as before (the acknowledge and the status hold load on the new
round, not on the strobe), and strobes it only when the tag equals its own
acknowledge and a flag ``u_cdc.primed`` is set. The core
reset clears ``primed``, and the first round after the reset sets it
without a strobe, because its hold may have been loaded on the
acknowledge that the reset cleared. A request that an APB reset clears
fails the tag test, since the tag clears with it. This holds at power-up
too, where ``pclk`` may start only after the core has answered a round
that the APB side's unreset flops made. The status direction is left as
it is. A round that a core reset causes there delivers the status hold's
last value, even after a short reset has ended, and the core's new values
follow within 200 ns of the release, which the interface states.

After a core reset the first fresh round reaches the core about 90 ns after
``rst_n`` rises: 48 settle cycles, the APB side's two-flop synchronizer and
load, one ``pclk`` cycle to the toggle and the core's synchronizer. The pass
ends 128 cycles after the release (116 ns at the grade's 909 ps), so a
write made while ``rst_n`` is low still reaches block 0. If an APB reset
stops that round, the next one comes after the pass and block 0 keeps the
core's reset copy, which equals the registers' reset values.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The change needs a flop on each clock and seven gates, all from the
``crossing`` group where it has them and else from the nearest of the
``apb`` and ``config`` groups.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Connection in the database
   * - Round tag
     - Flop on ``pclk``, ``AOI22``, ``AND2``
     - ``D = AND2(AOI22(select, request QN, inverted select, own QN), APB
       reset low)`` on the two load select nets that ``config_hold[0]``'s
       ``OAI22`` reads, so the tag loads the request on the hold's own
       enable and clears in the APB reset. The ``OAI22`` spares beside the
       crossing serve ECO 3.
   * - Primed flag
     - Flop on ``clk``, ``NOR2``, ``OR2``
     - ``D = OR2(strobe's old D, NOR2(own QN, core reset))``, that is
       ``D = !rst & (new request | primed)``
   * - Fresh round
     - ``XOR2``, ``NOR2``, ``AND2``
     - ``cfg_strobe``'s ``D`` becomes ``AND2(old D, NOR2(primed QN,
       XOR2(tag QN, acknowledge QN)))``
   * - Scan
     - none
     - Each new flop joins a hop between two flops of its own leaf, as in
       ECO 3

Timing
~~~~~~

The tag's path to the strobe crosses from ``pclk`` to ``clk`` under the
crossing's bound of one core period, through three gates. The tag is loaded
one ``pclk`` cycle before the request toggles and read only once the
toggle has passed the core's synchronizer, so it is stable when read. The
primed flag and the strobe each gain one or two gates on paths of one core
cycle that start at the settle count and the synchronizer, with hundreds of
picoseconds to spare. The change's finish stage reports the slack of every
endpoint that a used spare drives on the layout's extraction.

Estimate
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - Cells added, removed, moved, resized
     - 0
     - 0
   * - Nets rerouted
     - 25 (8 outputs of the used spares, 6 nets that gain or lose a pin of
       a used spare, 2 scan hops, 2 ``scan_en`` nets, 1 reset net and about
       6 tie nets), 28 with the tag's clear
     - at most 50

As built
~~~~~~~~

The change's stages (``flow/eco4_edit.tcl``, the held routing and
``flow/eco4_finish.tcl``) follow the plan with these differences, measured
on the change's database before its sign-off (runs r39 and r40).

- The tag's mux is an ``AOI22`` of the ``apb`` group. A copy of the hold's
  ``OAI22`` had to come from the ``config`` group, 57.9 um away, and the
  two long nets read 261.6 and 259.5 ps of slew at SS against the finish
  stage's bar of 200 ps. The ``AOI22`` sits 8.2 um from the tag's flop,
  and every used spare now reads at most 97.7 ps.
- The tag's clear takes ``net72205`` of the APB reset's tree (low in
  reset), 12.9 um away, whose loads keep 9,228 ps of setup slack. The
  primed flag's reset takes ``net76887`` (372 ps), since the three nets
  nearer the crossing have 6.2 ps at their loads.
- 9 spares are used, 29 nets are touched and 29 rerouted, with no held
  net in the router's way. The two flops joined chain 15 (after
  ``u_cdc.status_apb[35]``) and chain 5 (after ``u_cdc.status_hold[13]``).
- On the layout's extraction every endpoint that a used spare drives has
  at least 33.9 ps of hold at FF and 204.7 ps of setup at SS.
- ECO 3's final database is its routed DEF read back, which has lost ECO
  2's spare property, so the edit reads ECO 2's spare list.

1.10 GHz grade (release 1.4)
----------------------------

Release 1.4 adds a faster part beside release 1.3 for the top bin of the
800 GbE card. The grade has release 1.3's function with ECO 4's mend (the
copy of ``rtl/`` with the patches of release 1.2, ECO 3 and ECO 4, as ``make
eco4-src`` makes it) and closes at 1.10 GHz, a core period of 909 ps, at
SS, 0.63 V, 100 C with 5% OCV. It is a new implementation, built by the
project's flow from synthesis to GDS in ``build/grade``, and it drops into
the same place on the chip as the 1.05 GHz part, whose databases stay as
release 1.3 made them with ECO 4's metal change on top. Both parts can be
taken from one abstract.

Budgets at 1.10 GHz
~~~~~~~~~~~~~~~~~~~

The chip's side of every port path keeps its time: the parser's and the
writer's outputs and the wires across the chip are no faster in the top
bin. The block's share of a path on ``clk`` is the period less the
external delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - External delay
     - Block's share at 952 ps
     - Block's share at 909 ps
   * - ``desc_*`` (``clk``)
     - 380 ps
     - 542 ps
     - 499 ps
   * - ``sk_*`` (``clk``)
     - 475 ps
     - 447 ps
     - 404 ps
   * - ``apb_*`` (``pclk``, 10 ns)
     - 4.5 ns
     - 5.47 ns
     - 5.47 ns (unchanged)
   * - ``scan_in[0:14]``, ``scan_out[0:14]`` in ``func``
     - 40% of the period
     - 541.2 ps
     - 515.4 ps (363.6 ps outside)
   * - every port in ``shift`` (10 ns)
     - as in ``func``, or 40% for scan
     - unchanged
     - unchanged

The raw resets reach only the clear pins of their two-flop synchronizers,
and one core period bounds that wire, so that assertion reaches both flops
within a cycle of either clock and the release skew stays far inside the
synchronizer's settling time. Across the configuration and status
crossing, a held word is stable for at least two cycles of the receiving
clock before it is loaded, and one core period bounds the skew between its
bits and the toggle that qualifies them. Both bounds follow the core
period, so they are 909 ps in the grade. The synchronizers lose the same
43 ps of resolution time, from about 850 ps to about 807 ps at SS. The
kit's Liberty gives no resolution time constant, so no MTBF figure is
computed for either part.

The grade's SDC files are in ``constraints/1100mhz``. Each constraint
comes from one file:

.. list-table::
   :header-rows: 1

   * - Constraint
     - Source
     - Value in the grade
   * - core period, uncertainty, clock groups, case analysis by mode
     - the grade's mode files
     - 909 ps, setup 30 ps, hold 8 ps
   * - reset and crossing bounds
     - the grade's own ``async`` file
     - 909 ps
   * - drivers, loads, output transition (80 ps), OCV derates
     - the 1.05 GHz part's ``boundary`` file
     - unchanged
   * - descriptor, stream and APB port delays
     - the 1.05 GHz part's ``budgets`` file, as literals
     - unchanged (380 ps, 475 ps, 4.5 ns)
   * - scan port delays
     - the same file, 40% of the mode's period
     - 363.6 ps on ``clk`` in ``func``

A port's external delay is thus written once for both parts. The shared
files are hashed into every stamp of the 1.05 GHz part's build, so a change
to them would show at once as a rebuilt release 1.3 with other digests.

Release 1.3 at 909 ps
~~~~~~~~~~~~~~~~~~~~~

The plan starts from release 1.3's final database timed with the grade's
constraints on sign-off's own extraction (run r34). Setup at SS misses by
29.8 ps, on 1,308 endpoints with 10.72 ns of TNS. Hold at FF (+9.0 ps)
and the ``shift`` mode pass unchanged. No failing endpoint is an SRAM pin
or an output port, and wires carry under 12% of the delay of each class's
worst path, so the misses come from logic depth and not from distance.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - TNS
     - Worst path
   * - ``sk_tready`` cone (drain read count, output data)
     - 107
     - -29.8 ps
     - -1.05 ns
     - 9 cells from the port, 404 ps of budget
   * - bank update loop
     - 868
     - -22.2 ps
     - -6.64 ns
     - 16 cells
   * - completion read-out (crossbar results)
     - 82
     - -24.4 ps
     - -0.58 ns
     - 13 cells
   * - hash stages
     - 60
     - -23.7 ps
     - -0.54 ns
     - 14 cells
   * - merger and its pop
     - 82
     - -23.2 ps
     - -0.73 ns
     - 12 to 14 cells
   * - tracker ``order`` registers
     - 59
     - -22.4 ps
     - -0.85 ns
     - 23 cells
   * - reset fan-out, bank queue, estimate join, front buffer, drain
     - 50
     - -19.9 ps
     - -0.33 ns
     - 10 to 13 cells

Where each class closes
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's netlist was mapped for 952 ps, and its repairs stopped once
each path had the flow's margins, so every class above misses by about
the 43 ps that the period lost, less the margin that it had. The first
measure is therefore the same for every class: synthesis of the grade's
copy at 909 ps, with the port budgets of the table above, followed by the
project's repairs (sizing and LVT where a path needs it) at the grade's
clock. The release 1.3 flow took its own netlist from -370 ps at the tree
to +27.4 ps on the routed extraction, and the same repairs have more to
work with on a netlist that synthesis mapped for the shorter period. We
expect this alone to close every class, with the tracker's ``order``
registers (23 cells, the deepest) and the bank update loop the last to
close.

The other means, in the order in which they would be taken if a class
still missed at placement or global routing:

- LVT and sizing beyond the repair's own choice, on the cells of the named
  class only (for the ``sk_tready`` cone, the first three gates of the
  drain's read count). Port buffers are kept from repair as in release
  1.3, so the pin's load on the writer does not change.
- Placement: the drain's output logic beside the ``sk_tready`` pin on the
  east edge, and the tracker with the merger in the east column, as the
  placement seeds already do. No macro move is planned, since no failing
  path touches an SRAM.
- Useful skew, only on registers shown to launch into no failing path.
  The tracker's ``order`` registers are read again by the next beat's
  decision, so skew on them would be taken back from their own launch
  paths, and they are not candidates.
- A change in the RTL, last, as a patch of the grade's own. The bank
  update loop must stay in one cycle (section Bank update pipeline), and
  the locked unit benches check every latency, so only a change that keeps
  every latency is allowed. For the bank loop that means selecting the
  forwarded word from the issue addresses a cycle early, and for the
  tracker computing the estimate compares before the order update. None
  is planned. The rule is that a patch is written only if a class still
  misses after the tree on the grade's own netlist, with its path report.

Port paths are judged twice. Sign-off times them with the project's
constraints, which count the port budgets from the tree's mean arrival
and give common-path credit. The hand-off views time them as the chip
will, from each corner's hand-off SDC without that credit, and the views'
port report must show every port at or above zero at SS, TT and FF. In
release 1.3 the two differed by up to 8 ps on ``sk_tvalid``. The grade's
ECO stage recovers cells only where the project's view keeps 8 ps, which
covers that gap. If a port still misses under the hand-off SDC, the grade
takes a port stage on its routed database, as release 1.2's ECO did, which
times each port in hand-off form and mends it in place.

Where ``sk_tready`` is registered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sk_tready`` is not registered at the port. Its input buffer drives the
drain's output stage: the read count (3 bits), ``out_valid``,
``out_last``, ``last_accepted`` and, through the output data enables, the
256 ``out_data`` registers, 263 register pins behind 864 cells, all in
``u_drain`` beside the east edge. In the grade the writer stall flag
(``u_drain.writer_stalled``) is part of the RTL and is synthesized with
the drain, so it loads the cone like any other register of the drain. The
delay cells that ECO 2 hung on the port's net for ECO 3 are not built. The
port's budget inside the block is 404 ps. At 909 ps release 1.3's cone
misses by 29.8 ps with the project's constraints and by about 37 ps under
its hand-off views, so synthesis and repair must find that much and the
8 ps guard of the ECO stage on top. The flag's own path from the port is
short (two gates in ECO 3, which needed 50 ps of hold delay at FF there).
Hold cells for it must go on the flag's side of the drain's logic, never
on the port's net, where their load would cost the whole cone setup as
ECO 2's tap did.

Threshold voltage and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has the same bars on Vt as every release: no SLVT cell, and at
least 30% of the logic instances in RVT. Release 1.3 has 92.25% RVT
(9,600 LVT cells). The real limit on LVT is power.

Logic power on the workload (total less the SRAMs) was 33.89 mW in release
1.3, against the 33.9 mW bar. The grade's bar is 35.5 mW, release 1.3's
figure scaled to 1.10 GHz, so the energy per descriptor stays the same. A
bar from release 1.0's figure would give back release 1.1's cut. Leakage
does not scale with the clock. Release 1.3 leaks 3.13 mW at TT, SRAMs
included, so at most 30.76 mW of its logic power is dynamic, and that part
scaled by 952/909 gives 32.21 mW. With release 1.3's leakage unchanged the
grade would read 35.35 mW, which leaves about 0.15 mW for more leakage and
more cells. LVT leakage at TT is about ten times RVT's for the same cell,
so each thousand more LVT cells costs in the order of 0.1 mW, and the
grade can afford about a thousand more LVT cells than release 1.3 (about
91% RVT) before repair buffers are counted. The ECO stage's recovery
(sizing down, then LVT to RVT where slack allows) must win back the rest.
Sign-off's power check simulates the workload at the signed-off period, so
the activity is the grade's own. The figure comes from the whole sign-off
run of the grade, which judges it as a goal against 35.5 mW, and the Vt
split is read at every stage of the flow.

Spares
~~~~~~

The grade is a new base, so it carries spare cells for later metal-only
changes, to ECO 2's plan: the same groups, kinds and counts, found by
query at the same logic, with the same rules for ties, clocks and scan
(section ECO 2: spare cells). The flow puts them in after placement and
before the clock tree, so the spare flops are sinks of their clock trees
like any register. They stay out of the scan chains with every input tied
low. The two delay cells that ECO 2 hung on the ``sk_tready`` net are left
out, since the stall flag that they served is in the RTL and their load
cost the cone 3.8 ps in ECO 2. The spares go in after the first scan
stitch and the ``scan_en`` tree, so neither takes them, and the stitch in
clock tree order after the tree must leave them out too. The spare rule
check (every scan flop out of a chain is a spare tied low on D, SI and SE)
runs on the grade.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The grade keeps release 1.3's die (268.272 by 167.670 um), keep-out, pins
(names, edges, positions and layers) and the M8 and M9 straps, which are
the supply pins of the abstract. Signals stay on M1 to M7. The chip can
then take either part from the same abstract. Release 1.3's hand-off LEF
is committed as the pin contract (``contract/``), and ``make
check-lef-contract`` holds the grade's LEF to it shape by shape, supplies
included. Everything else inside the outline may change where a path or a
congestion map gives the reason. The plan changes nothing there. The
grade's first netlist starts at the same 61% placed utilization as
release 1.3's, so the outline has the same room. Release 1.3 reads 1.11%
of static drop at 292.9 mW. The grade's power is about 5% higher, which
gives about 1.2% against the 3% bar, so the grid below M8 needs no change.

The shapes of the abstract are common to both parts, but its timing is
not. The grade has its own clock tree and port cells, so its insertion
delay, its Liberty arcs and its pin capacitances are its own. The chip
must time whichever part it takes with that part's views, and the
integration notes give both parts' clock latencies side by side.

Flow and settings
~~~~~~~~~~~~~~~~~

The grade runs the project's flow with its own constraints and settings in
``build/grade``, at its own pinned thread count (8). A stage whose settings
differ from release 1.3's has a script of its own in ``flow/1100mhz``,
which gives those settings with their reasons and then runs the project's
stage script. The 1.05 GHz part's scripts and settings stay as they are,
so its databases and their digests do not change.

As built
~~~~~~~~

The grade follows the plan with these differences, found on its own
database (runs r35 to r37, r41 and r42).

- Synthesis at 909 ps and the project's repairs closed every class, as
  planned, with no RTL change, no macro move and no useful skew. After
  routing, the tracker's ``order`` registers are the worst endpoints on the
  layout's extraction, then the drain's output data.
- The pin placer follows the netlist, so the grade's netlist moved 664 of
  the 698 signal pins along their edges, which the pin contract check
  failed. The grade's floorplan now puts every signal pin on its contract
  shape and checks them all before it saves (``flow/1100mhz/pins.tcl``).
- The stitch in clock tree order took the 26 spare flops into the chains,
  since they are sinks of the tree in the grade. The stitch now leaves out
  every flop with the spare property, which changes nothing for the
  1.05 GHz part, whose databases have no spare at that stage.
- The clock buffers drew 9.06 mW on the workload, 0.9 mW over release
  1.3's tree at the grade's clock, and logic power read 36.2 mW against
  35.5 mW. The grade's tree uses only ``BUFx4`` and ``BUFx8``
  (``flow/1100mhz/cts.tcl``), which took the clock buffers to 7.53 mW. The
  tree is deeper, so the grade's ``core_clk`` latency is 40 to 83 ps longer
  than release 1.3's (the integration notes give both). Larger leaf
  clusters would have saved power too, but broke the 60 ps clock pin slew
  at TT on the placement estimate. A looser ECO stage recovery cost power
  rather than saving it.
- The drain group of the spares is anchored on ``u_drain.out_valid``, the
  register that drives ``sk_tvalid``, 27.5 um from the ``sk_tready`` pin.
  The grade has 274 spares (ECO 2's 276 less the two delay cells).
- The grade's LVT count is 10,970 (91.2% RVT), 1,370 more than release
  1.3's, close to the thousand that the power budget allowed.
- Built again with ECO 4's RTL (run r41), the grade missed setup at SS by
  6.3 ps on one endpoint, ``sk_tready`` to ``u_drain.out_data[210]``,
  where the layout's extraction read +8.7 ps. Sign-off counts the port
  delays from the mean clock arrival on its own extraction, 9.8 ps later
  than the layout's there, and the capture clock read 4.1 ps earlier. The
  grade's ECO stage (``flow/1100mhz/eco.tcl``) now keeps 20 ps on every
  setup path from an input port on the layout's extraction by swapping
  its RVT cells to their LVT twins after the Vt recovery, as long as the
  endpoint keeps 8 ps of hold at FF (run r42).
