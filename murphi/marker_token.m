-- Close-marker path at message level. The dispatch sends beats and markers
-- into per-bank queues under credit control, each bank issues in order and
-- retires its token once its earlier writes are done, and the drain engine
-- drains the closed copy once every bank has retired. Every message is a
-- slot that one rule fills and another empties, so any part may stall for
-- any time, the drain engine behind a stalled writer included.

const
  BANKS : 2;

  -- The queue is cut to two entries. The credit return holds at most two
  -- pulses in flight, which a two-entry queue never exceeds.
  QUEUE_DEPTH : 2;
  CREDIT_SLOTS : 2;

  -- R1 to R3, the operations whose writes are not yet in the SRAM
  PIPELINE_DEPTH : 3;

type
  bank_t : scalarset(BANKS);
  copy_t : scalarset(2);
  block_t : 0..1;
  queue_count_t : 0..QUEUE_DEPTH;
  pipeline_count_t : 0..PIPELINE_DEPTH;
  credit_t : 0..QUEUE_DEPTH;
  pulse_count_t : 0..CREDIT_SLOTS;

  beat_kind_t : enum { NO_BEAT, UPDATE_BEAT, MARKER_BEAT };
  op_kind_t : enum { UPDATE, TOKEN_ONLY, DRAIN };
  drain_state_t : enum { DRAIN_IDLE, WAIT_TOKENS, DRAINING };

  beat_t : record
    kind : beat_kind_t;
    targets : array [bank_t] of boolean;
  end;

  -- queue entry or pipeline operation, with its reference block number
  op_t : record
    kind : op_kind_t;
    token : boolean;
    copy : copy_t;
    block : block_t;
  end;

  bank_state_t : record
    queue : array [0..QUEUE_DEPTH-1] of op_t;
    queue_count : queue_count_t;
    pipeline : array [0..PIPELINE_DEPTH-1] of op_t;
    pipeline_count : pipeline_count_t;
    drained : array [copy_t] of boolean;
  end;

  channels_t : record
    credit_pulses : pulse_count_t;
    token_retired : boolean;
    drain_request : boolean;
    drain_result : boolean;
  end;

var
  -- dispatch
  head : beat_t;
  credits : array [bank_t] of credit_t;
  active_copy : copy_t;
  open_block : block_t;
  drain_busy : boolean;

  -- banks and the messages between them and the rest
  banks : array [bank_t] of bank_state_t;
  channels : array [bank_t] of channels_t;
  drain_done : boolean;

  -- drain engine
  drain_state : drain_state_t;
  closed_copy : copy_t;
  retired : array [bank_t] of boolean;
  requested : array [bank_t] of boolean;
  returned : array [bank_t] of boolean;

  -- reference block that owns each copy
  owner : array [copy_t] of block_t;

function other_copy(copy : copy_t) : copy_t;
begin
  for c : copy_t do
    if c != copy then
      return c;
    endif;
  endfor;
end;

function holds_block(b : bank_t; block : block_t) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < banks[b].queue_count then
      if banks[b].queue[i].kind = UPDATE & banks[b].queue[i].block = block then
        return true;
      endif;
    endif;
  endfor;
  for i : 0..PIPELINE_DEPTH-1 do
    if i < banks[b].pipeline_count then
      if banks[b].pipeline[i].kind = UPDATE & banks[b].pipeline[i].block = block then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push_entry(b : bank_t; kind : op_kind_t; token : boolean);
begin
  assert credits[b] > 0 "entry sent without a credit";
  assert banks[b].queue_count < QUEUE_DEPTH "bank queue overflow";
  alias tail : banks[b].queue[banks[b].queue_count] do
    tail.kind := kind;
    tail.token := token;
    tail.copy := active_copy;
    tail.block := open_block;
  endalias;
  banks[b].queue_count := banks[b].queue_count + 1;
  credits[b] := credits[b] - 1;
end;

procedure retire_token(b : bank_t);
begin
  assert !channels[b].token_retired "second token_retired before the first was taken";
  channels[b].token_retired := true;
end;

function beat_ready() : boolean;
begin
  if head.kind = MARKER_BEAT then
    if drain_busy then
      return false;
    endif;
    return forall b : bank_t do credits[b] > 0 endforall;
  endif;
  return forall b : bank_t do !head.targets[b] | credits[b] > 0 endforall;
end;

