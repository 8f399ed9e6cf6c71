Jhelum-FSB interface
====================

Jhelum-FSB counts the descriptors of one storage block into a count-min
sketch of three rows and a heavy-hitter list, and streams both to the storage
writer when the parser closes the block. This page gives everything that is
seen at the ports and registers, in enough detail to predict every streamed
beat from the stimulus. The reference model (``model/fsb_model.py``) follows
it exactly.

Ports
-----

All ports are on the core clock ``clk`` except the APB group, which is on
``pclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.05 GHz (0.952 ns) in release 1.3, 1.10 GHz (0.909 ns)
       in the 1.10 GHz grade
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous assertion
   * - ``desc_valid``
     - in
     - 1
     - west
     - A beat is offered
   * - ``desc_ready``
     - out
     - 1
     - west
     - The block accepts the beat at this edge
   * - ``desc_lane_valid``
     - in
     - 2
     - west
     - Bit ``i`` marks a descriptor on lane ``i``
   * - ``desc_key0``, ``desc_key1``
     - in
     - 128
     - west
     - Folded flow key of lane 0 and lane 1
   * - ``desc_len0``, ``desc_len1``
     - in
     - 14
     - west
     - Frame length in bytes of lane 0 and lane 1
   * - ``desc_close``
     - in
     - 1
     - west
     - The beat carries a block-close marker
   * - ``desc_block_id``
     - in
     - 32
     - west
     - ID of the block that the marker closes
   * - ``sk_tvalid``
     - out
     - 1
     - east
     - AXI4-Stream valid
   * - ``sk_tready``
     - in
     - 1
     - east
     - AXI4-Stream ready
   * - ``sk_tdata``
     - out
     - 256
     - east
     - Stream beat
   * - ``sk_tlast``
     - out
     - 1
     - east
     - Last beat of a block's stream
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - north
     - Access phase ends
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - Error response
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - north
     - Scan chain inputs (chain 15 is on ``pclk``)
   * - ``scan_out``
     - out
     - 16
     - north
     - Scan chain outputs

Descriptor link
---------------

A beat is transferred at a rising edge of ``clk`` where ``desc_valid`` and
``desc_ready`` are both high. A beat may carry zero, one or two descriptors
(any value of ``desc_lane_valid``) and, independently, a close marker. A beat
with neither is accepted and has no effect. ``desc_ready`` is a registered
output and may fall in any cycle, and the parser must hold its beat until it
is taken. The lengths may be any value from 0 to 16,383, and a descriptor of
length 0 still counts one packet.

Descriptors in the marker's own beat belong to the block that the marker
closes. ``desc_block_id`` is read only in a marker beat.

Throughput is one beat (two descriptors) per cycle whenever the six buckets of
each beat lie in distinct banks of their rows. When both lanes of every beat
hit two different buckets of one bank, the link still takes one descriptor per
cycle. While a drain runs, beats can be held back for short periods.

Hashing
-------

Each descriptor is hashed four times over its 128-bit key. Each hash is a CRC
computed most significant bit first, with the seed as the initial register
value and no final inversion. In Python::

    def crc(key, width, poly, seed):
        mask = (1 << width) - 1
        value = seed
        for bit in range(127, -1, -1):
            feedback = ((value >> (width - 1)) ^ (key >> bit)) & 1
            value = (value << 1) & mask
            if feedback:
                value ^= poly
        return value

.. list-table::
   :header-rows: 1

   * - Use
     - Width
     - Polynomial
     - Seed register
   * - Row 0 bucket
     - 32
     - ``0x04C11DB7``
     - ``SEED_ROW0``
   * - Row 1 bucket
     - 32
     - ``0x1EDC6F41``
     - ``SEED_ROW1``
   * - Row 2 bucket
     - 32
     - ``0x741B8CD7``
     - ``SEED_ROW2``
   * - Fingerprint
     - 40
     - ``0x0004820009``
     - ``SEED_FP_HIGH``, ``SEED_FP_LOW``

