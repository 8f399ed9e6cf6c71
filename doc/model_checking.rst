Model checking
==============

The protocol of the bank update pipeline is model-checked in Murphi before
the RTL of ``fsb_bank`` is written. One model follows a single bank edge by
edge with every register of its pipeline. The other follows the close marker
at message level through the dispatch, the bank queues and the drain engine.
Both are explored exhaustively by rumur at small sizes, and a model that
needs more than five minutes is cut down until it fits. The design they
follow is the one of *Jhelum-FSB specification*, sections Bank update
pipeline and Block close and drain.

Bank pipeline
-------------

``murphi/bank_pipeline.m`` models one bank. Each rule firing is one rising
edge, and the bank loads every register from the state before the edge, as
the RTL will. The SRAM read samples the word before the same edge's write, so
a read and a write of one address on one edge return the old word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Contents in the model
   * - Queue
     - UPDATE or token-only entries with the token flag, copy, slot and
       increment
   * - R1
     - Issued operation, its reference value and its rank among the UPDATEs
       waiting for a pop
   * - R2
     - Operation and the word sampled at its read edge
   * - R3
     - Written word, address, write flag and token flag
   * - R4
     - R3 as it was written, cleared when R3 does not write
   * - Completion queue
     - Rank of each finished UPDATE
   * - Drain result
     - Word returned by a DRAIN, held for one cycle
   * - Token pulse
     - ``token_retired``, loaded from R3's token flag
   * - SRAM
     - Two copies of two slots, one counter each

On every edge the environment may write one queue entry, send one DRAIN
request and pop one completion. An entry is an UPDATE of the open copy with
increment 1 or 2, or a marker, which is an UPDATE carrying the token flag or
a token-only entry. The active copy flips when the marker is written. DRAIN
requests for the closed copy start on the edge after the token pulse, go to
each slot once, at most one every other edge, and the next marker waits until
the last drain result is back. A ghost array adds every UPDATE at issue, and
every DRAIN returns its ghost value and clears it.

The checks are these.

- The word loaded into R3 equals the ghost value the UPDATE took at issue,
  and so does the result written into the completion queue.
- A DRAIN returns the ghost value, which is the closing block's total.
- Completions leave in issue order, so the popped entry has rank 0.
- When the token pulse is loaded, every bucket of the closed copy holds its
  ghost value in the SRAM.
- Nothing but the drain's zero is written into a drained bucket, and the
  closed copy stays zero until the next marker.
- Every bucket with no operation in flight holds its ghost value.
- The completion queue never overflows.
- The bank always returns to idle when the merger pops.

The last check uses a ranking. The cooperative edge writes no entry, pops
when a completion waits and sends a DRAIN when one is allowed. It is enabled
in every state, and from every state other than idle it must lower a count
of the work left. Idle is therefore reachable from every state. rumur's own
liveness check gives the same answer but runs on one thread after the search
and did not finish within five minutes at this size. Stuttering deadlocks
are also checked.

Eight cover properties must each be reached, or the run fails: x,y,x,y in
flight, x,y,z,x in flight, x,x,x taking R3 over R4, a DRAIN between updates
of the same slot in the open copy, a saturated drain result, the token
retiring with open-block updates behind it, a queue head held by a full
completion queue and a queue head held by a DRAIN.

The size is the smallest at which requests collide. The counter is 2 bits
wide and saturates at 3. The queue has two entries, which already feed an
issue on every edge. The completion queue has four, the fewest that allow an
issue on every edge when the merger pops on the edge after a result is
written, so the stall is reached without long runs of held pops. The
design's seven entries nearly double the state count, which leaves too little
margin under the limit on a loaded machine.

The model leaves out INIT, whose write path is the DRAIN's zero write, and
the packet count, which is the byte count's adder with increment 1. The
crossbar writes one entry an edge instead of two. A second write would give
no new issue order, since the bank issues one entry an edge. With two slots a copy, the third bucket of
x,y,z,x is a bucket of the closed copy under drain. With a third slot the
search ran past the time limit.

Marker token path
-----------------

``murphi/marker_token.m`` models the dispatch, two banks and the drain
engine. Each message sits in a slot of its own until the receiver takes it,
so any part may stall for any time. This covers a writer that holds the
drain back while beats and the next marker keep arriving.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Message
     - Path
     - Model
   * - Queue entry
     - dispatch to bank
     - UPDATE, UPDATE with the token flag, or token only, with copy and
       reference block
   * - Credit pulse
     - bank to dispatch
     - Up to two in flight per bank
   * - ``token_retired``
     - bank to drain engine
     - One slot per bank
   * - DRAIN request
     - drain engine to bank
     - One slot per bank, taken ahead of the queue head
   * - Drain result
     - bank to drain engine
     - One slot per bank
   * - Drain end
     - drain engine to dispatch
     - One slot

