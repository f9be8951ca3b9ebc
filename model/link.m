-- sizes
const
  SEQ_MOD : 4;
  RING : 2;
  FRAME_TLPS : 2;
  CHANNEL_DEPTH : 2;
  RESTART_MOD : 4;
  RESETS : 2;
  NP_MOD : 4;
  NP_SHARE : 1;
  POSTED_DEPTH : 1;
  COMPLETION_DEPTH : 1;
  PARK_DEPTH : 2;
  PROGRAM_MAX : 4;
  START_SEQ : 3;

type
  side_t : 0..1;
  seq_t : 0..SEQ_MOD-1;
  distance_t : 0..SEQ_MOD-1;
  ring_t : 0..RING-1;
  slot_t : 0..FRAME_TLPS-1;
  slot_count_t : 0..FRAME_TLPS;
  tlp_t : 0..PROGRAM_MAX-1;
  program_count_t : 0..PROGRAM_MAX;
  np_t : 0..NP_MOD-1;
  restart_t : 0..RESTART_MOD-1;
  class_t : enum { posted, nonposted, completion };
  scenario_t : enum { withheld_credit, ordering, resets };
  kind_t : enum { data, ack_only, credit_request, nak, restart, answer };

  frame_t : record
    count : slot_count_t;
    tlps : array [slot_t] of tlp_t;
  end;

  message_t : record
    kind : kind_t;
    seq : seq_t;
    ack : seq_t;
    np_limit : np_t;
    number : restart_t;
    frame : frame_t;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    messages : array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  entry_t : record
    tlp : tlp_t;
    posted_ahead : 0..POSTED_DEPTH;
  end;

  node_t : record
    -- transmit
    taken : program_count_t;
    parked_count : 0..PARK_DEPTH;
    parked : array [0..PARK_DEPTH-1] of tlp_t;
    open : frame_t;
    ring : array [ring_t] of frame_t;
    window_base : seq_t;
    next_seq : seq_t;
    send_seq : seq_t;
    np_sent : np_t;
    np_limit : np_t;

    -- receive
    expected : seq_t;
    ack_pending : boolean;
    nak_pending : boolean;
    nak_sent : boolean;
    np_granted : np_t;
    receiving : boolean;
    refused : boolean;
    incoming : message_t;
    posted_count : 0..POSTED_DEPTH;
    posted : array [0..POSTED_DEPTH-1] of tlp_t;
    nonposted_count : 0..NP_SHARE;
    nonposted : array [0..NP_SHARE-1] of entry_t;
    completion_count : 0..COMPLETION_DEPTH;
    completion : array [0..COMPLETION_DEPTH-1] of entry_t;

    -- restart
    number : restart_t;
    waiting : boolean;
    recorded : restart_t;
    answer_due : restart_t;
  end;

var
  node : array [side_t] of node_t;
  link : array [side_t] of channel_t;
  delivered : array [side_t] of array [tlp_t] of boolean;
  scenario : scenario_t;
  resets_left : 0..RESETS;

-- traffic
function program_length(sender : side_t) : program_count_t;
begin
  switch scenario
  case withheld_credit:
    if sender = 0 then
      return 3;
    end;
    return 0;
  case ordering:
    if sender = 0 then
      return 0;
    end;
    return 4;
  else
    if sender = 0 then
      return 2;
    end;
    return 1;
  endswitch;
end;

function tlp_class(sender : side_t; index : tlp_t) : class_t;
begin
  switch scenario
  case withheld_credit:
    if index = 2 then
      return posted;
    end;
    return nonposted;
  case ordering:
    switch index
    case 1:
      return nonposted;
    case 2:
      return completion;
    else
      return posted;
    endswitch;
  else
    if sender = 0 then
      return nonposted;
    end;
    return posted;
  endswitch;
end;

-- sequence arithmetic
function distance(low : seq_t; value : seq_t) : distance_t;
begin
  return (value + SEQ_MOD - low) % SEQ_MOD;
end;

function inside(value : seq_t; low : seq_t; high : seq_t) : boolean;
begin
  return distance(low, value) <= distance(low, high);
end;

function closed_frames(n : node_t) : distance_t;
begin
  return distance(n.window_base, n.next_seq);
end;

procedure close_frame(var n : node_t);
begin
  n.ring[n.next_seq % RING] := n.open;
  n.open.count := 0;
  undefine n.open.tlps;
  n.next_seq := (n.next_seq + 1) % SEQ_MOD;