The three rows use different polynomials because CRCs that differ only in
their initial value collide on the same key pairs. The bucket number of a row
is ``n = crc[8:0]``. The bucket is held in bank ``n[2:0]`` of that row, at
slot ``n[8:3]``. The fingerprint is the whole 40-bit CRC.

Counting
--------

Each bucket holds a 24-bit packet count and a 40-bit byte count. Both saturate
at all ones and never wrap.

Beats are counted in the order in which they are accepted. In each row a
descriptor adds one packet and its length to its bucket. When both lanes of a
beat hit the same bucket of a row, that row takes one update of two packets
and the sum of the two lengths. The rows are combined independently, so two
keys can share a bucket in one row and not in another.

The estimate of a descriptor is taken after its own beat has been counted:
the packet estimate is the smallest of its three buckets' packet counts, and
the byte estimate the smallest of their byte counts. The two minima can come
from different rows.

Heavy-hitter table
------------------

Two sets of eight entries are kept, one for each copy of the sketch. An entry
holds a valid bit, a 40-bit fingerprint, a 24-bit packet estimate and a 40-bit
byte estimate. A beat goes to the set of the block that it belongs to. Beats
are applied one at a time in acceptance order, and both lanes of a beat are
decided against the table as it stood before the beat.

1. If both lanes carry a descriptor and their fingerprints are equal, the beat
   is taken as one descriptor with lane 1's estimates.
2. A lane whose fingerprint matches a valid entry writes its packet and byte
   estimates into that entry. The result is the updated table.
3. A lane that matches nothing is a candidate if its byte estimate is at least
   the set's admission threshold.
4. The entries of the updated table are ranked: invalid entries first, lowest
   index first, then valid entries by byte estimate, smallest first, the lower
   index first on a tie.
5. Candidates are ordered by byte estimate, larger first, lane 0 first on a
   tie. The first candidate may take the entry of rank 0 and the second the
   entry of rank 1. A candidate takes its entry if that entry is invalid or
   if the candidate's byte estimate is strictly greater than the entry's. It
   then writes valid, its fingerprint and its estimates there.

Because step 4 ranks the updated table, a new flow competes with the other
lane's freshly updated entry too. For example, with a full table whose
smallest entry is flow A at 1,000 bytes, a beat carrying A (64 bytes) on
lane 0 and a new flow B (1,500 bytes) on lane 1 first updates A to 1,064 and
then lets B replace it, since 1,500 exceeds 1,064. If the updated entry is
not the smallest, it stays.

Block close and the sketch stream
---------------------------------

The accepted marker closes the current block. Beats after the marker's beat
are counted in the other copy of the sketch and the other heavy-hitter set.
Once every update of the closing block has been counted, the closed copy is
streamed on ``sk_*`` and cleared as it is read. The stream of one block is
389 beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - Header
   * - 1 to 128
     - Row 0, beat ``k`` (0 to 127) holds buckets ``4k`` to ``4k+3``
   * - 129 to 256
     - Row 1, same layout
   * - 257 to 384
     - Row 2, same layout
   * - 385 to 388
     - Heavy-hitter entries ``2m`` and ``2m+1`` in beat ``385+m``, with
       ``sk_tlast`` on beat 388

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Block ID from the marker
   * - 63:32
     - Row 0 seed that the block was hashed with
   * - 95:64
     - Row 1 seed
   * - 127:96
     - Row 2 seed
   * - 167:128
     - Fingerprint seed
   * - 207:168
     - Admission threshold that the block's heavy-hitter set used
   * - 239:208
     - Descriptor count of the block, saturating at all ones
   * - 247:240
     - Format version, 1
   * - 255:248
     - Zero

Row beat ``k``: bucket ``4k+j`` is in bits ``64j+63`` to ``64j``, with its
packet count in the upper 24 bits and its byte count in the lower 40 bits.

Heavy-hitter beat: entry ``2m`` is in bits 127:0 and entry ``2m+1`` in bits
255:128. Within an entry, bits 39:0 hold the byte estimate, 63:40 the packet
estimate, 103:64 the fingerprint, bit 104 the valid bit, and the rest are
zero. An invalid entry reads as all zeros. Entries keep their table index.