startstate
begin
  undefine head;
  head.kind := NO_BEAT;
  for b : bank_t do
    credits[b] := QUEUE_DEPTH;
  endfor;
  for c : copy_t do
    active_copy := c;
  endfor;
  open_block := 0;
  drain_busy := false;

  undefine banks;
  for b : bank_t do
    banks[b].queue_count := 0;
    banks[b].pipeline_count := 0;
    for c : copy_t do
      banks[b].drained[c] := c != active_copy;
    endfor;
    channels[b].credit_pulses := 0;
    channels[b].token_retired := false;
    channels[b].drain_request := false;
    channels[b].drain_result := false;
  endfor;
  drain_done := false;

  drain_state := DRAIN_IDLE;
  undefine closed_copy;
  undefine retired;
  undefine requested;
  undefine returned;

  undefine owner;
  owner[active_copy] := 0;
end;

-- dispatch head, a single bank when first equals second
ruleset first : bank_t; second : bank_t do
  rule "next beat: updates"
    head.kind = NO_BEAT
  ==>
  begin
    head.kind := UPDATE_BEAT;
    for t : bank_t do
      head.targets[t] := t = first | t = second;
    endfor;
  end;

  rule "next beat: marker with updates"
    head.kind = NO_BEAT
  ==>
  begin
    head.kind := MARKER_BEAT;
    for t : bank_t do
      head.targets[t] := t = first | t = second;
    endfor;
  end;
endruleset;

rule "next beat: updates to every bank"
  head.kind = NO_BEAT
==>
begin
  head.kind := UPDATE_BEAT;
  for t : bank_t do
    head.targets[t] := true;
  endfor;
end;

rule "next beat: marker with updates to every bank"
  head.kind = NO_BEAT
==>
begin
  head.kind := MARKER_BEAT;
  for t : bank_t do
    head.targets[t] := true;
  endfor;
end;

rule "next beat: marker with tokens only"
  head.kind = NO_BEAT
==>
begin
  head.kind := MARKER_BEAT;
  for t : bank_t do
    head.targets[t] := false;
  endfor;
end;

-- dispatch send
rule "dispatch sends an update beat"
  head.kind = UPDATE_BEAT & beat_ready()
==>
begin
  for b : bank_t do
    if head.targets[b] then
      push_entry(b, UPDATE, false);
    endif;
  endfor;
  undefine head;
  head.kind := NO_BEAT;
end;

-- The marker's own updates carry the old copy and the closing block, and the
-- token rides on each bank's last entry of the beat. The drain engine is
-- armed in the same step, ahead of any token that could retire.
rule "dispatch sends a marker"
  head.kind = MARKER_BEAT & beat_ready()
==>
var
  next_copy : copy_t;
begin
  for b : bank_t do
    if head.targets[b] then
      push_entry(b, UPDATE, true);
    else
      push_entry(b, TOKEN_ONLY, true);
    endif;
  endfor;

  assert drain_state = DRAIN_IDLE "marker sent while the previous drain runs";
  drain_state := WAIT_TOKENS;
  closed_copy := active_copy;
  for b : bank_t do
    retired[b] := false;
  endfor;

  next_copy := other_copy(active_copy);
  for b : bank_t do
    assert banks[b].drained[next_copy] "new block opened on a copy that was not drained";
    banks[b].drained[next_copy] := false;
  endfor;
  open_block := 1 - open_block;
  owner[next_copy] := open_block;
  active_copy := next_copy;
  drain_busy := true;

  undefine head;
  head.kind := NO_BEAT;
end;

-- credit return
ruleset b : bank_t do
  rule "credit pulse reaches the dispatch"
    channels[b].credit_pulses > 0
  ==>
  begin
    assert credits[b] < QUEUE_DEPTH "credit overflows the counter";
    credits[b] := credits[b] + 1;
    channels[b].credit_pulses := channels[b].credit_pulses - 1;
  end;
endruleset;

