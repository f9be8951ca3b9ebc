-- sizes
const
  SEQ_MOD : 4;
  RING : 2;

type
  peer_t : scalarset(2);
  seq_t : 0..SEQ_MOD-1;
  ring_t : 0..RING-1;
  kind_t : enum { close, send, ack, nak, expiry, restart };

  state_t : record
    base : seq_t;
    next : seq_t;
    send : seq_t;
  end;

  event_t : record
    peer : peer_t;
    kind : kind_t;
    value : seq_t;
  end;

  modify_stage_t : record
    valid : boolean;
    event : event_t;
    operand : state_t;
    expected : state_t;
  end;

  write_stage_t : record
    valid : boolean;
    event : event_t;
    result : state_t;
  end;

var
  macro : array [peer_t] of state_t;
  head : array [peer_t] of ring_t;
  ring : array [peer_t] of array [ring_t] of seq_t;
  reference : array [peer_t] of state_t;
  modify_stage : modify_stage_t;
  write_stage : write_stage_t;

function distance(low : seq_t; value : seq_t) : seq_t;
begin
  return (value + SEQ_MOD - low) % SEQ_MOD;
end;

function inside(value : seq_t; low : seq_t; high : seq_t) : boolean;
begin
  return distance(low, value) <= distance(low, high);
end;

-- one event applied at once
function apply(event : event_t; old : state_t) : state_t;
var
  new : state_t;
begin
  new := old;
  switch event.kind
  case close:
    new.next := (old.next + 1) % SEQ_MOD;
  case send:
    new.send := (old.send + 1) % SEQ_MOD;
  case ack:
    if inside(event.value, old.base, old.next) then
      new.base := event.value;
      if distance(old.base, old.send) < distance(old.base, event.value) then
        new.send := event.value;
      end;
    end;
  case nak:
    if inside(event.value, old.base, old.next) then
      new.base := event.value;
      new.send := event.value;
    end;
  case expiry:
    new.send := old.base;
  case restart:
    new.base := 0;
    new.next := 0;
    new.send := 0;
  endswitch;
  return new;
end;

-- events the transmit side can raise for a peer in the state that it has reached
function possible(kind : kind_t; state : state_t) : boolean;
begin
  switch kind
  case close:
    return distance(state.base, state.next) < RING;
  case send:
    return state.send != state.next;
  case expiry:
    return state.send != state.base;
  else
    return true;
  endswitch;
end;

procedure clock(incoming : boolean; event : event_t);
var
  result : state_t;
  forwarded : boolean;
  forward_value : state_t;
  read_data : state_t;
begin
  undefine result;
  undefine forward_value;

  -- modify stage
  if modify_stage.valid then
    alias current : modify_stage.event; expected : modify_stage.expected; before : modify_stage.operand do
      result := apply(current, before);
      assert result = expected "pipeline differs from the atomic reference";

      -- replay start from the ring, ring head read in this stage
      if current.kind = expiry & expected.base != expected.next then
        assert head[current.peer] = expected.base % RING "ring head behind the window base";
        assert ring[current.peer][head[current.peer]] = expected.base "expiry replays another frame";
      end;
      if current.kind = nak & result.send = current.value & current.value != expected.next then
        assert ring[current.peer][current.value % RING] = current.value "nak replays another frame";
      end;

      -- ring and ring head writes
      if current.kind = close then
        ring[current.peer][before.next % RING] := before.next;
      end;
      if current.kind = ack | current.kind = nak | current.kind = restart then
        head[current.peer] := result.base % RING;
      end;
    end;
  end;

  -- read stage: macro read, forward from modify and write stages
  forwarded := false;
  if incoming then
    read_data := macro[event.peer];
    if modify_stage.valid & modify_stage.event.peer = event.peer then
      forwarded := true;
      forward_value := result;
    elsif write_stage.valid & write_stage.event.peer = event.peer then
      forwarded := true;
      forward_value := write_stage.result;
    end;
  end;

  -- write stage, after the read of the same cycle
  if write_stage.valid then
    macro[write_stage.event.peer] := write_stage.result;
  end;

  -- advance
  if modify_stage.valid then
    write_stage.valid := true;
    write_stage.event := modify_stage.event;
    write_stage.result := result;
  else
    write_stage.valid := false;
    undefine write_stage.event;
    undefine write_stage.result;
  end;

  if incoming then
    reference[event.peer] := apply(event, reference[event.peer]);
    modify_stage.valid := true;
    modify_stage.event := event;
    if forwarded then
      modify_stage.operand := forward_value;
    else
      modify_stage.operand := read_data;
    end;
    modify_stage.expected := reference[event.peer];
  else
    modify_stage.valid := false;
    undefine modify_stage.event;
    undefine modify_stage.operand;
    undefine modify_stage.expected;
  end;
end;

startstate "start"
begin
  for p : peer_t do
    macro[p].base := 0;
    macro[p].next := 0;
    macro[p].send := 0;
    head[p] := 0;
    undefine ring[p];
  end;
  reference := macro;
  modify_stage.valid := false;
  undefine modify_stage.event;
  undefine modify_stage.operand;
  undefine modify_stage.expected;
  write_stage.valid := false;
  undefine write_stage.event;
  undefine write_stage.result;
end;

ruleset p : peer_t; kind : kind_t; value : seq_t do
  rule "event"
    ((kind = ack | kind = nak) | value = 0)
    & possible(kind, reference[p])
  ==>
  var
    event : event_t;
  begin
    event.peer := p;
    event.kind := kind;
    if kind = ack | kind = nak then
      event.value := value;
    else
      undefine event.value;
    end;
    clock(true, event);
  end;
end;

rule "no event"
  true
==>
var
  event : event_t;
begin
  undefine event;
  clock(false, event);
end;

-- when the pipeline is empty the macro holds the reference
invariant "macro equals reference when idle"
  (!modify_stage.valid & !write_stage.valid)
  ->
  forall p : peer_t do
    macro[p] = reference[p]
  end;