After the last beat of a stream is accepted, the streamed set's valid bits
and the block's descriptor count are cleared, so the set starts empty when it
is used again. The copy's buckets are already zero by then.

A closed block is streamed and cleared within 2,000 cycles of its marker's
acceptance when the writer accepts every beat and markers are at least 2,000
cycles apart. A marker that is accepted while the previous block's stream is
still running waits inside the block, and beats behind it are still accepted
until the internal buffer fills, after which ``desc_ready`` falls until the
stream ends.

Configuration
-------------

Seeds and the threshold are written over APB. A block is hashed and tracked
with one configuration, which its header reports. The configuration that the
core uses changes only at a marker, just after the marker's own beat is
hashed, and only if no earlier marker is still on its way to its flip (an
earlier marker waits, for example, while the previous stream is still
running). It then takes the values most recently received from the APB
registers. A marker that passes while an earlier one is still on its way
leaves the configuration as it is, so the following block uses the same
values as the block before it.

An earlier marker is on its way from its acceptance until its flip. The flip
comes only after the previous stream has ended, and at most 45 cycles after
the later of that end and the marker's own acceptance. For a marker accepted
within that span, whether the configuration changes is free.

A register write reaches the core within 200 ns of its access phase. A write
made more than 200 ns before a marker is accepted is used from that marker on
(unless the rule above holds it back for one more block). For a write closer
to the marker, the order is free: the new values apply either from that
marker or from the next one. A write whose access phase ends after the marker
is accepted applies from a later marker.

After a core reset the core takes the APB registers' values during the
initialization pass, and the first block uses them. The core also keeps its
own copy of the registers' reset values, which it uses until the APB side
has sent the registers as they stand after the core reset. This happens,
for example, when ``presetn`` is released only after the initialization
pass. Both copies hold the same values, so every block uses a threshold of
4,096 bytes until software writes another one, whichever reset is released
first.

A write made while ``rst_n`` is low reaches the core during the
initialization pass, so block 0 already uses it. For example, software that
wants release 1.2's admission writes 0 to ``THRESHOLD_LOW`` before it
releases ``rst_n``. A write made after the initialization pass takes effect
only from a later marker, as above, so block 0 then keeps 4,096 bytes.
If ``presetn`` falls during the initialization pass, block 0 uses either
the values that the registers held before the APB reset or the reset
values. A write made after ``presetn`` rises can also reach block 0 if it
lands early enough in the pass, as any write in the pass can.

Registers
---------

Registers are 32 bits wide, at the byte addresses below. An access to any
other address, or a write to a read-only register, completes with
``apb_pslverr`` high and has no effect, and reads return 0 there. Accesses
complete with no wait state, except the first ones after an APB reset (see
Resets).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x46534201``
     - Block identifier and format version 1
   * - ``0x004``
     - ``STATUS``
     - RO
     - 0
     - Bit 0 initialization done, bit 1 stream in progress (from the
       marker's flip until the last beat of its stream is taken), bit 2
       ``HOLD_CYCLES`` present, bit 3 writer stalled, bit 4 writer stall
       flag present (see Releases)
   * - ``0x008``
     - ``BLOCKS_CLOSED``
     - RO
     - 0
     - Blocks fully streamed since the core reset, wrapping
   * - ``0x00C``
     - ``HOLD_CYCLES``
     - RO
     - 0
     - Core cycles in which the block held back an offered beat since the
       core reset, wrapping (release 1.2 on)
   * - ``0x010``
     - ``SEED_ROW0``
     - RW
     - ``0xFFFFFFFF``
     - Row 0 seed
   * - ``0x014``
     - ``SEED_ROW1``
     - RW
     - ``0xFFFFFFFF``
     - Row 1 seed
   * - ``0x018``
     - ``SEED_ROW2``
     - RW
     - ``0xFFFFFFFF``
     - Row 2 seed
   * - ``0x01C``
     - ``SEED_FP_LOW``
     - RW
     - ``0xFFFFFFFF``
     - Fingerprint seed bits 31:0
   * - ``0x020``
     - ``SEED_FP_HIGH``
     - RW
     - ``0x000000FF``
     - Fingerprint seed bits 39:32 in bits 7:0
   * - ``0x024``
     - ``THRESHOLD_LOW``
     - RW
     - ``0x00001000``
     - Admission threshold bits 31:0, in bytes
   * - ``0x028``
     - ``THRESHOLD_HIGH``
     - RW
     - 0
     - Admission threshold bits 39:32 in bits 7:0

Unused bits of the RW registers read as zero. ``STATUS``,
``BLOCKS_CLOSED`` and ``HOLD_CYCLES`` are the status registers. They are
copied from the core once per transfer across the clock boundary, so they
lag the core by up to 200 ns. While the core is in reset they keep their
last value, and the core's new values (``BLOCKS_CLOSED`` and
``HOLD_CYCLES`` back at 0, plus what has happened since) appear within
200 ns of the core reset's release. A transfer that was under way when
``rst_n`` fell can still bring the values from before the reset just after
the release. At power-up the status registers are valid only once ``clk``
has run through a core reset. After an APB
reset alone the three read 0 until the first transfer, about seven ``pclk``
edges after ``presetn`` rises, and then the core's values again. An access
in that window completes normally and returns 0.