-- banks
ruleset b : bank_t do
  rule "bank issues its queue head"
    !channels[b].drain_request & banks[b].queue_count > 0
    & banks[b].pipeline_count < PIPELINE_DEPTH
  ==>
  begin
    alias bank : banks[b] do
      bank.pipeline[bank.pipeline_count] := bank.queue[0];
      bank.pipeline_count := bank.pipeline_count + 1;
      for i : 0..QUEUE_DEPTH-2 do
        if i + 1 < bank.queue_count then
          bank.queue[i] := bank.queue[i + 1];
        endif;
      endfor;
      undefine bank.queue[bank.queue_count - 1];
      bank.queue_count := bank.queue_count - 1;
    endalias;
    assert channels[b].credit_pulses < CREDIT_SLOTS "credit return overflow";
    channels[b].credit_pulses := channels[b].credit_pulses + 1;
  end;

  rule "bank takes a drain request"
    channels[b].drain_request & banks[b].pipeline_count < PIPELINE_DEPTH
  ==>
  begin
    assert drain_state = DRAINING "drain request with no drain running";
    assert !holds_block(b, owner[closed_copy])
      "drain request to a bank that still holds updates of the closing block";
    alias bank : banks[b] do
      alias op : bank.pipeline[bank.pipeline_count] do
        undefine op;
        op.kind := DRAIN;
        op.token := false;
        op.copy := closed_copy;
      endalias;
      bank.pipeline_count := bank.pipeline_count + 1;
      bank.drained[closed_copy] := true;
    endalias;
    channels[b].drain_request := false;
  end;

  rule "bank completes its oldest operation"
    banks[b].pipeline_count > 0
  ==>
  var
    op : op_t;
  begin
    alias bank : banks[b] do
      op := bank.pipeline[0];
      for i : 0..PIPELINE_DEPTH-2 do
        if i + 1 < bank.pipeline_count then
          bank.pipeline[i] := bank.pipeline[i + 1];
        endif;
      endfor;
      undefine bank.pipeline[bank.pipeline_count - 1];
      bank.pipeline_count := bank.pipeline_count - 1;

      switch op.kind
        case UPDATE:
          assert !bank.drained[op.copy] "update written after its copy was drained";
          assert owner[op.copy] = op.block "update written into another block's copy";
          if op.token then
            retire_token(b);
          endif;
        case TOKEN_ONLY:
          retire_token(b);
        case DRAIN:
          assert !channels[b].drain_result "second drain result before the first was taken";
          channels[b].drain_result := true;
      endswitch;
    endalias;
  end;
endruleset;

-- drain engine
ruleset b : bank_t do
  rule "drain engine takes token_retired"
    channels[b].token_retired
  ==>
  begin
    assert drain_state = WAIT_TOKENS "token_retired while the drain engine is not waiting";
    assert !retired[b] "token retired twice for one marker";
    retired[b] := true;
    channels[b].token_retired := false;
    if forall t : bank_t do retired[t] endforall then
      drain_state := DRAINING;
      for t : bank_t do
        requested[t] := false;
        returned[t] := false;
      endfor;
    endif;
  end;

  rule "drain engine sends a drain request"
    drain_state = DRAINING & !requested[b]
  ==>
  begin
    assert forall t : bank_t do retired[t] endforall "drain started before every token retired";
    assert !channels[b].drain_request "drain request slot already full";
    channels[b].drain_request := true;
    requested[b] := true;
  end;

  rule "drain engine takes a drain result"
    channels[b].drain_result
  ==>
  begin
    assert drain_state = DRAINING & requested[b] & !returned[b]
      "drain result that was not requested";
    returned[b] := true;
    channels[b].drain_result := false;
    if forall t : bank_t do returned[t] endforall then
      drain_state := DRAIN_IDLE;
      undefine closed_copy;
      undefine retired;
      undefine requested;
      undefine returned;
      assert !drain_done "drain end signalled twice";
      drain_done := true;
    endif;
  end;
endruleset;

rule "dispatch sees the drain end"
  drain_done
==>
begin
  assert drain_busy "drain end with no marker outstanding";
  drain_busy := false;
  drain_done := false;
end;

-- checks
invariant "credits, queue entries and pulses in flight add up to the queue depth"
  forall b : bank_t do
    credits[b] + banks[b].queue_count + channels[b].credit_pulses = QUEUE_DEPTH
  endforall;

invariant "closed copy is drained before the next marker"
  !drain_busy -> forall b : bank_t do banks[b].drained[other_copy(active_copy)] endforall;

liveness "every marker's drain ends and every queue empties"
  !drain_busy & drain_state = DRAIN_IDLE & !drain_done
  & forall b : bank_t do
      banks[b].queue_count = 0 & banks[b].pipeline_count = 0
      & channels[b].credit_pulses = 0 & !channels[b].token_retired
      & !channels[b].drain_request & !channels[b].drain_result
    endforall;

-- patterns that must be reached
cover "marker waits at the head while the drain runs"
  head.kind = MARKER_BEAT & drain_busy & drain_state = DRAINING;

cover "marker waits while the drain engine holds a request back"
  head.kind = MARKER_BEAT & drain_state = DRAINING
  & exists b : bank_t do !requested[b] endexists;

cover "one bank retired while the other still holds closing updates"
  drain_state = WAIT_TOKENS
  & exists b : bank_t do retired[b] endexists
  & exists b : bank_t do holds_block(b, owner[closed_copy]) endexists;

cover "drain taken while updates of the next block wait in that bank"
  exists b : bank_t do
    banks[b].pipeline_count > 0
    & banks[b].pipeline[banks[b].pipeline_count - 1].kind = DRAIN
    & holds_block(b, open_block)
  endexists;

cover "every credit of a bank in use"
  exists b : bank_t do credits[b] = 0 endexists;
