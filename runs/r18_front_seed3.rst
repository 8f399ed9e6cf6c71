Run r18: the front's unit bench at seed 3
=========================================

Run r18 is a diagnosis of the front's unit bench on release 1.1's own files
(commit ``b227927``; ``rtl/``, ``tb/``, ``tests/`` and ``model/`` are the
same at ``6bdcfd0``, where it was run). Seeds 1 and 2 pass; seed 3 fails
one item, and the script exits with status 1::

    $ SEEDS=3 sh tests/unit/run_fsb_front.sh
    backpressure: buffer peak 6 of 6, longest marker wait 376 cycles, ready low 3873 cycles, H changes taken 9, held back 0
    ERROR cycle 32560: a configuration change is held back by a waiting marker
    FAIL markers wait for drain_done, buffer fills without overflow, H rule (1 errors)
    ...
    7 passed, 1 failed

The question was whether the RTL breaks the rule of the interface
(Configuration section: the configuration changes only at a marker, just
after the marker's own beat is hashed, and only if no earlier marker is
still on its way to its flip), or whether the bench misjudges a legal case.

What the error is
-----------------

The error is not a comparison at cycle 32560. It is the coverage check at
the end of the backpressure item (``check(h_changes_held > 0, ...)``), run
once the item's traffic has drained. The counter grows only when a marker is
hashed while an earlier one is still on its way *and* the pending
configuration P differs from the hash configuration H, that is, only when
holding H back makes a difference. Every edge is also compared on its own
(``H differs from the configuration rule``), and that comparison passed at
all edges of all three seeds.

Around cycle 32560 nothing happens. Cycles are the bench's edge count; P
and H are the low 16 bits of ``pending_cfg`` and ``hash_cfg`` just before
the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Beat taken
     - Marker hashed
     - ``waiting_markers``
     - ``drain_done``
     - ``drain_busy``
     - P
     - H
   * - 32550
     - no
     - no
     - 0
     - 1
     - 1
     - eea1
     - eea1
   * - 32551 to 32559
     - no
     - no
     - 0
     - 0
     - 0
     - eea1
     - eea1
   * - 32560 (check)
     - no
     - no
     - 0
     - 0
     - 0
     - eea1
     - eea1
   * - 32561
     - marker (next item)
     - no
     - 0
     - 0
     - 0
     - eea1
     - eea1

The item's last marker was hashed at edge 32055 and took P (504d to eea1),
flipped at 32282, and its drain ended with ``drain_done`` at 32550. The
bench waits until its models are quiet, then 12 cycles more, and runs the
check.

Cycle by cycle
--------------

We ran a copy of the bench outside the repository with one added print at
each falling clock edge (ports, ``terms_valid && terms_close``,
``waiting_markers``, ``earlier_waiting``, ``take_pending``,
``marker_dispatched``, ``drain_busy``, P and H). The copy draws the same
random numbers and gives the same counts as the frozen bench. A separate
script then judged every edge against the interface alone: a marker taken
at edge *a* is hashed at *a*\ +2; it is held if an earlier marker since the
last reset has not flipped by that edge; H may change only there, and takes
P unless the marker is held.

The backpressure item (edges 28056 to 32560) hashed 16 markers: 10 took P
(9 of them with a new value) and 6 passed while an earlier marker was on
its way. The RTL held H at all 6, but at each of them P already equalled H:

.. list-table::
   :header-rows: 1

   * - Held marker hashed at
     - Marker that took P, hashed at
     - Oldest earlier marker flips at
     - P = H
   * - 28070
     - 28067
     - 28229
     - 7e3f
   * - 28071
     - 28067
     - 28229
     - 7e3f
   * - 29425
     - 29424
     - 29594
     - c191
   * - 29957
     - 29954
     - 30212
     - 88a5
   * - 30844
     - 30842
     - 31106
     - 986c
   * - 31433
     - 31432
     - 31699
     - 504d

One of them in full: marker A is taken at 29422 and marker B right behind
it at 29423, while the drain of the flip at 29411 is still running.

.. list-table::
   :header-rows: 1

   * - Edge
     - Beat taken
     - Marker hashed
     - ``waiting_markers``
     - ``earlier_waiting``
     - ``take_pending``
     - ``marker_dispatched``
     - ``drain_busy``
     - P
     - H
   * - 29422
     - marker A
     - no
     - 0
     - 0
     - 0
     - 0
     - 1
     - c191
     - 3241
   * - 29423
     - marker B
     - no
     - 0
     - 0
     - 0
     - 0
     - 1
     - c191
     - 3241
   * - 29424
     - beat
     - A
     - 0
     - 0
     - 1
     - 0
     - 1
     - c191
     - 3241
   * - 29425
     - beat
     - B
     - 1
     - 1
     - 0
     - 0
     - 1
     - c191
     - c191
   * - 29426
     - beat
     - no
     - 2
     - 1
     - 0
     - 0
     - 1
     - c191
     - c191
   * - 29594
     - no
     - no
     - 2
     - 1
     - 0
     - 1 (A flips)
     - 0
     - d537
     - c191
   * - 29938
     - no
     - no
     - 1
     - 0
     - 0
     - 1 (B flips)
     - 0
     - fedb
     - c191