The dispatch head holds either an update beat to one or both banks or a
marker, whose own updates go to one, both or neither bank. A beat leaves when
every bank it writes has a credit, and a marker also waits until the previous
drain has ended. A bank issues in order into a three-deep pipeline (R1 to R3)
and its writes take effect in order. A message that the receiver does not
expect is an error: ``token_retired`` while the drain engine is not waiting,
a DRAIN request to a bank that still holds updates of the closing block, a
credit that overflows the counter, a second message in a full slot, and a
drain result that was not requested. An update written into a drained copy
or into another block's copy is an error, and so is a marker that opens a
copy that was not drained. Credits, queue entries and pulses in flight must
add up to the queue depth. rumur's liveness check shows that from every state
a state with empty queues, pipelines and slots and no drain outstanding is
reachable, and stuttering deadlocks are checked as well.

Two banks are the smallest size at which one bank retires while the other
still holds updates of the closing block. With three banks the liveness
check did not finish within five minutes. The queue has two entries, which
also bounds the credit pulses in flight to two. The model leaves out cycle
timing, the completion queue and the merger, the slot-by-slot drain stream
and data values, which the bank model covers.

Running the models
------------------

``murphi/run_models.sh`` builds each verifier with rumur into
``build/murphi``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with
a limit of 300 s. It also runs the bank model with the window cut to R3, which
must fail with the lost update. The script exits non-zero when a model reports
an error, a deadlock, a missed cover or a time-out, when the cut-down variant
passes, or when rumur or the compiler is missing. It installs rumur from the
Debian package when run as root without it.

.. list-table:: Measured by murphi/run_models.sh, four verifier threads
   :header-rows: 1
   :widths: 26 30 16 16 12

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``bank_pipeline``
     - no error, 8 covers reached
     - 4,354,553
     - 45,780,210
     - 136 s
   * - ``bank_pipeline_r3_only``
     - lost update, as required
     - 32,404
     - 45,890
     - 1 s
   * - ``marker_token``
     - no error, 5 covers reached, liveness holds
     - 327,712
     - 1,791,136
     - 5 s

The state counts are exact. The times vary with the load on the machine.

Decisions taken in the models
-----------------------------

- The active copy flips when the marker's entry is written into the queue.
  The entries ahead of it carry the old copy and those behind it the new one.
- A token-only entry waits for completion room like any queue head, since
  the issue rule conditions the queue head on that room.
- The completion count for the issue decision is taken before the edge, so a
  pop does not free a slot for an issue on the same edge.
- R4 copies R3's write flag on every edge, so a token or a bubble in R3
  clears it.
- The drain engine may send its first DRAIN on the edge after the token pulse
  is loaded. The drain ends when the last drain result is loaded, and the
  next marker may be written on the following edge.
- The queue takes a write only when it has room before the edge, as the
  credits guarantee.
- The completion queue holds only the rank of each result. The result is
  checked as it is written.
- A beat is sent whole, with at most one entry per bank, when every bank it
  writes has a credit.
- The dispatch arms the drain engine in the same step that sends the marker.
  Armed later, a bank could retire its token before the drain engine waits
  for it.
- A bank's drain is one DRAIN request and one result in the marker model.

Lost update with the window cut to R3
-------------------------------------

With ``FORWARD_FROM_R4`` false the add stage forwards from R3 alone. rumur
finds the shortest failing trace, which is the start of x,y,x,y. Here x and y
are two slots of the open copy, every increment is 1, and the pipeline fills
from an empty bank. The second x samples its read on the edge where the first
x writes, so it reads 0. At its add, R3 holds y and R4 is outside the window,
so it computes 1 where the reference is 2, and the check on the word loaded
into R3 stops the search at edge 6.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 14 14 14 22

   * - Edge
     - Queue write
     - R1
     - R2
     - R3
     - R4
     - SRAM x
   * - 1
     - x
     -
     -
     -
     -
     - 0
   * - 2
     - y
     - x (ref 1)
     -
     -
     -
     - 0
   * - 3
     - x
     - y (ref 1)
     - x, read 0
     -
     -
     - 0
   * - 4
     - x
     - x (ref 2)
     - y, read 0
     - x = 1
     -
     - 0
   * - 5
     - x
     - x (ref 3)
     - x, read 0
     - y = 1
     - x = 1
     - 1
   * - 6
     - x
     - x
     - x, read 1
     - x = 1, ref 2
     - y = 1
     - 1

The fourth operation in the trace is another x, since any fourth operation
gives the same first loss. With y in its place, the second y reads on the
edge where the first y writes and loses its update one edge later. The
x,y,z,x pattern loses nothing with R3 alone, because its second x reads one
edge after the first x's write. In the full model it shows that R4 no longer
matches by then.

A DRAIN never finds its bucket in R3 or R4 in the bank model. The token
retires after the last write of the closing block, and each slot is drained
once, so the forwarding path of a DRAIN is not exercised by the marker flow.
