Design review
=============

The plan was reviewed before design work by readers who had no part in it
and saw only the Statement of Work and the plan. Each case below was worked
through the plan step by step, and the plan was changed where it failed. A
second set of cases (S1 and S2) came from a later reading of the plan, and
the cases marked D came up while the specification was written. The last
column names the test or run that covers each case. Where a run has not yet
been made, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Forwarding only from the add stage. Two buckets x and y of one bank
       alternate. The second x samples its read at the edge where the first
       x writes, so it reads the old word, and x ends at 2 after four
       updates. The pattern x, y, z, x loses one the same way.
     - serious
     - Forwarding window defined by clock edges: R3, then R4 holding the
       word written at the read edge, newest first. In this pipeline
       x, y, z, x reads after the first write and needs no forwarding; the
       model check shows the loss for x, y, x only.
     - Murphi model of the bank pipeline (with the add-stage-only window it
       finds the lost update); bench runs ``collide`` (x, y, x, y and
       x, y, z, x) and ``random``; unit bench of ``fsb_row``
   * - R2
     - Queue depth equal to the credit round trip (5). A colliding beat
       needs two credits of one bank at once, so pops come 4 in 5 cycles,
       0.8 descriptor a cycle against the required 1.
     - serious
     - Depth is the round trip plus one (6), derived in the specification.
     - Bench run ``collide`` (figure ``collide_desc_per_kcycle``, at least
       1,000); unit bench of ``fsb_row``
   * - R3
     - Quiet link, then one beat with a marker and two descriptors. All
       queues are empty, so the drain starts at once and clears low slots
       before the marker beat's own updates land, which then go into the
       idle copy.
     - serious
     - The marker travels as a token behind its beat into all 24 bank
       queues; the drain starts when every bank has retired it.
     - Bench run ``idle_marker``; Murphi model of the token path
   * - R4
     - Seeds or threshold written during a block. Estimates of the closing
       block reach the tracker after the flip and meet the new threshold,
       and the header reports seeds that the block was not hashed with.
     - serious
     - One configuration record per copy, loaded at the flip; the tracker
       uses its set's threshold; the header reads the closed copy's record;
       the hash stage switches just after a marker's beat.
     - Bench run ``config``
   * - R5
     - The writer holds ``sk_tready`` low until the next marker arrives
       mid-drain. A flip at acceptance would let new updates land in rows
       that the drain has not yet read.
     - serious
     - The marker waits at the head of the beat buffer until the previous
       drain ends; the flip happens when it leaves the dispatch;
       ``desc_ready`` falls as the buffer fills.
     - Bench run ``backpressure``; Murphi model of the token path
   * - R6
     - ``rst_n`` falls just after an edge while a marker beat is offered
       with ``desc_ready`` high; synchronous-reset flops clear only at the
       next edge, where the handshake completes and the beat is lost. The
       same for an APB write as ``presetn`` falls, and for an access in the
       first cycle after ``presetn`` rises.
     - serious
     - ``desc_ready``, ``sk_tvalid`` and ``apb_pready`` are gated by the
       reset synchronizers' outputs; ``apb_pready`` stays low until the
       APB domain's internal reset is released.
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both``; unit
       bench of the APB block
   * - R7
     - Start from all ones at gate level: a clock gate whose enable is low
       during reset never passes the synchronous reset, so a heavy-hitter
       set keeps eight all-ones entries and blocks every admission.
     - serious
     - ``fsb_clock_gate`` is held open while its domain is in reset.
     - Gate-level runs of the sign-off command from all ones and random
       starts; four-state reset simulation of the routed netlist (``make
       fourstate``, passed in runs r07 and r16)
   * - R8
     - Heavy-hitter update of two lanes in sequence needs about 1.2 ns at
       SS against 0.952 ns, and pipelining cannot shorten a state loop.
     - serious
     - Both lanes are decided against the table as it stood before the
       beat, with the merge rule stated in the interface specification and
       followed by the model.
     - Bench run ``heavy``; unit bench of the tracker; placed timing of the
       tracker loop (run record of the first placement)
   * - R9
     - A synchronous reset on every flop adds 10,000 to 19,500 cells and
       pushes the count past what one sign-off run fits.
     - serious
     - Only control state is reset; payload registers have none.
     - First synthesis cell count by unit (run record); four-state reset
       simulation of the routed netlist (``make fourstate``, passed in runs
       r07 and r16)
   * - R10
     - The set of block N comes back active for block N+2 still holding
       N's entries.
     - minor
     - The streamed set's valid bits and the block's descriptor count are
       cleared after its last beat.
     - Bench run ``heavy`` (three or more blocks with different heavy
       flows)
   * - R11
     - SRAM inputs need 50 ps of hold at every corner; about 1,900 inputs at
       up to five buffers each is about 9,600 cells.
     - serious
     - SRAM clock pins clocked about 50 ps ahead of the bank registers;
       halos sized for about one hold buffer an input.
     - Routed hold at FF in sign-off (runs r07 and r16) and the hold cells
       counted by the end they serve (run r09: 8 on SRAM inputs in run r07,
       85 in run r09, against the 9,600 feared)
   * - S1
     - Marker M1 passes the hash stage, which switches to S1, then waits for
       a stalled stream. A write of S2 lands while it waits. The flip loads
       the newest values, S2, into the header of a block hashed with S1.
     - serious
     - The flip loads the record from the hash stage's own configuration,
       and the hash stage adopts new values at a marker only when no
       earlier marker is still waiting for its flip.
     - Bench run ``backpressure``
   * - S2
     - A full table whose smallest entry is flow A. Each beat carries A on
       lane 0 and a new, larger flow B on lane 1. A's update keeps its
       entry, B may replace only an unmatched entry, and B never enters
       although it exceeds the table's smallest entry.
     - serious
     - The ranking is taken over the table after the beat's own updates,
       so a new flow also competes with the other lane's updated entry.
     - Bench run ``heavy``; unit bench of the tracker; model self-test
   * - D1
     - Two markers close together: the second reaches the dispatch head
       while the drain engine has not yet seen the first flip, so a
       "drain idle" signal from the east column would still read idle.
     - serious
     - The dispatch keeps its own drain-outstanding flag, set at each flip
       and cleared by the drain's done pulse.
     - Bench runs ``backpressure`` and ``random``
   * - D2
     - The last beats of a closing block can still be in the merger and
       tracker when the drain starts, so the heavy-hitter beats could be
       read before their updates.
     - minor
     - The tracker reports a set busy while any of its beats is in flight,
       and the drain reads the heavy hitters only when it is not.
     - Bench run ``workload`` (heavy hitters checked on every block)
   * - D3
     - Sustained workload with heavy flows and a drain every 2 us. A drain
       at one row beat a cycle takes one issue slot in two of each bank of
       its row; a bank holding a heavy flow (about 0.4 updates a cycle) then
       runs near saturation, its credits run out, and the link lost 36
       cycles in 10,500 (1,993 descriptors per 1,000 cycles against 2,000).
     - serious
     - Row requests every other cycle (one slot in four), queue depth 7. The
       drain takes about 800 cycles, against the limit of 2,000.
     - Bench run ``workload`` (figures ``spread_desc_per_kcycle`` and
       ``drain_cycles``)

