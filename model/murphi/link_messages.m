const
  SEQ: 8;
  WIN: 3;
  CAP: 2;
  PAY: 8;
  TWO_WAY: false;
  FAULTS: 2;

  -- rules settled by the model, set false to see the counterexamples
  TRAIN_DETECT: true;
  INIT_REPEAT: true;
  REPLAY_CATCH_UP: true;
  NAK_CANCEL: true;

type
  port: 0..1;
  seqnum: 0..SEQ-1;
  payload: 0..PAY-1;
  fill: 0..CAP;
  linkstate: enum { TRAIN, EXCHANGE, ACTIVE };
  flitkind: enum { IDLE, DATA, INIT, MARKER };

  flit: record
    kind: flitkind;
    nak: boolean;
    restart: boolean;
    seq: seqnum;
    ack: seqnum;
    data: payload;
  end;

  channel: record
    count: fill;
    slot: array [0..CAP-1] of flit;
  end;

  side: record
    link: linkstate;
    far_locked: boolean;
    got_init: boolean;
    restart: boolean;

    next_seq: seqnum;
    ack_base: seqnum;
    replaying: boolean;
    replay_ptr: seqnum;
    replay_start: seqnum;
    retry: array [seqnum] of payload;

    expected: seqnum;
    nak_out: boolean;
    nak_req: boolean;
    ack_sent: seqnum;
  end;

var
  port_state: array [port] of side;
  wire: array [port] of channel;

  -- fabric and scoreboard, indexed by the sending port
  next_payload: array [port] of payload;
  want: array [port] of payload;
  lost: array [port] of array [payload] of boolean;

  -- progress after errors stop
  faults: 0..FAULTS;
  quiet: boolean;
  first_new: array [port] of payload;
  done: array [port] of boolean;

function far(p: port): port;
begin
  return 1 - p;
end;

function distance(a: seqnum; b: seqnum): seqnum;
begin
  return (b + SEQ - a) % SEQ;
end;

function ahead(a: payload; b: payload): payload;
begin
  return (b + PAY - a) % PAY;
end;

function in_window(p: port; a: seqnum): boolean;
begin
  return distance(port_state[p].ack_base, a) <= distance(port_state[p].ack_base, port_state[p].next_seq);
end;

function unacked(p: port): 0..SEQ-1;
begin
  return distance(port_state[p].ack_base, port_state[p].next_seq);
end;

procedure push(p: port; f: flit);
begin
  assert wire[p].count < CAP "channel overflow";
  wire[p].slot[wire[p].count] := f;
  wire[p].count := wire[p].count + 1;
end;

procedure pop(p: port);
begin
  for i: 0..CAP-2 do
    wire[p].slot[i] := wire[p].slot[i+1];
  end;
  undefine wire[p].slot[CAP-1];
  wire[p].count := wire[p].count - 1;
end;

-- scoreboard
procedure deliver(d: port; x: payload);
var y: payload;
begin
  y := want[d];
  while y != x do
    assert lost[d][y] "payload lost or duplicated";
    lost[d][y] := false;
    y := (y + 1) % PAY;
  end;
  lost[d][x] := false;
  want[d] := (x + 1) % PAY;
end;

procedure mark_unacked_lost(d: port);
var s: seqnum;
begin
  s := port_state[d].ack_base;
  while s != port_state[d].next_seq do
    if ahead(want[d], port_state[d].retry[s]) < ahead(want[d], next_payload[d]) then
      lost[d][port_state[d].retry[s]] := true;
    end;
    s := (s + 1) % SEQ;
  end;
end;

-- sender side
procedure stop_replay(p: port);
begin
  port_state[p].replaying := false;
  undefine port_state[p].replay_ptr;
  undefine port_state[p].replay_start;
end;

procedure start_replay(p: port; a: seqnum);
begin
  port_state[p].replaying := true;
  port_state[p].replay_ptr := a;
  port_state[p].replay_start := a;