At 29424 no marker waits, so H takes P (3241 to c191). At 29425 marker A is
still on its way, so H stays; the bench files this as held, but P is c191
as well, so it does not count. A flips at 29594 and B at 29938, both loading
c191, so the block after B uses the same values as the block before it, as
the interface says. The other five held markers look the same: each was
hashed one to four edges after the marker that took P, and no new value
reached P in between. In seeds 1 and 2 most of the counted cases (5 of 7
and 8 of 9) are markers hashed hundreds of cycles after H last changed,
behind an earlier marker that still waited, so P had moved on; seed 3's
traffic happens to form none of them in this item.

The judging script found no edge where H breaks the rule, in any of the
three seeds (seed 3: 126,341 edges, 877 markers; seed 1: 916; seed 2: 904).
Over the whole run of seed 3, two markers were held with P different from
H (edges 46510 and 88897, in the random item, where the count is not
checked), and 20 were hashed at the edge where the earlier marker flipped
(all in the same-edge item). The RTL, the bench's own model and the script
all count a marker that flips at that edge as no longer on its way; the
failure does not depend on that case.

Top-level bench and model
-------------------------

``signoff run signoff/jhelum_fsb.toml --only design,bench`` passed (design
14 of 14, bench 15 of 15 with its 11 runs). The top-level bench judges the
rule at the ports: for each marker whose case marks it checked, it compares
"held" (the stream before the latest earlier marker has not ended, so that
marker has not flipped) with the case's flag, and
it compares every stream beat, headers included, with the model. The cases
carry 87 checked markers; one of them is held with a seed write before it
(``0xBAC00002`` in the backpressure case), so the top level does see a held
change and the stream shows that the RTL kept the old seeds. The case
generator refuses a case in which an unchecked marker could be held while a
write is pending, so the close calls never carry a change. The model keeps
no timing; it takes the held flag with the marker, and its self-test (42
tests, among them a held marker that keeps the configuration) passed. The
top-level bench, the model and the RTL agree on the rule.

Verdict
-------

This is a testbench fault, and neither an RTL fault nor an interface
ambiguity. The bench's judgment at each edge is right; what fails is an
item check that asks random traffic to produce a case it does not always
produce. Over seeds 1 to 40 of the frozen bench, seed 3 is the only one
that fails, with 0 counted cases; the other seeds count 2 to 11.

For release 1.1 this changes nothing in the design: the front follows the
configuration rule at every edge that was run, and the sign-off bench
passes. The unit bench's default seed list (1, 2 and 3) does fail, and the
failure is repeatable, so a record of the unit benches must list it as a
known bench fault. Release 1.2 changes none of these files, so the same run
fails in the same way until the bench changes.

Fix
---

The smallest fix adds one directed marker at the end of the backpressure
item: two markers back to back (the second waits at the head for the first
one's drain), a new configuration, and a third marker while the second
still waits. The third one is always held with P different from H. In a
scratch copy this made seeds 1 to 40 pass, 8 of 8 items each, with one more
held change in every seed. It was not applied, since ``tests/`` is frozen::

    --- a/tests/unit/fsb_front_tb.sv
    +++ b/tests/unit/fsb_front_tb.sv
    @@ -866,6 +866,25 @@
         end
         mode <= MODE_IDLE;
         wait_quiet(20000);
    +    // A marker that passes while the one before it waits for drain_done, with P newer than H. The random
    +    // traffic above brings such a marker only by chance.
    +    begin
    +      beat_t marker;
    +      int flips_before;
    +      mode <= MODE_QUEUE;
    +      marker = make_beat();
    +      marker.close = 1'b1;
    +      flips_before = flips_seen;
    +      offer_queue.push_back(marker);
    +      offer_queue.push_back(marker);
    +      while (flips_seen == flips_before) begin
    +        @(posedge clk);
    +      end
    +      apb_cfg <= random_cfg();
    +      wait_cycles(4 * cfg_period);
    +      offer_queue.push_back(marker);
    +      wait_quiet(20000);
    +    end
         $display("backpressure: buffer peak %0d of %0d, longest marker wait %0d cycles, ready low %0d cycles, H changes taken %0d, held back %0d", buffer_peak, BUFFER_DEPTH, marker_wait_peak, ready_low_cycles, h_changes_taken, h_changes_held);
         check(buffer_peak == BUFFER_DEPTH, "the beat buffer fills while a marker waits");
         check(marker_wait_peak >= 100, "a marker waits for drain_done");

The fix draws more random numbers, so the later items of every seed see
other traffic than before. Counting held markers whether or not P differs
would also pass, but a hold with P equal to H checks nothing.

Run and not run
---------------

Run with the simulator as the script builds it: the frozen bench at seeds 1
to 40, the traced copy at seeds 1 to 3, and the fixed copy at seeds 1 to
40; the sign-off command's design and bench checks; the model's self-test.
Not run: a waveform dump, the gate-level and other sign-off checks, and the
top-level bench at other seeds.
