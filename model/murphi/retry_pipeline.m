const
  SEQ: 8;
  WIN: 4;
  DEPTH: 8;
  LAG: 2;

  -- rules settled by the model, set false to see the counterexamples
  PORT_GUARD: true;
  SQUASH_ON_JUMP: true;

type
  seqnum: 0..SEQ-1;
  entry: 0..WIN-1;
  level: 0..DEPTH;
  flitkind: enum { IDLE, DATA };
  event: enum { NONE, ACK, NAK };

  stage: record
    valid: boolean;
    seq: seqnum;
  end;

var
  -- retry pointers
  next_seq: seqnum;
  ack_base: seqnum;
  replaying: boolean;
  replay_ptr: seqnum;
  replay_start: seqnum;

  -- sram holds the sequence number each entry was written with
  sram: array [entry] of seqnum;
  sram_out: stage;
  read_reg: stage;

  -- registered common write
  write_valid: boolean;
  write_kind: flitkind;
  write_seq: seqnum;

  -- tx fifo, core view of the read pointer lags
  fill: level;
  unseen: 0..LAG;
  txf_ready: boolean;
  txf_room: boolean;

  -- reference sequence
  last_seq: seqnum;
  jump: boolean;
  jump_to: seqnum;
  wrote_new: boolean;

function distance(a: seqnum; b: seqnum): seqnum;
begin
  return (b + SEQ - a) % SEQ;
end;

function unacked(): seqnum;
begin
  return distance(ack_base, next_seq);
end;

function in_window(a: seqnum): boolean;
begin
  return distance(ack_base, a) <= unacked();
end;

procedure squash();
begin
  sram_out.valid := false;
  undefine sram_out.seq;
  read_reg.valid := false;
  undefine read_reg.seq;
end;

procedure start_replay(a: seqnum);
begin
  replaying := true;
  replay_ptr := a;
  replay_start := a;
  squash();
  jump := true;
  jump_to := a;
end;

procedure load(kind: flitkind; s: seqnum);
begin
  write_valid := true;
  write_kind := kind;
  if kind = DATA then
    write_seq := s;
    assert (!jump & s = (last_seq + 1) % SEQ) | (jump & s = jump_to) "flit out of go-back-N order";
    last_seq := s;
    jump := false;
    undefine jump_to;
  else
    undefine write_seq;
  end;
end;

startstate
begin
  next_seq := 0;
  ack_base := 0;
  replaying := false;
  undefine replay_ptr;
  undefine replay_start;
  undefine sram;
  sram_out.valid := false;
  undefine sram_out.seq;
  read_reg.valid := false;
  undefine read_reg.seq;
  write_valid := false;
  undefine write_kind;
  undefine write_seq;
  fill := 0;
  unseen := 0;
  txf_ready := true;
  txf_room := true;
  last_seq := SEQ - 1;
  jump := false;
  undefine jump_to;
  wrote_new := false;
end;

ruleset offer: boolean; ev: event; a: seqnum; timeout: boolean; drain: boolean; seen: boolean do
  rule "core cycle"
    (ev != NONE | a = 0)
    & (!drain | fill > 0)
    & (!seen | unseen > 0) & (unseen < LAG | seen | !drain)
    & (!timeout | unacked() > 0)
  ==>
  var
    allowed: boolean;
    sram_write: boolean;
    sram_read: boolean;
    s: seqnum;
  begin
    -- fifo write from the register of last cycle
    allowed := txf_ready | (txf_room & !write_valid);
    if write_valid then
      assert fill < DEPTH "tx fifo overflow";
      fill := fill + 1;
    end;

    -- far clock reads, synchronized read pointer
    if seen then
      unseen := unseen - 1;
    end;
    if drain then
      fill := fill - 1;
      unseen := unseen + 1;
    end;

    -- choose the next common write
    sram_write := false;
    wrote_new := false;
    if allowed then
      if read_reg.valid then
        load(DATA, read_reg.seq);
        read_reg.valid := false;
        undefine read_reg.seq;
      elsif !replaying & offer & unacked() < WIN then
        s := next_seq;
        assert isundefined(sram[s % WIN]) | !in_window(sram[s % WIN]) | sram[s % WIN] = next_seq
               "new flit overwrites an unacknowledged entry";
        sram[s % WIN] := s;
        sram_write := true;
        next_seq := (next_seq + 1) % SEQ;
        load(DATA, s);
        wrote_new := true;
      else
        load(IDLE, 0);
      end;
    else
      write_valid := false;
      undefine write_kind;
      undefine write_seq;
    end;

    -- incoming acknowledgment
    if ev != NONE & in_window(a) then
      while ack_base != a do
        ack_base := (ack_base + 1) % SEQ;
      end;
      if replaying & distance(ack_base, replay_ptr) > unacked() then
        replay_ptr := ack_base;
        if SQUASH_ON_JUMP then
          squash();
        end;
        jump := true;
        jump_to := ack_base;
      end;
      if ev = NAK & a != next_seq & !(replaying & replay_start = a) then
        start_replay(a);
      end;
    end;
    if timeout then
      start_replay(ack_base);
    end;

    -- read pipeline
    if sram_out.valid & !read_reg.valid then
      read_reg := sram_out;
      sram_out.valid := false;
      undefine sram_out.seq;
    end;
    sram_read := false;
    if replaying & replay_ptr != next_seq & !sram_out.valid & (!sram_write | !PORT_GUARD) then
      assert sram[replay_ptr % WIN] = replay_ptr "replay reads an overwritten entry";
      sram_out.valid := true;
      sram_out.seq := replay_ptr;
      replay_ptr := (replay_ptr + 1) % SEQ;
      sram_read := true;
    end;
    assert !(sram_read & sram_write) "sram read and write in one cycle";
    if replaying & replay_ptr = next_seq & !sram_out.valid & !read_reg.valid then
      replaying := false;
      undefine replay_ptr;
      undefine replay_start;
    end;

    -- room flags for the next cycle
    txf_ready := fill + unseen <= DEPTH - 2;
    txf_room := fill + unseen <= DEPTH - 1;
  end;
end;

invariant "window never exceeded"
  unacked() <= WIN;

liveness "new flits keep going out"
  wrote_new;