end;

procedure free_to(p: port; a: seqnum);
begin
  while port_state[p].ack_base != a do
    undefine port_state[p].retry[port_state[p].ack_base];
    port_state[p].ack_base := (port_state[p].ack_base + 1) % SEQ;
  end;
  if port_state[p].replaying then
    if distance(port_state[p].ack_base, port_state[p].replay_ptr) > unacked(p) then
      if REPLAY_CATCH_UP then
        port_state[p].replay_ptr := a;
      end;
    end;
    if port_state[p].replay_ptr = port_state[p].next_seq then
      stop_replay(p);
    end;
  end;
end;

procedure take_ack(p: port; f: flit);
begin
  if in_window(p, f.ack) then
    free_to(p, f.ack);
    if f.nak & f.ack != port_state[p].next_seq then
      if !(port_state[p].replaying & port_state[p].replay_start = f.ack) then
        start_replay(p, f.ack);
      end;
    end;
  end;
end;

procedure ask_nak(p: port);
begin
  if !port_state[p].nak_out then
    port_state[p].nak_out := true;
    port_state[p].nak_req := true;
  end;
end;

procedure send(p: port; var f: flit);
begin
  f.ack := port_state[p].expected;
  f.nak := port_state[p].nak_req;
  port_state[p].nak_req := false;
  if f.kind != INIT then
    port_state[p].ack_sent := f.ack;
  end;
  push(p, f);
end;

function may_send(p: port): boolean;
begin
  return port_state[p].link = ACTIVE & wire[p].count < CAP
         & (port_state[p].got_init | !INIT_REPEAT)
         & !(wire[far(p)].count > 0 & wire[far(p)].slot[0].kind = MARKER);
end;

-- an idle only when it tells the far side something new
function idle_due(p: port): boolean;
begin
  if isundefined(port_state[p].ack_sent) then
    return true;
  end;
  return port_state[p].nak_req | port_state[p].ack_sent != port_state[p].expected
         | (port_state[far(p)].restart & wire[p].count = 0);
end;

-- training
procedure retrain(p: port);
begin
  port_state[p].link := TRAIN;
  port_state[p].far_locked := false;
  port_state[p].got_init := false;
  stop_replay(p);
  port_state[p].nak_req := false;
  port_state[far(p)].far_locked := false;
  undefine wire[p].slot;
  wire[p].count := 1;
  wire[p].slot[0].kind := MARKER;
end;

procedure core_reset(p: port);
begin
  mark_unacked_lost(p);
  retrain(p);
  port_state[p].restart := true;
  port_state[p].next_seq := 0;
  port_state[p].ack_base := 0;
  for s: seqnum do
    undefine port_state[p].retry[s];
  end;
  port_state[p].expected := 0;
  port_state[p].nak_out := false;
end;

