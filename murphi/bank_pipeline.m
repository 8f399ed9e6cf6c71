-- One fsb_bank update pipeline, edge by edge. Every rule firing is one rising
-- clock edge, for which the environment picks the queue write, the DRAIN
-- request and the completion pop, and the bank loads R1 to R4, the completion
-- queue, the drain result and the token pulse from the state before the edge.
-- A ghost array holds the value each bucket must have, in issue order, and
-- every written word, drain result and pop is checked against it.

const
  SLOTS : 2;
  COUNT_MAX : 3;

  -- Smaller than the bank's queue and completion queue. Two entries already
  -- feed an issue on every edge, and 4 completion slots are the fewest that
  -- allow it when the merger pops on the edge after a result is written, so
  -- both stalls are reached in fewer states.
  QUEUE_DEPTH : 2;
  COMPLETION_DEPTH : 4;

  -- Set to false for a forwarding window of R3 alone. The x,y,x pattern then
  -- reads the SRAM on the edge that writes the first x and loses its update.
  FORWARD_FROM_R4 : true;

type
  copy_t : scalarset(2);
  slot_t : scalarset(SLOTS);
  count_t : 0..COUNT_MAX;
  increment_t : 1..2;
  queue_count_t : 0..QUEUE_DEPTH;
  completion_count_t : 0..COMPLETION_DEPTH;
  in_flight_t : 0..COMPLETION_DEPTH+2;
  work_t : 0..5*QUEUE_DEPTH+COMPLETION_DEPTH+8+6*SLOTS+1;

  -- issue rank among the UPDATEs still waiting for their pop
  rank_t : 0..COMPLETION_DEPTH-1;

  kind_t : enum { OP_NONE, OP_UPDATE, OP_DRAIN, OP_TOKEN };
  offer_t : enum { NO_ENTRY, UPDATE_ENTRY, MARKER_UPDATE, MARKER_TOKEN };
  phase_t : enum { OPEN, CLOSING, DRAINING };

  entry_t : record
    kind : kind_t;
    token : boolean;
    copy : copy_t;
    slot : slot_t;
    increment : increment_t;
  end;

  -- R1 and R2
  stage_t : record
    kind : kind_t;
    token : boolean;
    copy : copy_t;
    slot : slot_t;
    increment : increment_t;
    read_data : count_t;
    expected : count_t;
    rank : rank_t;
  end;

  -- R3
  write_stage_t : record
    writes : boolean;
    token : boolean;
    copy : copy_t;
    slot : slot_t;
    word : count_t;
  end;

  -- R4
  history_t : record
    valid : boolean;
    copy : copy_t;
    slot : slot_t;
    word : count_t;
  end;

  drain_result_t : record
    valid : boolean;
    word : count_t;
  end;

  bucket_array_t : array [copy_t] of array [slot_t] of count_t;

  bank_t : record
    queue : array [0..QUEUE_DEPTH-1] of entry_t;
    queue_count : queue_count_t;
    r1 : stage_t;
    r2 : stage_t;
    r3 : write_stage_t;
    r4 : history_t;
    completion : array [0..COMPLETION_DEPTH-1] of rank_t;
    completion_count : completion_count_t;
    drain_result : drain_result_t;
    token_retired : boolean;
    sram : bucket_array_t;
  end;

  -- dispatch and drain engine as seen by this bank, with the reference
  source_t : record
    active_copy : copy_t;
    phase : phase_t;
    drained : array [slot_t] of boolean;
    drain_last_edge : boolean;
    ghost : bucket_array_t;
  end;

  input_t : record
    offer : offer_t;
    offer_slot : slot_t;
    offer_increment : increment_t;
    drain_request : boolean;
    drain_slot : slot_t;
    pop : boolean;
  end;

var
  bank : bank_t;
  source : source_t;

-- functions
function other_copy(copy : copy_t) : copy_t;
begin
  for c : copy_t do
    if c != copy then
      return c;
    endif;
  endfor;