Hold count
~~~~~~~~~~

``HOLD_CYCLES`` counts the cycles of ``clk`` in which ``desc_valid`` is high
and ``desc_ready`` is low. Counting starts in the first cycle after a core
reset in which ``desc_ready`` is high, so the initialization pass and the
cycles before ``desc_ready`` first rises never count, even with a beat
offered throughout. The parser sees such cycles when two descriptors of a
beat collide in one bank, when a marker waits for the previous stream and
the beat buffer fills behind it, and when the storage writer holds
``sk_tready`` low long enough to back the block up. The count wraps modulo
2^32 (after 4.09 s of continuous holding at 1.05 GHz, 3.90 s at 1.10 GHz), as
``BLOCKS_CLOSED`` does, so software takes the difference of two reads,
modulo 2^32. Only a core reset clears it. An APB reset alone leaves the
count running in the core and shows it again after the first transfer.

A difference is valid only between two reads that are less than 2^32
cycles of ``clk`` apart (3.90 s on either part) and have no reset between
them. A core reset restarts the count, so
software that resets the core takes a new first read afterwards. After an
APB reset the status registers read 0 until the first transfer, so software
reads ``STATUS`` first and uses ``HOLD_CYCLES`` only once bit 2 has read 1
(bit 2 stays 1 until the next APB reset).

For example, with ``desc_valid`` held high from the release of ``rst_n``,
``desc_ready`` rises once the 128-cycle initialization pass has ended and
the count stays 0 through that pass. If a beat is then refused in 3 cycles
and accepted in the fourth, ``HOLD_CYCLES`` reads 3 once the next transfer
has copied it (at most 200 ns later).

Writer stall flag
~~~~~~~~~~~~~~~~~

``STATUS`` bit 3 is set by the first cycle of ``clk`` in which the block
offers a stream beat that the writer does not take (``sk_tvalid`` high and
``sk_tready`` low), and stays set until a core reset, which alone clears it.
The drain's bound of 2,000 cycles holds only while the writer takes every
beat, so a health monitor that reads the bit as 1 knows that the bound may
have been missed since the core reset. Note that the bit is set by a single
held cycle, even one in the middle of a stream that still ends in time.

The bit crosses with the other status bits, so it lags the core by up to
200 ns and behaves as they do through each reset. While the core is in reset
it keeps its last value, and it reads 0 within 200 ns of the core reset's
release (unless a beat has been held again by then).
After an APB reset alone it reads 0 until the first transfer and then shows
the core's flag, which the APB reset does not clear.

Releases
~~~~~~~~