-- receiver side
procedure receive(p: port; f: flit; bad: boolean; full: boolean);
var q: port;
begin
  q := far(p);

  if f.kind = MARKER then
    switch port_state[p].link
    case ACTIVE:
      if TRAIN_DETECT then
        retrain(p);
      else
        ask_nak(p);
      end;
    case EXCHANGE:
      port_state[p].got_init := false;
      port_state[p].far_locked := port_state[q].link = ACTIVE;
    else
      error "marker token at a receiver in training";
    end;
    return;
  end;

  if bad then
    if !port_state[p].got_init then
      if !INIT_REPEAT then
        ask_nak(p);
      end;
    else
      ask_nak(p);
    end;
    return;
  end;

  if !port_state[p].got_init then
    switch f.kind
    case INIT:
      port_state[p].got_init := true;
      undefine port_state[p].ack_sent;
      port_state[p].nak_out := false;
      if f.restart then
        mark_unacked_lost(p);
        for s: seqnum do
          undefine port_state[p].retry[s];
        end;
        stop_replay(p);
        port_state[p].next_seq := f.ack;
        port_state[p].ack_base := f.ack;
        port_state[p].expected := f.seq;
      elsif in_window(p, f.ack) then
        free_to(p, f.ack);
        if f.ack != port_state[p].next_seq then
          start_replay(p, f.ack);
        end;
      end;
    case IDLE, DATA:
      if INIT_REPEAT then
        retrain(p);
      end;
    end;
    return;
  end;

  switch f.kind
  case INIT:
    if !INIT_REPEAT then
      error "second INIT within one training";
    end;
  case IDLE:
    port_state[p].restart := false;
    take_ack(p, f);
  case DATA:
    port_state[p].restart := false;
    take_ack(p, f);
    if f.seq = port_state[p].expected then
      if full then
        ask_nak(p);
      else
        deliver(q, f.data);
        port_state[p].expected := (port_state[p].expected + 1) % SEQ;
        port_state[p].nak_out := false;
        if NAK_CANCEL then
          port_state[p].nak_req := false;
        end;
        if quiet then
          if f.data = first_new[q] then
            done[q] := true;
          end;
        end;
      end;
    elsif distance(f.seq, port_state[p].expected) <= WIN & f.seq != port_state[p].expected then
      -- duplicate, acknowledged by the next flit
    else
      ask_nak(p);
    end;
  else
    error "unexpected flit kind";
  end;
end;

startstate
begin
  for p: port do
    port_state[p].link := TRAIN;
    port_state[p].far_locked := false;
    port_state[p].got_init := false;
    port_state[p].restart := false;
    port_state[p].next_seq := 0;
    port_state[p].ack_base := 0;
    port_state[p].replaying := false;
    undefine port_state[p].replay_ptr;
    undefine port_state[p].replay_start;
    undefine port_state[p].retry;
    port_state[p].expected := 0;
    port_state[p].nak_out := false;
    port_state[p].nak_req := false;
    port_state[p].ack_sent := 0;
    wire[p].count := 0;
    undefine wire[p].slot;
    next_payload[p] := 0;
    want[p] := 0;
    for x: payload do
      lost[p][x] := false;
    end;
    undefine first_new[p];
    done[p] := false;
  end;
  faults := 0;
  quiet := false;
end;