end;

function saturating_add(base : count_t; increment : increment_t) : count_t;
begin
  return base + increment > COUNT_MAX ? COUNT_MAX : base + increment;
end;

function writer(kind : kind_t) : boolean;
begin
  return kind = OP_UPDATE | kind = OP_DRAIN;
end;

function updates_in_flight(b : bank_t) : in_flight_t;
var
  count : in_flight_t;
begin
  count := b.completion_count;
  if b.r1.kind = OP_UPDATE then
    count := count + 1;
  endif;
  if b.r2.kind = OP_UPDATE then
    count := count + 1;
  endif;
  return count;
end;

function bucket_in_flight(b : bank_t; copy : copy_t; slot : slot_t) : boolean;
begin
  return (writer(b.r1.kind) & b.r1.copy = copy & b.r1.slot = slot)
       | (writer(b.r2.kind) & b.r2.copy = copy & b.r2.slot = slot)
       | (b.r3.writes & b.r3.copy = copy & b.r3.slot = slot);
end;

function idle(b : bank_t; e : source_t) : boolean;
begin
  return e.phase = OPEN & b.queue_count = 0 & b.completion_count = 0
       & b.r1.kind = OP_NONE & b.r2.kind = OP_NONE & !b.r3.writes;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.kind := OP_NONE;
  stage.token := false;
end;

-- one rising edge
procedure clock_edge(var b : bank_t; var e : source_t; input : input_t);
var
  next_r1 : stage_t;
  next_r2 : stage_t;
  next_r3 : write_stage_t;
  base : count_t;
  closed : copy_t;
  can_issue : boolean;
  older : in_flight_t;
  all_drained : boolean;