end;

-- frames and channels
procedure clear_frame(var f : frame_t);
begin
  f.count := 0;
  undefine f.tlps;
end;

function same_frame(a : frame_t; b : frame_t) : boolean;
begin
  if a.count != b.count then
    return false;
  end;
  for i : slot_t do
    if i < a.count then
      if a.tlps[i] != b.tlps[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

function channel_full(c : channel_t) : boolean;
begin
  return c.count = CHANNEL_DEPTH;
end;

procedure push(var c : channel_t; m : message_t);
begin
  c.messages[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c : channel_t);
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i + 1 < c.count then
      c.messages[i] := c.messages[i + 1];
    else
      undefine c.messages[i];
    end;
  end;
  c.count := c.count - 1;
end;

procedure header(var m : message_t; n : node_t; kind : kind_t);
begin
  undefine m;
  m.kind := kind;
  m.ack := n.expected;
  m.np_limit := n.np_granted;
  m.frame.count := 0;
end;

-- delivery to the switch port
function np_credit(receiver : side_t) : boolean;
begin
  if scenario != withheld_credit then
    return true;
  end;

  -- the switch port withholds non-posted credit until every posted write toward it has landed
  for index : tlp_t do
    if index < program_length(1 - receiver) then
      if tlp_class(1 - receiver, index) = posted & !delivered[1 - receiver][index] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure deliver(receiver : side_t; index : tlp_t);
var
  sender : side_t;
begin
  sender := 1 - receiver;
  assert !delivered[sender][index] "tlp delivered twice";

  -- ordering of the default attributes
  for later : tlp_t do
    if later > index & later < program_length(sender) then
      if delivered[sender][later] then
        assert tlp_class(sender, index) != posted "tlp passed an earlier posted tlp";
        assert !(tlp_class(sender, index) = completion & tlp_class(sender, later) = completion) "completion passed an earlier completion";
      end;
    end;
  end;
  delivered[sender][index] := true;
end;

-- state changes
procedure restart_traffic(var n : node_t);
begin
  n.parked_count := 0;
  undefine n.parked;
  clear_frame(n.open);
  for r : ring_t do
    clear_frame(n.ring[r]);
  end;
  n.window_base := 0;
  n.next_seq := 0;
  n.send_seq := 0;
  n.np_sent := 0;
  undefine n.np_limit;
  n.expected := 0;
  n.ack_pending := false;
  n.nak_pending := false;
  n.nak_sent := false;

  -- non-posted tlps of the old traffic still hold their slots
  n.np_granted := NP_SHARE - n.nonposted_count;
end;

procedure free_frames(var n : node_t; ack : seq_t);
begin
  while n.window_base != ack do
    clear_frame(n.ring[n.window_base % RING]);
    n.window_base := (n.window_base + 1) % SEQ_MOD;
  end;
end;

procedure take_ack(var n : node_t; ack : seq_t);
begin
  assert inside(ack, n.window_base, n.next_seq) "ack outside the window";

  -- a replay that restarted behind this ack resumes at the new base
  if distance(n.window_base, n.send_seq) < distance(n.window_base, ack) then
    n.send_seq := ack;
  end;
  free_frames(n, ack);
end;

procedure take_header(var n : node_t; m : message_t);
begin
  take_ack(n, m.ack);
  if m.kind = nak then
    n.send_seq := m.ack;
  end;
  n.np_limit := m.np_limit;
end;

procedure add_to_frame(var n : node_t; index : tlp_t);
begin
  n.open.tlps[n.open.count] := index;
  n.open.count := n.open.count + 1;
  if n.open.count = FRAME_TLPS & closed_frames(n) < RING then
    close_frame(n);
  end;
end;

procedure append(var n : node_t; sender : side_t; f : frame_t);
begin
  for s : slot_t do
    if s < f.count then
      switch tlp_class(sender, f.tlps[s])
      case posted:
        n.posted[n.posted_count] := f.tlps[s];
        n.posted_count := n.posted_count + 1;
      case nonposted:
        assert n.nonposted_count < NP_SHARE "non-posted space short";
        n.nonposted[n.nonposted_count].tlp := f.tlps[s];
        n.nonposted[n.nonposted_count].posted_ahead := n.posted_count;
        n.nonposted_count := n.nonposted_count + 1;
      case completion:
        n.completion[n.completion_count].tlp := f.tlps[s];
        n.completion[n.completion_count].posted_ahead := n.posted_count;
        n.completion_count := n.completion_count + 1;
      endswitch;
    end;
  end;
end;

function fits(n : node_t; sender : side_t; f : frame_t) : boolean;
var
  posted_new : 0..FRAME_TLPS;
  completion_new : 0..FRAME_TLPS;
begin
  posted_new := 0;
  completion_new := 0;
  for s : slot_t do
    if s < f.count then
      if tlp_class(sender, f.tlps[s]) = posted then
        posted_new := posted_new + 1;
      end;
      if tlp_class(sender, f.tlps[s]) = completion then
        completion_new := completion_new + 1;
      end;
    end;
  end;
  return n.posted_count + posted_new <= POSTED_DEPTH & n.completion_count + completion_new <= COMPLETION_DEPTH;
end;

function quiet(s : side_t) : boolean;
begin
  return node[s].taken = program_length(s)
       & node[s].parked_count = 0
       & node[s].open.count = 0
       & node[s].window_base = node[s].next_seq
       & !node[s].ack_pending
       & !node[s].nak_pending
       & !node[s].receiving
       & node[s].posted_count = 0
       & node[s].nonposted_count = 0
       & node[s].completion_count = 0
       & !node[s].waiting
       & isundefined(node[s].answer_due)
       & link[s].count = 0;
end;

function quiescent() : boolean;
begin
  return quiet(0) & quiet(1);
end;

-- start
ruleset start_scenario : scenario_t do
  startstate "start"
  begin
    for s : side_t do
      undefine node[s];
      node[s].taken := 0;
      node[s].parked_count := 0;
      clear_frame(node[s].open);
      for r : ring_t do
        clear_frame(node[s].ring[r]);
      end;
      node[s].window_base := START_SEQ;
      node[s].next_seq := START_SEQ;
      node[s].send_seq := START_SEQ;
      node[s].np_sent := 0;
      node[s].np_limit := NP_SHARE;
      node[s].expected := START_SEQ;
      node[s].ack_pending := false;
      node[s].nak_pending := false;
      node[s].nak_sent := false;
      node[s].np_granted := NP_SHARE;
      node[s].receiving := false;
      node[s].refused := false;
      node[s].posted_count := 0;
      node[s].nonposted_count := 0;
      node[s].completion_count := 0;
      node[s].number := 0;
      node[s].waiting := false;
      node[s].recorded := 0;
      undefine link[s];
      link[s].count := 0;
      for index : tlp_t do
        delivered[s][index] := false;
      end;
    end;
    scenario := start_scenario;
    if scenario = resets then
      resets_left := RESETS;
    else
      resets_left := 0;
    end;
  end;
end;

ruleset s : side_t do
  alias n : node[s]; out : link[s]; in : link[1 - s] do

  -- switch port into the framer
  rule "take posted or completion"
    n.taken < program_length(s)
    & tlp_class(s, n.taken) != nonposted
    & n.open.count < FRAME_TLPS
  ==>
  begin
    add_to_frame(n, n.taken);
    n.taken := n.taken + 1;
  end;

  rule "park non-posted"
    n.taken < program_length(s)
    & tlp_class(s, n.taken) = nonposted
    & n.parked_count < PARK_DEPTH
  ==>
  begin
    n.parked[n.parked_count] := n.taken;
    n.parked_count := n.parked_count + 1;
    n.taken := n.taken + 1;
  end;

  rule "frame parked non-posted"
    n.parked_count > 0
    & n.open.count < FRAME_TLPS
    & !isundefined(n.np_limit)
    & n.np_sent != n.np_limit
  ==>
  begin
    add_to_frame(n, n.parked[0]);
    for i : 0..PARK_DEPTH-1 do
      if i + 1 < n.parked_count then
        n.parked[i] := n.parked[i + 1];
      else
        undefine n.parked[i];
      end;
    end;
    n.parked_count := n.parked_count - 1;
    n.np_sent := (n.np_sent + 1) % NP_MOD;
  end;

  -- sender
  -- a grant closes the open frame when no closed frame waits
  rule "send data frame"
    !n.waiting
    & isundefined(n.answer_due)
    & (n.send_seq != n.next_seq | (n.open.count > 0 & closed_frames(n) < RING))
    & !channel_full(out)
  ==>
  var
    m : message_t;
  begin
    if n.send_seq = n.next_seq then
      close_frame(n);
    end;
    assert n.ring[n.send_seq % RING].count > 0 "send from a free ring slot";
    header(m, n, data);
    m.seq := n.send_seq;
    m.frame := n.ring[n.send_seq % RING];
    push(out, m);
    n.send_seq := (n.send_seq + 1) % SEQ_MOD;
    n.ack_pending := false;
  end;

  -- timeouts fire once the frames sent before them have arrived or are lost
  rule "timer expiry"
    n.send_seq != n.window_base
    & out.count = 0
  ==>
  begin
    n.send_seq := n.window_base;
  end;

  rule "send ack-only frame"
    n.ack_pending
    & !n.waiting
    & !channel_full(out)
  ==>
  var
    m : message_t;
  begin
    header(m, n, ack_only);
    push(out, m);
    n.ack_pending := false;
  end;

  rule "send credit request"
    !n.waiting
    & n.parked_count > 0
    & !isundefined(n.np_limit)
    & n.np_sent = n.np_limit
    & out.count = 0
  ==>
  var
    m : message_t;
  begin
    header(m, n, credit_request);
    push(out, m);
  end;

  rule "send nak frame"
    n.nak_pending
    & !n.waiting
    & !channel_full(out)
  ==>
  var
    m : message_t;
  begin
    header(m, n, nak);
    push(out, m);
    n.nak_pending := false;
  end;

  rule "send restart frame"
    n.waiting
    & !channel_full(out)
  ==>
  var
    m : message_t;
  begin
    header(m, n, restart);
    m.number := n.number;
    push(out, m);
  end;

  rule "send restart answer"
    !isundefined(n.answer_due)
    & !channel_full(out)
  ==>
  var
    m : message_t;
  begin
    header(m, n, answer);
    m.number := n.answer_due;
    push(out, m);
    undefine n.answer_due;
  end;

  -- receiver
  rule "frame lost"
    in.count > 0
  ==>
  begin
    pop(in);
  end;

  rule "receive control frame"
    in.count > 0
    & !n.receiving
    & in.messages[0].kind != data
  ==>
  var
    m : message_t;
  begin
    m := in.messages[0];
    pop(in);
    switch m.kind
    case restart:
      if isundefined(n.recorded) then
        restart_traffic(n);
      elsif n.recorded != m.number then
        restart_traffic(n);
      end;
      n.recorded := m.number;
      n.answer_due := m.number;

      -- a side that waits for its own answer takes the peer's credit from that answer alone
      if !n.waiting then
        take_header(n, m);
      end;
    case answer:
      if n.waiting then
        if m.number = n.number then
          n.waiting := false;
          take_header(n, m);
        end;
      else
        assert m.number = n.number "answer to another restart";
        take_header(n, m);
      end;
    else
      if !n.waiting then
        take_header(n, m);
        if m.kind = credit_request then
          n.ack_pending := true;
        end;
      end;
    endswitch;
  end;

  rule "receive data frame outside sequence"
    in.count > 0
    & !n.receiving
    & in.messages[0].kind = data
    & (n.waiting | in.messages[0].seq != n.expected)
  ==>
  var
    m : message_t;
  begin
    m := in.messages[0];
    pop(in);
    if !n.waiting then
      if distance(n.expected, m.seq) < SEQ_MOD / 2 then
        if !n.nak_sent then
          n.nak_pending := true;
          n.nak_sent := true;
        end;
      else
        n.ack_pending := true;
      end;
      take_header(n, m);
    end;
  end;

  rule "receive data frame start"
    in.count > 0
    & !n.receiving
    & in.messages[0].kind = data
    & !n.waiting
    & in.messages[0].seq = n.expected
  ==>
  begin
    n.incoming := in.messages[0];
    pop(in);
    n.receiving := true;
    n.refused := !fits(n, 1 - s, n.incoming.frame);
  end;

  rule "receive data frame end"
    n.receiving
  ==>
  begin
    if n.refused then
      n.nak_pending := true;
    else
      append(n, 1 - s, n.incoming.frame);
      n.expected := (n.expected + 1) % SEQ_MOD;
      n.ack_pending := true;
      n.nak_sent := false;
    end;
    take_header(n, n.incoming);
    n.receiving := false;
    n.refused := false;
    undefine n.incoming;
  end;

  rule "receive data frame end with bad fcs"
    n.receiving
  ==>
  begin
    n.receiving := false;
    n.refused := false;
    undefine n.incoming;
  end;

  -- egress to the switch port
  rule "egress posted"
    n.posted_count > 0
  ==>
  begin
    deliver(s, n.posted[0]);
    for i : 0..POSTED_DEPTH-1 do
      if i + 1 < n.posted_count then
        n.posted[i] := n.posted[i + 1];
      else
        undefine n.posted[i];
      end;
    end;
    n.posted_count := n.posted_count - 1;
    for i : 0..NP_SHARE-1 do
      if i < n.nonposted_count then
        if n.nonposted[i].posted_ahead > 0 then
          n.nonposted[i].posted_ahead := n.nonposted[i].posted_ahead - 1;
        end;
      end;
    end;
    for i : 0..COMPLETION_DEPTH-1 do
      if i < n.completion_count then
        if n.completion[i].posted_ahead > 0 then
          n.completion[i].posted_ahead := n.completion[i].posted_ahead - 1;
        end;
      end;
    end;
  end;

  rule "egress non-posted"
    n.nonposted_count > 0
    & n.nonposted[0].posted_ahead = 0
    & np_credit(s)
  ==>
  begin
    deliver(s, n.nonposted[0].tlp);
    for i : 0..NP_SHARE-1 do
      if i + 1 < n.nonposted_count then
        n.nonposted[i] := n.nonposted[i + 1];
      else
        undefine n.nonposted[i];
      end;
    end;
    n.nonposted_count := n.nonposted_count - 1;
    n.np_granted := (n.np_granted + 1) % NP_MOD;
    n.ack_pending := true;
  end;

  rule "egress completion"
    n.completion_count > 0
    & n.completion[0].posted_ahead = 0
  ==>
  begin
    deliver(s, n.completion[0].tlp);
    for i : 0..COMPLETION_DEPTH-1 do
      if i + 1 < n.completion_count then
        n.completion[i] := n.completion[i + 1];
      else
        undefine n.completion[i];
      end;
    end;
    n.completion_count := n.completion_count - 1;
  end;

  -- core reset
  rule "core reset"
    resets_left > 0
  ==>
  begin
    n.receiving := false;
    n.refused := false;
    undefine n.incoming;
    n.posted_count := 0;
    undefine n.posted;
    n.nonposted_count := 0;
    undefine n.nonposted;
    n.completion_count := 0;
    undefine n.completion;
    restart_traffic(n);
    n.number := (n.number + 1) % RESTART_MOD;
    n.waiting := true;
    undefine n.recorded;
    undefine n.answer_due;
    resets_left := resets_left - 1;
  end;

  end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- properties
ruleset s : side_t do
  invariant "send sequence inside the window"
    inside(node[s].send_seq, node[s].window_base, node[s].next_seq);

  invariant "sequence state agrees after restart"
    (!node[s].waiting
     & !node[1 - s].waiting
     & isundefined(node[s].answer_due)
     & isundefined(node[1 - s].answer_due)
     & !(exists i : 0..CHANNEL_DEPTH-1 do
           i < link[s].count & (link[s].messages[i].kind = restart | link[s].messages[i].kind = answer)
         end)
     & !(exists i : 0..CHANNEL_DEPTH-1 do
           i < link[1 - s].count & (link[1 - s].messages[i].kind = restart | link[1 - s].messages[i].kind = answer)
         end))
    ->
    (inside(node[1 - s].expected, node[s].window_base, node[s].next_seq)
     & forall i : 0..CHANNEL_DEPTH-1 do
         (i < link[s].count & link[s].messages[i].kind = data)
         ->
         (distance(node[1 - s].expected, link[s].messages[i].seq) >= distance(node[1 - s].expected, node[s].next_seq)
          | same_frame(link[s].messages[i].frame, node[s].ring[link[s].messages[i].seq % RING]))
       end
     & (node[1 - s].receiving
        ->
        same_frame(node[1 - s].incoming.frame, node[s].ring[node[1 - s].incoming.seq % RING])));
end;

invariant "every tlp delivered without a reset"
  (quiescent() & scenario != resets)
  ->
  forall s : side_t do
    forall index : tlp_t do
      index < program_length(s) -> delivered[s][index]
    end
  end;

liveness "traffic drains"
  quiescent();