Release 1.1 has no ``HOLD_CYCLES``. A read of ``0x00C`` there completes
with ``apb_pslverr`` high and read data 0, and ``STATUS`` bit 2 reads 0.
From release 1.2 on, a read of ``0x00C`` completes without
``apb_pslverr``, and a write to it is refused like a write to any other
read-only register. Because a bridge may drop ``apb_pslverr`` or turn it
into a bus error, software tells the releases apart by read data: it reads
``STATUS`` until bit 0 (initialization done) is 1, and then bit 2 is 1 on
release 1.2 and 0 on release 1.1. Bit 2 is set by the same transfer that
brings bit 0, so after an APB reset alone it also reads 0 until the first
transfer. Every other register, the stream format and the port budgets
are the same in both releases. Release 1.1's hand-off SDC gave the
``sk_tvalid`` output -7.2 ps of setup at SS (see the integration notes), and
release 1.2 meets every port budget under its hand-off SDC at each corner.

Release 1.3 adds the writer stall flag (``STATUS`` bit 3) and resets
``THRESHOLD_LOW`` to ``0x00001000`` (4,096 bytes) in place of 0. On release
1.2 and earlier, bit 3 always reads 0, which looks like a writer that never
stalled, so software must know the release first. It reads ``STATUS`` until
bit 0 is 1, and then bit 4 is 1 on release 1.3 and 0 on earlier releases.
Bit 4 is set by the same transfer as bits 0 and 2, so after an APB reset
alone it reads 0 until the first transfer. For example, an initialized
release 1.3 block with no stream running and no stall reads ``STATUS`` as
``0x15``, where release 1.2 reads ``0x05``. The reset value of ``THRESHOLD_LOW`` also tells the
releases apart after an APB reset, but only until software writes it. Every
other register and the stream format are unchanged.

Release 1.4 adds a 1.10 GHz grade of release 1.3. Its registers, reset
values, stream format and port budgets in time are release 1.3's, so the
block itself cannot tell software which grade it is, and ``STATUS`` reads
``0x15`` on both. The system must know the grade from outside the block
(for example the card's bin). Everything that the interface states in
cycles of ``clk`` holds on both grades, and takes less time on the faster
one: the drain's 2,000 cycles are 2.10 us at 1.05 GHz and 1.82 us at 1.10
GHz, and ``HOLD_CYCLES`` wraps after 4.09 s and 3.90 s. Software that
polls ``HOLD_CYCLES`` must read it less than 3.90 s apart to serve both
grades. Bounds written in ns (a configuration write reaches the core
within 200 ns of its access phase) hold on both.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. From the moment a reset falls, the port
behind it refuses transfers: ``desc_ready`` and ``sk_tvalid`` fall with
``rst_n``, and ``apb_pready`` with ``presetn``, without waiting for a clock
edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 4 cycles of ``clk``
     - Beats in flight are dropped, a stream in progress is abandoned
       without ``sk_tlast``, both heavy-hitter sets are emptied, copy 0
       becomes active and ``BLOCKS_CLOSED`` returns to 0. After release the
       core zeroes every bucket (128 cycles) and loads the configuration from
       the APB registers, then raises ``desc_ready``. APB accesses go on
       during the core reset.
   * - ``presetn`` alone
     - 4 cycles of ``pclk``
     - The registers return to their reset values. The core keeps counting
       with the configuration it holds, and the reset values apply from a
       later marker, as any write would. An access in progress is
       abandoned.
   * - both
     - each its own
     - Both of the above.

``apb_pready`` is low at the first three ``pclk`` edges after ``presetn``
rises and can first be high at the fourth. An access whose setup phase is
sampled at the first or second edge therefore completes at the fourth, with
two or one wait states, and later accesses have none.
The storage writer must drop a stream that ends without ``sk_tlast``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes of a beat on one bucket of a row
     - One update of two packets and the summed length in that row
   * - Both lanes on one bank, different buckets
     - Both are counted; the order between them does not show
   * - Beats on one bucket in consecutive cycles
     - Counted in acceptance order; each estimate includes all earlier beats
   * - One fingerprint on both lanes
     - One heavy-hitter decision with lane 1's estimates
   * - Both lanes competing for heavy-hitter entries
     - Larger byte estimate takes rank 0, the other rank 1
   * - Marker while the previous stream runs
     - The marker waits; beats behind it are accepted until the buffer fills
   * - Register write close to a marker
     - Applies from that marker or the next one (order free)
   * - APB write and a core read of the same register
     - The core sees the old or the new value whole