begin
  closed := other_copy(e.active_copy);
  can_issue := updates_in_flight(b) < COMPLETION_DEPTH;

  -- completion pop, ranks move up by one
  if input.pop then
    assert b.completion[0] = 0 "completion leaves out of issue order";
    for i : 0..COMPLETION_DEPTH-2 do
      if i + 1 < b.completion_count then
        b.completion[i] := b.completion[i + 1] - 1;
      endif;
    endfor;
    undefine b.completion[b.completion_count - 1];
    b.completion_count := b.completion_count - 1;
    if b.r1.kind = OP_UPDATE then
      b.r1.rank := b.r1.rank - 1;
    endif;
    if b.r2.kind = OP_UPDATE then
      b.r2.rank := b.r2.rank - 1;
    endif;
  endif;
  older := updates_in_flight(b);

  -- ownership of the closed copy
  if b.r3.writes & b.r3.copy = closed
     & (e.phase = OPEN | (e.phase = DRAINING & e.drained[b.r3.slot])) then
    assert b.r3.word = 0 "update written into a drained bucket";
  endif;

  -- add stage, R2 to R3
  undefine next_r3;
  next_r3.writes := false;
  next_r3.token := b.r2.token;
  undefine b.drain_result;
  b.drain_result.valid := false;
  if writer(b.r2.kind) then
    base := b.r2.read_data;
    if b.r3.writes & b.r3.copy = b.r2.copy & b.r3.slot = b.r2.slot then
      base := b.r3.word;
    elsif FORWARD_FROM_R4 & b.r4.valid
          & b.r4.copy = b.r2.copy & b.r4.slot = b.r2.slot then
      base := b.r4.word;
    endif;

    next_r3.writes := true;
    next_r3.copy := b.r2.copy;
    next_r3.slot := b.r2.slot;
    if b.r2.kind = OP_UPDATE then
      next_r3.word := saturating_add(base, b.r2.increment);
      assert next_r3.word = b.r2.expected "written word differs from the reference";
      assert b.completion_count < COMPLETION_DEPTH "completion queue overflow";
      b.completion[b.completion_count] := b.r2.rank;
      b.completion_count := b.completion_count + 1;
    else
      assert base = b.r2.expected "drain result differs from the block total";
      next_r3.word := 0;
      b.drain_result.valid := true;
      b.drain_result.word := base;
    endif;
  endif;

  -- read stage, R1 to R2, word sampled before this edge's write
  next_r2 := b.r1;
  if writer(b.r1.kind) then
    next_r2.read_data := b.sram[b.r1.copy][b.r1.slot];
  endif;

  -- issue, maintenance request first
  clear_stage(next_r1);
  if input.drain_request then
    next_r1.kind := OP_DRAIN;
    next_r1.copy := closed;
    next_r1.slot := input.drain_slot;
    next_r1.expected := e.ghost[closed][input.drain_slot];
    e.ghost[closed][input.drain_slot] := 0;
    e.drained[input.drain_slot] := true;
  elsif b.queue_count > 0 & can_issue then
    alias head : b.queue[0] do
      next_r1.kind := head.kind;
      next_r1.token := head.token;
      if head.kind = OP_UPDATE then
        next_r1.copy := head.copy;
        next_r1.slot := head.slot;
        next_r1.increment := head.increment;
        e.ghost[head.copy][head.slot] :=
          saturating_add(e.ghost[head.copy][head.slot], head.increment);
        next_r1.expected := e.ghost[head.copy][head.slot];
        next_r1.rank := older;
      endif;
    endalias;
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < b.queue_count then
        b.queue[i] := b.queue[i + 1];
      endif;
    endfor;
    undefine b.queue[b.queue_count - 1];
    b.queue_count := b.queue_count - 1;
  endif;

  -- write stage, R3 to SRAM and R4
  if b.r3.writes then
    b.sram[b.r3.copy][b.r3.slot] := b.r3.word;
    b.r4.valid := true;
    b.r4.copy := b.r3.copy;
    b.r4.slot := b.r3.slot;
    b.r4.word := b.r3.word;
  else
    undefine b.r4;
    b.r4.valid := false;
  endif;

  -- token pulse
  b.token_retired := b.r3.token;
  if b.r3.token then
    assert e.phase = CLOSING "token retired with no marker open";
    for s : slot_t do
      assert b.sram[closed][s] = e.ghost[closed][s]
        "token retired before a write of the closing block took effect";
    endfor;
  endif;

  b.r1 := next_r1;
  b.r2 := next_r2;
  b.r3 := next_r3;

  -- queue write from the crossbar
  if input.offer != NO_ENTRY then
    alias tail : b.queue[b.queue_count] do
      undefine tail;
      tail.kind := input.offer = MARKER_TOKEN ? OP_TOKEN : OP_UPDATE;
      tail.token := input.offer != UPDATE_ENTRY;
      if input.offer != MARKER_TOKEN then
        tail.copy := e.active_copy;
        tail.slot := input.offer_slot;
        tail.increment := input.offer_increment;
      endif;
    endalias;
    b.queue_count := b.queue_count + 1;
    if input.offer != UPDATE_ENTRY then
      e.active_copy := closed;
      e.phase := CLOSING;
    endif;
  endif;

  -- drain engine
  e.drain_last_edge := input.drain_request;
  if e.phase = CLOSING & b.token_retired then
    e.phase := DRAINING;
    for s : slot_t do
      e.drained[s] := false;
    endfor;
  elsif e.phase = DRAINING then
    all_drained := true;
    for s : slot_t do
      if !e.drained[s] then
        all_drained := false;
      endif;
    endfor;
    if all_drained & b.r1.kind != OP_DRAIN & b.r2.kind != OP_DRAIN then
      e.phase := OPEN;
      undefine e.drained;
    endif;
  endif;
end;

-- Progress is shown with a ranking. The cooperative edge takes no new
-- entry, pops whenever a completion waits and sends a DRAIN whenever one is
-- allowed. It is enabled in every state, and firing it from any state other
-- than idle must lower the work count, so idle is reachable from every state.
function work_left(b : bank_t; e : source_t) : work_t;
var
  work : work_t;