ECO 1: hold counter
-------------------

The change request for release 1.2 was read against the specification
before it was accepted, and five faults found there were fixed in the
request itself (rows Q1 to Q5). The plan, the specification's section on
ECO 1, then went to a reviewer who had no part in it and saw only the
specification and the interface (rows E1 to E6). The plan was changed where
it failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - A saturating count sticks at all ones after 2^32 cycles of holding,
       4.09 s at 1.05 GHz, and only a core reset, which abandons the stream
       and empties the heavy-hitter sets, would clear it.
     - serious
     - The count wraps modulo 2^32, as ``BLOCKS_CLOSED`` does, and software
       takes differences.
     - Unit bench of ``fsb_hold_counter`` at widths 4 and 6 (the wrap past
       2^WIDTH); 2^32 cycles are out of reach of a simulation
   * - Q2
     - After an APB reset alone the status registers read 0 until the
       refresh loop's first transfer, which the interface did not say for
       ``STATUS`` and ``BLOCKS_CLOSED``, and a new register would repeat.
     - moderate
     - The interface states it for all three status registers.
     - Bench run ``hold`` (reads of 0 after an APB reset alone until the
       first transfer, then the core's values); APB unit bench
   * - Q3
     - Two tests of release 1.1 expect an error at ``0x00C``: the APB-reset
       case written by the case generator and the APB unit bench.
     - minor
     - The test patch changes those two expectations, and the verification
       document names them with every other changed expectation.
     - Bench run ``reset_apb``; APB unit bench
   * - Q4
     - ``apb_pslverr`` alone tells release 1.2 from 1.1, but a bridge may
       drop it or turn it into a bus error.
     - moderate
     - ``STATUS`` bit 2 reads 1 on release 1.2 once bit 0 reads 1.
     - Bench run ``hold``; model self-test; APB unit bench
   * - Q5
     - "End of initialization" spans three edges before ``desc_ready``
       rises, so a bench that sees only the ports counts 0 where the RTL
       counts up to 3.
     - serious
     - Counting starts in the first cycle after a core reset in which
       ``desc_ready`` is high.
     - Bench run ``hold`` (a descriptor offered throughout the
       initialization pass after every core reset); unit bench of
       ``fsb_hold_counter`` (the armed rule)
   * - E1
     - The plan named the count's gate as the ``ICG`` cell with enable
       ``held``. Nothing then holds it open in reset, so the count's
       synchronous reset never reaches its flops unless a hold came just
       before the reset.
     - serious
     - The RTL uses ``fsb_clock_gate``, which holds the gate open while
       ``rst`` is high, as every gate of the block does. The plan now says
       so.
     - Bench run ``hold`` (a core reset in mid-count reads 0 after it);
       unit bench of ``fsb_hold_counter`` (reset)
   * - E2
     - A difference taken across a reset is wrong: a read of 0 in the window
       after an APB reset, or a restart after a core reset, gives a
       difference near 2^32.
     - moderate
     - The request fixes the reads of 0, so no wait state is added. The
       interface states when a difference is valid (under 4.09 s apart, no
       reset between) and that software reads ``STATUS`` first and uses
       ``HOLD_CYCLES`` only once bit 2 reads 1.
     - Bench run ``hold`` (reads after each reset)
   * - E3
     - Nothing compared the rebuilt start database with the signed-off one,
       so every figure of the change could be taken against a layout that
       was never signed off.
     - moderate
     - The change starts only if the rebuilt final DEF has the digest of
       run r16's, kept in ``eco/``.
     - Every run of the change (``make eco1-start``); seen to fail on a
       copy with one name changed
   * - E4
     - The ``scan_en`` tree's 530 groups hold up to 64 loads each, with
       about 20 free in all, so 100 new loads would overload a group.
     - minor
     - The plan counted two ``scan_en`` buffers for the new loads. As built,
       the new scan enables joined the nearest buffers of the tree, up to 18
       more loads on one, and no buffer was needed.
     - Sign-off's electrical check on the change (passes)
   * - E5
     - The estimate did not balance: new cells on 5,097 sites displace far
       more fill than it counted, and the read multiplexer alone changes
       about 210 register output nets.
     - minor
     - The estimate was redone from the site balance and the changed nets
       before the first run of the change, with the goals at twice it.
     - Sign-off's frozen check and goals on the change
   * - E6
     - The interface said the port timing was the same in both releases,
       while release 1.1's hand-off SDC gave ``sk_tvalid`` -7.2 ps at SS,
       and nothing held the change to the hand-off budgets.
     - minor
     - The interface states 1.1's shortfall. Every port is held to its
       budget under the hand-off SDC at each corner by a check of the
       change's views.
     - ``make eco1-views`` (port budgets); seen to fail on release 1.1's
       views

ECO 2 and ECO 3: spare cells and the metal-only change (release 1.3)
--------------------------------------------------------------------

A review of the change request for release 1.3 found four faults, which
were fixed in the request before it was accepted (rows M1 to M4). The plan,
the specification's sections on ECO 2 and ECO 3, then went to a reviewer
who had no part in it and saw only the specification and the interface
(rows M5 to M9). The plan was changed where it failed. A row whose test or
run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``presetn`` is released after the core's initialization pass and
       software writes nothing. The core then hashes block 0 with its own
       reset copy of the configuration, so a new reset value in the APB
       register alone would leave block 0 and later blocks admitting with
       a threshold of 0.
     - serious
     - The reset value lives in ``RESET_CFG``, which gives both the
       register's reset and the core's reset copy.
     - Bench run with ``presetn`` released after the initialization pass
       and no write (block 0 header and admissions at 4,096 bytes)
   * - M2
     - The flag reads ``sk_tready``, whose cone holds the block's worst
       setup path (+16.2 ps at SS against the +10 ps margin), and the new
       path from the port needs hold delay. A metal-only change can
       neither add nor size a cell, so a tap's load or a hold miss found
       in ECO 3 could not be mended.
     - serious
     - ECO 2 hangs the first delay cell of the drain group on the tap with
       its output open, so its own sign-off carries the load, and places the
       flag's cells and more delay cells beside it. ECO 3 cuts the delay
       chain where hold at FF is met.
     - The tap's setup slack in ECO 2's and ECO 3's sign-off and in the
       hand-off port timing of each; hold at FF on the flag in ECO 3's
       sign-off
   * - M3
     - Spare flops hooked into the scan chains in ECO 2 change their
       neighbours' scan inputs, which the sign-off's ``logic`` keep reads
       as changed logic on start cells.
     - moderate
     - Spare flops stay out of the chains in ECO 2. A spare that a change
       uses joins a chain in that change by a metal edit.
     - ECO 2's frozen check (``logic`` kept)
   * - M4
     - Software writes 0 to ``THRESHOLD_LOW`` after the core reset,
       expecting release 1.2's admission from block 0 on. A write after the
       initialization pass takes effect only from a later marker, so block
       0 still uses 4,096 bytes.
     - minor
     - The interface says that a write made while ``rst_n`` is low reaches
       block 0, and that a later one applies from a later marker.
     - Bench run that writes 0 while ``rst_n`` is held low and then
       releases it (block 0 as release 1.2)
   * - M5
     - The plan joined each spare flop to the nearest leaf of its clock. A
       leaf behind a clock gate (the drain buffer's, for example) clocks
       the flop only when that gate opens, so the stall flag on such a leaf
       misses a beat held for one cycle while the buffer is full.
     - serious
     - Spare flops join only ungated leaves of their clock, at most two a
       leaf.
     - ECO 2's placement report (each spare flop's leaf); the clock and
       next-state items of the equivalence check in ECO 3's sign-off
   * - M6
     - The flag's flop is at the east edge and its status bit's gate at the
       crossing, about 180 um away. An ``SDFHx1`` output over that wire
       gives about 450 ps of transition at SS, over the limit, and no repair
       is possible after the change.
     - serious
     - The drain group's ``BUFx4`` drives the long wire, and a grid
       group's ``BUFx2`` repeats it half way (136.4 and 163.4 ps at SS on
       the layout's extraction, where the ``BUFx4`` alone gave 213.9 ps).
     - Slew and capacitance checks of ECO 3's sign-off; the slew bar of
       ECO 3's finish stage
   * - M7
     - A used spare cut into the nearest scan hop can sit on another leaf
       than the hop's flops, and the new hops then lose the unshared clock
       paths' derate and skew at FF, with no hold cell to add.
     - moderate
     - Each used spare joins a hop between two flops on its own leaf.
     - Hold at FF in shift mode in ECO 3's sign-off; the scan shift run
       through every chain
   * - M8
     - The used spares keep their ``spare_`` names while the new netlist
       names the registers ``u_drain.writer_stalled``,
       ``u_cdc.status_hold[66]`` and ``u_cdc.status_apb[66]``, and the
       crossing's entries in the sign-off name only ``u_cdc.status_hold``
       and ``u_cdc.status_apb``.
     - minor
     - The equivalence checks match registers by function, not name. ECO
       3's configuration names the used spare flops in the crossing's
       entries.
     - Equivalence and crossing checks of ECO 3's sign-off; the project's
       own equivalence run on ECO 3's database
   * - M9
     - The estimate of ECO 2 counted 234 cells where its own groups give
       232, 20 spare flops on ``clk`` where there are 21, and tie nets and
       leaves without the router's neighbours.
     - minor
     - The estimate was corrected before the first run of ECO 2, with the
       goals at twice it.
     - ECO 2's frozen check and goals

ECO 4 (release 1.4)
-------------------

Rows P1 and P2 are the faults that led to ECO 4. The plan, the
specification's section on ECO 4, then went to a reviewer who had no part
in it and saw only the Statement of Work, the plan and the interface's
rules (rows P3 to P5). Row P6 came from working the status direction
through the same way, and a second reading of the plan by the same kind
of reviewer, with a small model of the loop outside the project, found
rows P7 to P11.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Software writes ``THRESHOLD_LOW`` = 0, then writes 51,042 while a
       4-cycle core reset is on, and ``presetn`` falls for 4 ``pclk``
       cycles about 67 to 77 ns after ``rst_n`` rises. The core reset had
       cleared the acknowledge, so the APB side loaded the hold before the
       write landed, and the APB reset's change of the request made the
       core strobe that hold again in the pass. Block 0 used threshold 0,
       a value that the registers did not hold during the pass.
     - serious
     - ECO 4: a round tag beside the hold and a primed flag on the core
       side. The core strobes a round only if the tag equals its own
       acknowledge and it has answered one round since its reset.
     - The configuration sweep of ``reset_both`` (122 placements): fails
       on release 1.3's RTL, passes on ECO 4's
   * - P2
     - Ignoring only the first round after the core reset leaves the
       APB reset's change of the request, which still delivers the stale
       hold.
     - serious
     - The tag test rejects a round whose hold was not loaded on the
       core's last acknowledge.
     - The same sweep, whose ``presetn`` offsets reach past the first
       round after the core reset
   * - P3
     - ``presetn`` falls within about 8 ns of the pass's start (2.7 ns on
       the grade) and software writes a seed in the first cycle after the
       APB reset. The round that the APB side loads after the core's first
       acknowledge carries that write and reaches the core before the pass
       ends, so block 0 uses neither the values from before the APB reset
       nor the reset values.
     - moderate
     - The core takes only values that the registers held after its own
       reset, which this write is. The interface adds that a write made
       after ``presetn`` rises can also reach block 0 in the pass.
     - Not covered by a test. The sweep writes nothing after the APB reset
   * - P4
     - An APB reset that falls in the cycle after the APB side loads the
       hold on the core's acknowledge clears the request, and the round
       passes the tag test, which the plan said never happens.
     - minor
     - The outcome is allowed (the hold was loaded on the core's last
       acknowledge, with values from before the APB reset), and the plan
       now says so.
     - Reasoning only; the sweep steps the write through eight ``pclk``
       phases but does not aim at that cycle
   * - P5
     - ``presetn`` falls within a setup window of the ``pclk`` edge at
       which the hold loads. The hold's enable reads the asynchronously
       asserted reset, so some bits load and others do not, and the
       reset's change of the request can make the core strobe the torn
       hold or read a tag that is still settling.
     - minor
     - Open. The fault was there before ECO 4. A mend needs a copy of the
       APB reset asserted on a ``pclk`` edge for the hold's enable and a
       load state that waits for it, which changes the state machine, so
       it is left for a layout run rather than a metal change.
     - Not covered. RTL simulation cannot show it
   * - P6
     - The same tear on the core side: ``rst_n`` falls within a setup
       window of the ``clk`` edge at which the status hold loads, and the
       reset's clearing of the acknowledge makes the APB side take the
       torn status.
     - minor
     - Open, as P5. The status registers then show one wrong value until
       the next transfer after the core reset.
     - Not covered. RTL simulation cannot show it
   * - P7
     - At power-up ``pclk`` starts late. The APB side's unreset flops hold
       a request of 1 and a tag of 1, the core answers that round after
       its settle without a strobe (primed, acknowledge 1), and the first
       ``pclk`` edge in the APB reset clears the request. The tag still
       equals the acknowledge, so the core strobes a hold that was never
       loaded, and block 0 hashes with it.
     - moderate
     - The tag clears in the APB reset, with the request.
     - Reasoning and a model of the loop outside the project; the bench
       starts both clocks together, so no test
   * - P8
     - The specification's section on the grade still built it from
       release 1.3's patches, so the plan's own failing case would stay
       open on the grade.
     - moderate
     - The grade's copy takes ECO 4's patches, and its section says so.
     - The grade's sign-off bench runs the sweep at 909 ps
   * - P9
     - A core reset shorter than about 30 ns while a round is in flight.
       The APB side takes the status from before the reset, then sees the
       cleared acknowledge after the release and takes the old status
       once more. The interface said the new values come with the first
       transfer after the release.
     - minor
     - The interface now says the new values appear within 200 ns of the
       release, and that a transfer under way when ``rst_n`` fell can
       still bring the old ones just after it.
     - Reasoning and the model above; no test reads ``STATUS`` right
       after a short core reset with a round in flight
   * - P10
     - At power-up ``clk`` starts late. The acknowledge and the status
       hold are unreset, so the APB side can take a status of garbage and
       set ``STATUS`` bits 2 and 4 while the core has never run.
     - minor
     - The interface says that at power-up the status registers are valid
       only once ``clk`` has run through a core reset.
     - Not covered by a test
   * - P11
     - If the acknowledge and the status hold loaded on the strobe rather
       than on the new round, a skipped or rejected round would never be
       answered and the loop would stop.
     - minor
     - They load on the new round, as before ECO 4, and the plan says so.
     - Every bench run (the loop runs on after each skipped first round)