ruleset p: port do

  -- alignment
  rule "align"
    port_state[p].link = TRAIN & wire[far(p)].count = 0 & port_state[far(p)].link != ACTIVE
  ==>
  begin
    port_state[p].link := EXCHANGE;
  end;

  rule "see far locked"
    port_state[p].link = EXCHANGE & !port_state[p].far_locked & port_state[far(p)].link = EXCHANGE
  ==>
  begin
    port_state[p].far_locked := true;
  end;

  rule "go active"
    port_state[p].link = EXCHANGE & port_state[p].far_locked & wire[p].count < CAP
  ==>
  var f: flit;
  begin
    port_state[p].link := ACTIVE;
    if port_state[far(p)].link = EXCHANGE then
      port_state[far(p)].far_locked := true;
    end;
    f.kind := INIT;
    f.restart := port_state[p].restart;
    f.seq := port_state[p].next_seq;
    undefine f.data;
    send(p, f);
    if !INIT_REPEAT then
      port_state[p].restart := false;
    end;
  end;

  rule "retrain"
    !quiet & faults < FAULTS & port_state[p].link != TRAIN
  ==>
  begin
    faults := faults + 1;
    retrain(p);
  end;

  rule "core reset"
    !quiet & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    core_reset(p);
  end;

  -- transmit
  rule "send init"
    port_state[p].link = ACTIVE & !port_state[p].got_init & INIT_REPEAT & wire[p].count < CAP
  ==>
  var f: flit;
  begin
    f.kind := INIT;
    f.restart := port_state[p].restart;
    f.seq := port_state[p].next_seq;
    undefine f.data;
    send(p, f);
  end;

  rule "send new data"
    (p = 0 | TWO_WAY) & may_send(p) & !port_state[p].replaying & unacked(p) < WIN
    & !(port_state[p].restart & INIT_REPEAT)
  ==>
  var f: flit;
  begin
    f.kind := DATA;
    f.restart := false;
    f.seq := port_state[p].next_seq;
    f.data := next_payload[p];
    port_state[p].retry[f.seq] := f.data;
    next_payload[p] := (next_payload[p] + 1) % PAY;
    port_state[p].next_seq := (port_state[p].next_seq + 1) % SEQ;
    send(p, f);
  end;

  rule "send replay"
    may_send(p) & port_state[p].replaying
  ==>
  var f: flit;
  begin
    f.kind := DATA;
    f.restart := false;
    f.seq := port_state[p].replay_ptr;
    assert !isundefined(port_state[p].retry[f.seq]) "replay reads a freed entry";
    f.data := port_state[p].retry[f.seq];
    port_state[p].replay_ptr := (f.seq + 1) % SEQ;
    if port_state[p].replay_ptr = port_state[p].next_seq then
      stop_replay(p);
    end;
    send(p, f);
  end;

  rule "send idle"
    may_send(p) & !port_state[p].replaying
    & idle_due(p)
  ==>
  var f: flit;
  begin
    f.kind := IDLE;
    f.restart := false;
    undefine f.seq;
    undefine f.data;
    send(p, f);
  end;

  rule "replay timeout"
    port_state[p].link = ACTIVE & (port_state[p].got_init | !INIT_REPEAT) & unacked(p) > 0
    & (!quiet | (wire[0].count = 0 & wire[1].count = 0 & !port_state[p].replaying
                 & !port_state[0].nak_req & !port_state[1].nak_req
                 & port_state[far(p)].expected = port_state[p].ack_base))
  ==>
  begin
    start_replay(p, port_state[p].ack_base);
  end;

  -- receive
  rule "receive"
    wire[far(p)].count > 0
  ==>
  var f: flit;
  begin
    f := wire[far(p)].slot[0];
    pop(far(p));
    if port_state[p].link != TRAIN then
      receive(p, f, false, false);
    end;
  end;

  rule "receive with parity error"
    !quiet & faults < FAULTS & wire[far(p)].count > 0 & wire[far(p)].slot[0].kind != MARKER
  ==>
  var f: flit;
  begin
    faults := faults + 1;
    undefine port_state[far(p)].ack_sent;
    f := wire[far(p)].slot[0];
    pop(far(p));
    if port_state[p].link != TRAIN then
      receive(p, f, true, false);
    end;
  end;

  rule "receive with buffer full"
    !quiet & faults < FAULTS & wire[far(p)].count > 0 & wire[far(p)].slot[0].kind != MARKER & port_state[p].link != TRAIN
  ==>
  var f: flit;
  begin
    faults := faults + 1;
    f := wire[far(p)].slot[0];
    pop(far(p));
    receive(p, f, false, true);
  end;

  rule "lose in flight"
    !quiet & faults < FAULTS & wire[far(p)].count > 0 & wire[far(p)].slot[0].kind != MARKER
    & (port_state[p].link != ACTIVE | port_state[far(p)].link != ACTIVE)
  ==>
  begin
    faults := faults + 1;
    undefine port_state[far(p)].ack_sent;
    pop(far(p));
  end;

end;

rule "errors stop"
  !quiet
==>
begin
  quiet := true;
  for p: port do
    first_new[p] := next_payload[p];
  end;
end;

invariant "retry entry owned exactly while unacknowledged"
  forall p: port do forall s: seqnum do
    isundefined(port_state[p].retry[s]) = (distance(port_state[p].ack_base, s) >= unacked(p))
  end end;

invariant "window never exceeded"
  forall p: port do unacked(p) <= WIN end;

liveness "new data delivered after errors stop"
  !quiet | (done[0] & (done[1] | !TWO_WAY));