begin
  work := 5 * b.queue_count + b.completion_count;
  if b.r1.kind != OP_NONE then
    work := work + 4;
  endif;
  if b.r2.kind != OP_NONE then
    work := work + 3;
  endif;
  if b.r3.writes | b.r3.token then
    work := work + 1;
  endif;
  switch e.phase
    case CLOSING:
      work := work + 6 * SLOTS + 1;
    case DRAINING:
      for s : slot_t do
        if !e.drained[s] then
          work := work + 6;
        endif;
      endfor;
      if e.drain_last_edge then
        work := work + 1;
      endif;
    else
  endswitch;
  return work;
end;

-- environment choices
function offer_allowed(offer : offer_t) : boolean;
begin
  return offer = NO_ENTRY
       | (bank.queue_count < QUEUE_DEPTH
          & (offer = UPDATE_ENTRY | source.phase = OPEN));
end;

function drain_allowed(e : source_t; slot : slot_t) : boolean;
begin
  return e.phase = DRAINING & !e.drain_last_edge & !e.drained[slot];
end;

function pop_allowed(pop : boolean) : boolean;
begin
  return !pop | bank.completion_count > 0;
end;

function cooperative(offer : offer_t; drain_request : boolean;
                     pop : boolean) : boolean;
var
  drain_possible : boolean;
begin
  drain_possible := false;
  for s : slot_t do
    if drain_allowed(source, s) then
      drain_possible := true;
    endif;
  endfor;
  return offer = NO_ENTRY & drain_request = drain_possible
       & pop = (bank.completion_count > 0);
end;

procedure run_edge(offer : offer_t; slot : slot_t; increment : increment_t;
                   drain_request : boolean; drain_slot : slot_t; pop : boolean);
var
  input : input_t;
  checked : boolean;
  work_before : work_t;
begin
  checked := cooperative(offer, drain_request, pop) & !idle(bank, source);
  if checked then
    work_before := work_left(bank, source);
  endif;

  undefine input;
  input.offer := offer;
  if offer = UPDATE_ENTRY | offer = MARKER_UPDATE then
    input.offer_slot := slot;
    input.offer_increment := increment;
  endif;
  input.drain_request := drain_request;
  if drain_request then
    input.drain_slot := drain_slot;
  endif;
  input.pop := pop;
  clock_edge(bank, source, input);

  if checked then
    assert work_left(bank, source) < work_before
      "cooperative edge makes no progress towards idle";
  endif;
end;

startstate
begin
  undefine bank;
  bank.queue_count := 0;
  clear_stage(bank.r1);
  clear_stage(bank.r2);
  bank.r3.writes := false;
  bank.r3.token := false;
  bank.r4.valid := false;
  bank.completion_count := 0;
  bank.drain_result.valid := false;
  bank.token_retired := false;

  undefine source;
  for c : copy_t do
    source.active_copy := c;
    for s : slot_t do
      bank.sram[c][s] := 0;
      source.ghost[c][s] := 0;
    endfor;
  endfor;
  source.phase := OPEN;
  source.drain_last_edge := false;
end;