1.10 GHz grade (release 1.4)
----------------------------

The review of release 1.3 left four findings that bear on the grade (rows
L1 to L4), and a review of the request for the grade found six faults,
which were fixed in the request before it was accepted (rows N1 to N6).
The plan, the specification's section on the grade, then went to a
reviewer who had no part in it and saw only the specification, the
interface and the request (rows G1 to G10). The plan was changed where it
failed. A row whose test or run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Under release 1.3's hand-off views the worst register path has +1.3
       ps at SS (no common-path credit) and ``sk_tready`` +5.6 ps. The
       grade takes 43 ps from both, so a plan that does not know where
       that input is registered cannot close it.
     - serious
     - The plan names the cone (the drain's output stage, 263 register
       pins behind 864 cells) and closes it by synthesis at 909 ps and
       repair, with the hand-off views as the judge.
     - Run r34 (the cone at 909 ps); the grade's views' port report at SS,
       TT and FF (``make grade-views``)
   * - L2
     - Logic power of release 1.3 is 33.89 mW against its 33.9 mW bar, an
       estimate, so any later change to the 1.05 GHz part breaks it.
     - moderate
     - The 1.05 GHz part does not change. The grade has its own bar of
       35.5 mW, release 1.3's figure at 1.10 GHz.
     - Release 1.4's run of the 1.05 GHz part (same digests); the grade's
       logic power goal in its sign-off
   * - L3
     - CI takes 33 minutes from a fresh clone, over the 30-minute aim, and
       the grade adds a flow to it.
     - minor
     - The grade's flow runs beside the rest in CI. What it costs is
       measured and written in the README.
     - CI from a fresh clone with the grade beside the rest: 25.7 minutes
       at ``2fe470e`` and 30.1 minutes at ``5c0fd33``, each with other runs
       on the machine (the README)
   * - L4
     - The focused mutants of ECO 3 miss the all-modules bar in 4 of 10
       draws, with five drain survivors answered by a measured margin,
       not a test.
     - minor
     - None here: the tests are locked for the grade, so the survivors
       stay listed.
     - The README's open items
   * - N1
     - Two whole sign-off runs side by side need about 72 GB on a machine
       of 47 GB, and the 1.05 GHz part's databases change at another
       thread count.
     - serious
     - ``make signoff`` runs the whole sign-off runs one after another and
       only the grade's layout beside the 1.05 GHz chain. The 1.05 GHz
       part keeps 8 threads, and the grade pins its own count (8).
     - The release runs' peak memory in their records. Run r38 (14.5 GB
       peak) overlapped a record run once, and the record run was stopped
       for want of memory, so the rule stands as measured.
   * - N2
     - One release run of five configurations takes about 340 minutes,
       over a session's working time.
     - serious
     - Release 1.4 is made by two release runs at one commit: ``make
       release`` for the 1.05 GHz part and ``make grade-release`` for the
       grade.
     - The two release runs and their times (not yet run)
   * - N3
     - A moved M8 or M9 strap breaks the drop-in abstract, because the
       straps are its supply pins.
     - serious
     - The pin contract check compares every pin shape, supplies
       included, with release 1.3's LEF.
     - ``make check-lef-contract`` on the grade's LEF, and its failing
       cases (``make check-lef-contract-cases``, a moved pin and a moved
       strap among them)
   * - N4
     - ECO 2's delay cells on the ``sk_tready`` tap would load the grade's
       tightest input for a flag that is now in the RTL, and joining spare
       flops to chains contradicts ECO 2's plan.
     - moderate
     - The grade leaves the delay cells out and keeps its spare flops out
       of the chains.
     - The grade's spare rule check; the hand-off port timing of
       ``sk_tready``
   * - N5
     - An RTL stage added for speed could pass every check that sign-off
       and CI run while failing the locked unit benches, which nothing
       runs.
     - serious
     - ``make unit-benches`` runs every unit bench on the grade's copy, in
       the grade's checks and in CI.
     - ``make unit-benches`` in ``grade-ci`` and ``grade-checks``, seen to
       fail on a drain with its stall condition inverted
   * - N6
     - The 43 ps cut does not apply to APB and shift budgets, the reset and
       crossing bounds of one core period are written as 952 ps, and a
       power bar from release 1.0's figure would give back release 1.1's
       cut.
     - minor
     - The grade's constraints keep APB and shift budgets, set the bounds
       to 909 ps, and the power bar is 35.5 mW from release 1.3.
     - The grade's constraints, read in the plan; the power goal against
       35.5 mW
   * - G1
     - The baseline of run r34 uses the project's constraints, which give
       common-path credit, so it says nothing of the hand-off views, where
       ``sk_tready`` reads about -37 ps at 909 ps. The grade names no
       stage that times ports in hand-off form, and the ECO stage's
       recovery could spend the credit gap again. Hold cells for the stall
       flag on the port's net would cost the cone setup.
     - serious
     - The plan judges port paths under the hand-off SDC at SS, TT and FF,
       with the ECO stage's 8 ps recovery margin as the guard and a port
       stage as in release 1.2 if a port still misses. Hold cells for the
       flag go on its own side, never on the port's net.
     - The grade's views' port report and port budget check (``make
       grade-views``); hold at FF on ``u_drain.writer_stalled`` in the
       grade's sign-off
   * - G2
     - The plan allowed RVT down to 85%, about 8,000 more LVT cells and
       0.8 mW, and scaled leakage with the clock. With leakage apart the
       grade reads 35.35 mW before any new LVT cell, so the 85% floor
       fails 35.5 mW.
     - serious
     - The plan derives an LVT budget from power (about 1,000 cells more
       than release 1.3) with leakage apart, and reads the Vt split at
       every stage.
     - The grade's sign-off with its logic power goal; the synthesis and
       placement reports of the Vt split in the grade's run records
   * - G3
     - A new tree and new port cells change the clock insertion delay,
       the Liberty arcs and the pin capacitances, so a chip balanced for
       release 1.3 sees other port paths with the grade. The plan also
       named the ``sk_tready`` port buffer among the cells to resize.
     - serious
     - Port buffers are kept from repair. The shapes of the abstract are
       common, its timing is per part: the chip times the part it takes
       with that part's views, and the integration notes give both
       parts' clock latencies side by side.
     - The pin contract check (shapes); both parts' views and the
       integration notes, section 1.10 GHz grade (latencies of both parts)
   * - G4
     - The bank update loop and the tracker are one-cycle loops. Skew on
       the tracker's ``order`` registers is taken back from their own
       launch paths, and the plan had no RTL fallback that keeps every
       latency.
     - moderate
     - Skew only on registers shown to launch into no failing path, none
       on the tracker. A latency-neutral patch is named as the last
       means, written only if a class misses after the tree.
     - The grade's timing by class after the tree and after routing (the
       grade's run records)
   * - G5
     - Spares put in before the tree become sinks, and the second stitch in
       clock tree order, or the ``scan_en`` tree, could take them into the
       chains or untie their enables. A fresh netlist renames nets, so
       anchors by net name fail.
     - moderate
     - Spares go in after the first stitch and the ``scan_en`` tree, the
       second stitch leaves them out, and groups anchor on instance
       patterns and ports.
     - The grade's spare rule check on its routed and final DEF; the scan
       shift through every chain
   * - G6
     - If the shared budget file wrote the scan delays as literals, the
       grade would time scan at 380.8 ps, and if it derived every delay
       from the period, the descriptor and stream budgets would shrink.
     - moderate
     - None needed in the files: the shared file writes the descriptor,
       stream and APB delays as literals and the scan delays as 40% of the
       mode's period. The plan now lists each constraint and its source.
     - The grade's sign-off ``sdc`` check; the views' hand-off SDC of each
       corner
   * - G7
     - ``HOLD_CYCLES`` wraps after 3.90 s at 1.10 GHz, and the interface
       allowed reads 4.09 s apart. The grade reads the same ``STATUS``, so
       software cannot tell the parts apart.
     - moderate
     - The interface gives the read interval as under 2^32 cycles (3.90 s
       on either part), the clock of each part, and says that the grade is
       known from outside the block.
     - The interface, sections Hold count and Releases
   * - G8
     - The M8 and M9 straps are fixed while every current rises by at
       least 5%, and the plan gave no drop figure.
     - moderate
     - Release 1.3 reads 1.11%, so the grade should read about 1.2%
       against 3%.
     - The grade's sign-off ``ir`` check
   * - G9
     - A netlist mapped for 909 ps could outgrow the outline, which cannot
       change.
     - moderate
     - The grade's first netlist places at the same 61% as release 1.3's.
     - The grade's floorplan check and placement report; its congestion
       after global routing
   * - G10
     - The synchronizers lose 43 ps of resolution time, and the plan gave
       neither an MTBF nor the reasons for the one-period bounds.
     - minor
     - The plan derives the bounds. No MTBF is computed, because the
       kit's Liberty gives no resolution time constant; this stays open.
     - The grade's sign-off ``crossings`` check (structure only); MTBF not
       covered