-- Rule parameters that an edge does not use are left out of its rule, so
-- every distinct edge fires once.
ruleset pop : boolean do
  ruleset offer : offer_t; slot : slot_t; increment : increment_t do
    rule "edge, push update"
      pop_allowed(pop) & (offer = UPDATE_ENTRY | offer = MARKER_UPDATE)
      & offer_allowed(offer)
    ==>
    var
      unused : slot_t;
    begin
      run_edge(offer, slot, increment, false, unused, pop);
    end;
  endruleset;

  rule "edge, push token"
    pop_allowed(pop) & offer_allowed(MARKER_TOKEN)
  ==>
  var
    unused : slot_t;
  begin
    run_edge(MARKER_TOKEN, unused, 1, false, unused, pop);
  end;

  ruleset drain_slot : slot_t do
    ruleset slot : slot_t; increment : increment_t do
      rule "edge, drain, push update"
        pop_allowed(pop) & drain_allowed(source, drain_slot)
        & offer_allowed(UPDATE_ENTRY)
      ==>
      begin
        run_edge(UPDATE_ENTRY, slot, increment, true, drain_slot, pop);
      end;
    endruleset;

    rule "edge, drain"
      pop_allowed(pop) & drain_allowed(source, drain_slot)
    ==>
    begin
      run_edge(NO_ENTRY, drain_slot, 1, true, drain_slot, pop);
    end;
  endruleset;

  rule "edge"
    pop_allowed(pop)
  ==>
  var
    unused : slot_t;
  begin
    run_edge(NO_ENTRY, unused, 1, false, unused, pop);
  end;
endruleset;

-- checks
invariant "idle bucket holds its reference value"
  forall c : copy_t do
    forall s : slot_t do
      bucket_in_flight(bank, c, s) | bank.sram[c][s] = source.ghost[c][s]
    endforall
  endforall;

invariant "drained copy stays zero until the next marker"
  source.phase = OPEN ->
    forall s : slot_t do
      source.ghost[other_copy(source.active_copy)][s] = 0
      & (bucket_in_flight(bank, other_copy(source.active_copy), s)
         | bank.sram[other_copy(source.active_copy)][s] = 0)
    endforall;

-- patterns that must be reached
cover "x,y,x,y in flight"
  bank.r1.kind = OP_UPDATE & bank.r2.kind = OP_UPDATE
  & bank.r3.writes & bank.r4.valid
  & bank.r1.copy = bank.r3.copy & bank.r1.slot = bank.r3.slot
  & bank.r2.copy = bank.r4.copy & bank.r2.slot = bank.r4.slot
  & !(bank.r1.copy = bank.r2.copy & bank.r1.slot = bank.r2.slot);

-- With two slots a copy the third bucket is one of the closed copy.
cover "x,y,z,x in flight"
  bank.r1.kind = OP_UPDATE & writer(bank.r2.kind)
  & bank.r3.writes & bank.r4.valid
  & bank.r1.copy = bank.r4.copy & bank.r1.slot = bank.r4.slot
  & !(bank.r1.copy = bank.r2.copy & bank.r1.slot = bank.r2.slot)
  & !(bank.r1.copy = bank.r3.copy & bank.r1.slot = bank.r3.slot)
  & !(bank.r2.copy = bank.r3.copy & bank.r2.slot = bank.r3.slot);

cover "x,x,x forwards from R3 over R4"
  bank.r2.kind = OP_UPDATE & bank.r3.writes & bank.r4.valid
  & bank.r2.copy = bank.r3.copy & bank.r2.slot = bank.r3.slot
  & bank.r2.copy = bank.r4.copy & bank.r2.slot = bank.r4.slot;

cover "drain between updates of the same slot in the open copy"
  bank.r2.kind = OP_DRAIN & bank.r1.kind = OP_UPDATE & bank.r3.writes
  & bank.r1.slot = bank.r2.slot & bank.r3.slot = bank.r2.slot
  & bank.r3.copy != bank.r2.copy;

cover "drain returns a saturated total"
  bank.drain_result.valid & bank.drain_result.word = COUNT_MAX;

cover "token retires with updates of the open block in flight"
  bank.token_retired & bank.r1.kind = OP_UPDATE & bank.r2.kind = OP_UPDATE;

cover "queue head held by a full completion queue"
  bank.queue_count > 0 & updates_in_flight(bank) = COMPLETION_DEPTH;

cover "queue head held by a drain request"
  bank.queue_count > 0 & bank.r1.kind = OP_DRAIN & source.drain_last_edge;
