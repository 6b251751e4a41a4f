module d2d_far_die
  import d2d_tb_pkg::*;
(
  input  logic          far_clk,
  input  logic [3:0]    tx_clk,
  input  logic [3:0]    rx_clk,
  input  logic [2047:0] tx_lane_data,
  input  logic [255:0]  tx_lane_dbi,
  input  logic [63:0]   tx_lane_par,
  output line_t         line_out [4],
  output int            slot_out [4],
  output logic [3:0]    marker_out
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [1:0] kind;
    logic [511:0] data;
    int slot;
    int error_bit;
  } tx_entry_t;

  typedef struct {
    line_t line;
    line_t prbs;
    logic [511:0] word;
    logic error;
    logic follow;
    realtime at;
  } rx_entry_t;

  // link state
  bit enabled = 1'b0;
  bit disabled_markers = 1'b0;
  bit quiet = 1'b0;
  bit active = 1'b0;
  bit aligned = 1'b0;
  bit got_init = 1'b0;
  int locked_sent = 0;
  int active_slot = 0;
  int slot_id = 0;
  bit tag = 1'b0;

  // Out of reset the word schedule starts as the port's slot count does. Slot 0 is the tag
  // word of interval 0 and the first marker goes in slot 15, so train_phase counts one ahead
  // of the slot and the first marker carries tag number 1.
  int train_phase = 1;
  int training_markers = 1;

  // tag number of each marker-follow slot of the training, -1 for other slots
  int follow_interval [4096];
  int tag_interval = -1;

  // sender
  logic [7:0] next_seq = '0;
  logic [7:0] ack_base = '0;
  logic [31:0] retry [256];
  bit replaying = 1'b0;
  logic [7:0] replay_ptr = '0;
  logic [7:0] replay_start = '0;
  int replay_timer = 0;
  int replay_timeout = 600;
  bit restart = 1'b0;
  bit nak_request = 1'b0;
  bit ack_hold = 1'b0;
  logic [7:0] held_ack = '0;
  bit bogus_nak = 1'b0;

  // receiver
  logic [7:0] expected = '0;
  bit nak_out = 1'b0;
  bit sink_full = 1'b0;

  // fabric source
  bit source_on = 1'b0;
  logic [31:0] next_serial = 32'h8000_0000;
  int serial_slot [4096];
  int serial_sends [4096];

  // scoreboard traffic, drained by the bench
  logic [2015:0] delivered [$];
  logic [31:0] sent_serials [$];

  // the near die's words at slice 0, drained by the bench
  word_note_t near_words [$];

  // error injection, far to near
  int inject_count = 0;
  int inject_slice = 0;
  int inject_bit = 0;
  bit inject_nak = 1'b0;
  bit inject_init = 1'b0;
  int inject_marker_count = 0;
  int injected = 0;

  // error injection, near to far
  int receive_inject_count = 0;
  int receive_inject_slice = 0;
  int receive_inject_bit = 0;

  // the next marker of one slice goes a word late
  int marker_late_slice = -1;
  bit marker_holding = 1'b0;
  tx_entry_t marker_held;

  // counters
  int dbi_faults = 0;
  int trainings = 0;
  int loss_of_alignment = 0;
  int lost = 0;
  int restart_inits = 0;
  int inits = 0;
  int bad_flits = 0;
  int naks_sent = 0;
  int replays = 0;
  int timer_replays = 0;
  int drop_full = 0;
  int accepted = 0;
  int duplicates = 0;
  int underruns = 0;

  // per-slice lane state
  tx_entry_t tx_queue [4][$];
  bit tx_started [4];
  lfsr_t tx_lfsr [4][LINE_LANES];
  rx_entry_t rx_queue [4][$];
  lfsr_t rx_lfsr [4][LINE_LANES];
  bit rx_follow [4];
  bit far_locked [4];
  bit train_seen [4];
  int since_marker [4];
  int rx_markers [4];
  int rx_data_errors [4];
  int rx_words [4];
  int marker_spacing [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      tx_started[k] = 1'b0;
      rx_follow[k] = 1'b0;
      far_locked[k] = 1'b0;
      train_seen[k] = 1'b0;
      since_marker[k] = 1000;
      rx_markers[k] = 0;
      rx_data_errors[k] = 0;
      rx_words[k] = 0;
      marker_spacing[k] = 0;
      for (int n = 0; n < LINE_LANES; n++) begin
        tx_lfsr[k][n] = lane_seed(n);
        rx_lfsr[k][n] = lane_seed(n);
      end
    end
    for (int i = 0; i < 4096; i++) begin
      serial_slot[i] = -1;
      serial_sends[i] = 0;
      follow_interval[i] = -1;
    end
  end

  function automatic line_t prbs_line(input lfsr_t state [LINE_LANES]);
    line_t line;
    for (int n = 0; n < LINE_LANES; n++) line[16*n +: 16] = lfsr_bits(state[n]);
    return line;
  endfunction

  // transmit lanes, launched on the falling edge of the forwarded clock
  for (genvar k = 0; k < 4; k++) begin : g_transmit
    always @(negedge rx_clk[k]) begin
      tx_entry_t entry;
      line_t line;
      line_t prbs;
      if (!tx_started[k] && tx_queue[k].size() >= 2) tx_started[k] = 1'b1;
      if (tx_started[k] && tx_queue[k].size() > 0) begin
        entry = tx_queue[k].pop_front();
      end else begin
        entry.kind = KIND_TRAIN;
        entry.data = '0;
        entry.slot = -1;
        entry.error_bit = -1;
        if (tx_started[k] && active) underruns++;
      end
      prbs = prbs_line(tx_lfsr[k]);
      case (entry.kind)
        KIND_MARKER, KIND_LOCKED: begin
          line = marker_line(entry.kind == KIND_LOCKED ? LOCKED_PATTERN : MARKER_PATTERN);
          for (int n = 0; n < LINE_LANES; n++) tx_lfsr[k][n] = lane_seed(n);
        end
        KIND_TRAIN: begin
          line = train_line(prbs);
          for (int n = 0; n < LINE_LANES; n++) tx_lfsr[k][n] = lfsr_step16(tx_lfsr[k][n]);
        end
        default: begin
          line = encode_data(entry.data, prbs);
          for (int n = 0; n < LINE_LANES; n++) tx_lfsr[k][n] = lfsr_step16(tx_lfsr[k][n]);
        end
      endcase
      if (entry.error_bit >= 0) line[entry.error_bit] = ~line[entry.error_bit];
      line_out[k] <= line;
      slot_out[k] <= entry.slot;
      marker_out[k] <= (entry.kind == KIND_MARKER || entry.kind == KIND_LOCKED);
    end
  end

  // receive lanes, sampled mid-cycle of the near die's tx clock
  for (genvar k = 0; k < 4; k++) begin : g_receive
    always @(negedge tx_clk[k]) begin
      rx_entry_t entry;
      word_note_t note;
      line_t line;
      int markers;
      int locks;
      line = {tx_lane_par[16*k +: 16], tx_lane_dbi[64*k +: 64], tx_lane_data[512*k +: 512]};
      rx_words[k]++;
      note.at = $realtime;
      entry.at = $realtime;
      note.kind = KIND_DATA;
      note.header = '0;
      note.error = 1'b1;
      if ($isunknown(line)) begin
        entry.line = line;
        entry.prbs = '0;
        entry.word = '0;
        entry.error = 1'b1;
        entry.follow = rx_follow[k];
        rx_follow[k] = 1'b0;
        since_marker[k]++;
        if (rx_queue[k].size() < 64) rx_queue[k].push_back(entry);
      end else begin
        markers = count_lanes(line, MARKER_PATTERN);
        locks = count_lanes(line, LOCKED_PATTERN);
        if (markers >= 24 || locks >= 24) begin
          rx_markers[k]++;
          note.kind = (locks > markers) ? KIND_LOCKED : KIND_MARKER;
          far_locked[k] = (locks > markers);
          marker_spacing[k] = since_marker[k] + 1;
          if (locks <= markers && since_marker[k] < 255) train_seen[k] = 1'b1;
          since_marker[k] = 0;
          rx_follow[k] = 1'b1;
          for (int n = 0; n < LINE_LANES; n++) rx_lfsr[k][n] = lane_seed(n);
        end else begin
          entry.line = line;
          entry.prbs = prbs_line(rx_lfsr[k]);
          if (line == train_line(entry.prbs)) begin
            entry.word = '0;
            entry.error = 1'b1;
            note.kind = KIND_TRAIN;
          end else begin
            entry.error = |decode_data(line, entry.prbs, entry.word);
            if (entry.error) rx_data_errors[k]++;
            if (enabled && !entry.error && !dbi_balanced(line)) dbi_faults++;
            note.header = entry.word[31:0];
            note.error = entry.error;
          end
          entry.follow = rx_follow[k];
          rx_follow[k] = 1'b0;
          since_marker[k]++;
          for (int n = 0; n < LINE_LANES; n++) rx_lfsr[k][n] = lfsr_step16(rx_lfsr[k][n]);
          if (rx_queue[k].size() < 64) rx_queue[k].push_back(entry);
        end
      end
      if (k == 0 && near_words.size() < 256) near_words.push_back(note);
    end
  end

  // an inverted byte group carries at most three ones in its UI, any other at most four
  function automatic bit dbi_balanced(input line_t line);
    int ones;
    for (int g = 0; g < 4; g++) begin
      for (int u = 0; u < 16; u++) begin
        ones = 0;
        for (int l = 8*g; l < 8*g + 8; l++) ones += int'(line[16*l + u]);
        if (ones > (line[16*(32+g) + u] ? 3 : 4)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // sender
  function automatic logic [7:0] unacked();
    return next_seq - ack_base;
  endfunction

  function automatic bit in_window(input logic [7:0] ack);
    return (8'(ack - ack_base)) <= unacked();
  endfunction

  function automatic void stop_replay();
    replaying = 1'b0;
  endfunction

  function automatic void start_replay(input logic [7:0] from);
    replaying = (from != next_seq);
    replay_ptr = from;
    replay_start = from;
    replay_timer = 0;
    replays++;
  endfunction

  function automatic void free_to(input logic [7:0] ack);
    if (ack != ack_base) replay_timer = 0;
    ack_base = ack;
    if (replaying) begin
      if (8'(replay_ptr - ack_base) > unacked()) replay_ptr = ack_base;
      if (replay_ptr == next_seq) stop_replay();
    end
  endfunction

  function automatic void take_ack(input logic [7:0] ack, input logic nak);
    if (!in_window(ack)) return;
    free_to(ack);
    if (nak && ack != next_seq && !(replaying && replay_start == ack)) start_replay(ack);
  endfunction

  function automatic void ask_nak();
    if (!nak_out) begin
      nak_out = 1'b1;
      nak_request = 1'b1;
    end
  endfunction

  function automatic void retrain();
    if (active) trainings++;
    active = 1'b0;
    aligned = 1'b0;
    got_init = 1'b0;
    train_phase = 0;
    locked_sent = 0;
    stop_replay();
    nak_request = 1'b0;
    for (int k = 0; k < 4; k++) begin
      far_locked[k] = 1'b0;
      train_seen[k] = 1'b0;
    end
  endfunction

  // receiver, one flit of the common read
  function automatic void receive_flit(input logic [2047:0] flit, input logic error);
    logic [1:0] kind;
    logic nak;
    logic flit_restart;
    logic [7:0] seq;
    logic [7:0] ack;
    kind = flit[1:0];
    nak = flit[2];
    flit_restart = flit[3];
    seq = flit[15:8];
    ack = flit[23:16];
    if (error || flit[31:24] != CHECK_BYTE || kind == FLIT_TAG) begin
      if (got_init) begin
        bad_flits++;
        ask_nak();
      end
      return;
    end
    if (kind == FLIT_INIT) begin
      if (got_init) return;
      got_init = 1'b1;
      nak_out = 1'b0;
      nak_request = 1'b0;
      inits++;
      if (flit_restart) begin
        lost += int'(unacked());
        restart_inits++;
        stop_replay();
        next_seq = ack;
        ack_base = ack;
        expected = seq;
        replay_timer = 0;
      end else if (in_window(ack)) begin
        free_to(ack);
        if (ack != next_seq) start_replay(ack);
      end
      return;
    end
    if (!got_init) begin
      loss_of_alignment++;
      retrain();
      return;
    end
    restart = 1'b0;
    take_ack(ack, nak);
    if (kind == FLIT_DATA) begin
      if (seq == expected) begin
        if (sink_full) begin
          drop_full++;
          ask_nak();
        end else begin
          delivered.push_back(flit[2047:32]);
          expected++;
          nak_out = 1'b0;
          nak_request = 1'b0;
          accepted++;
        end
      end else if (8'(expected - seq) <= 8'd64) begin
        duplicates++;
      end else begin
        ask_nak();
      end
    end
  endfunction


  // common read of the four slices
  function automatic void receive_words();
    rx_entry_t heads [4];
    logic [2047:0] flit;
    logic error;
    bit ready;
    realtime latest;
    if (!aligned) begin
      ready = 1'b1;
      for (int k = 0; k < 4; k++) begin
        while (rx_queue[k].size() > 0 && !rx_queue[k][0].follow) void'(rx_queue[k].pop_front());
        if (rx_queue[k].size() == 0) ready = 1'b0;
      end
      if (!ready) return;

      // The four copies of a marker arrive within a word or two. Where the queues were emptied
      // between them, as while the far die is disabled, a slice's oldest marker-follow word
      // belongs to an earlier marker than the others' and is dropped.
      latest = 0;
      for (int k = 0; k < 4; k++) if (rx_queue[k][0].at > latest) latest = rx_queue[k][0].at;
      for (int k = 0; k < 4; k++) begin
        if (rx_queue[k][0].at < latest - 8.0) begin
          void'(rx_queue[k].pop_front());
          ready = 1'b0;
        end
      end
      if (!ready) return;
      aligned = 1'b1;
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < 4; k++) if (rx_queue[k].size() == 0) return;
      for (int k = 0; k < 4; k++) heads[k] = rx_queue[k].pop_front();
      if (!(heads[0].follow == heads[1].follow && heads[0].follow == heads[2].follow
            && heads[0].follow == heads[3].follow)) begin
        loss_of_alignment++;
        retrain();
        return;
      end
      error = 1'b0;
      for (int k = 0; k < 4; k++) begin
        flit[512*k +: 512] = heads[k].word;
        error |= heads[k].error;
      end
      if (receive_inject_count > 0 && !error && flit[1:0] == FLIT_DATA && got_init && !sink_full) begin
        heads[receive_inject_slice].line[receive_inject_bit] = ~heads[receive_inject_slice].line[receive_inject_bit];
        error = |decode_data(heads[receive_inject_slice].line, heads[receive_inject_slice].prbs,
                             flit[512*receive_inject_slice +: 512]);
        receive_inject_count--;
      end
      receive_flit(flit, error);
    end
  endfunction

  // transmit slot generation
  function automatic void push_slot(input logic [1:0] kind, input logic [2047:0] flit, input int error_slice,
                                    input int error_bit);
    tx_entry_t entry;
    follow_interval[slot_id % 4096] = -1;
    for (int k = 0; k < 4; k++) begin
      entry.kind = kind;
      entry.data = flit[512*k +: 512];
      entry.slot = slot_id;
      entry.error_bit = (k == error_slice) ? error_bit : -1;
      if (k == marker_late_slice && !marker_holding && (kind == KIND_MARKER || kind == KIND_LOCKED)) begin
        marker_held = entry;
        marker_holding = 1'b1;
      end else begin
        tx_queue[k].push_back(entry);
        if (k == marker_late_slice && marker_holding) begin
          tx_queue[k].push_back(marker_held);
          marker_holding = 1'b0;
          marker_late_slice = -1;
        end
      end
    end
    slot_id++;
  endfunction

  function automatic void push_marker(input logic [1:0] kind);
    if (inject_marker_count > 0) begin
      inject_marker_count--;
      injected++;
      push_slot(kind, '0, inject_slice, inject_bit);
    end else begin
      push_slot(kind, '0, -1, -1);
    end
  endfunction

  function automatic void send_flit();
    logic [1:0] kind;
    logic [7:0] seq;
    logic [31:0] serial;
    logic [2047:0] flit;
    bit nak;
    int error_slice;
    kind = FLIT_IDLE;
    seq = '0;
    serial = '0;
    if (replaying) begin
      kind = FLIT_DATA;
      seq = replay_ptr;
      serial = retry[seq];
      replay_ptr++;
      if (replay_ptr == next_seq) stop_replay();
    end else if (source_on && !restart && unacked() < 8'd64) begin
      kind = FLIT_DATA;
      seq = next_seq;
      serial = next_serial;
      next_serial++;
      retry[seq] = serial;
      next_seq++;
      sent_serials.push_back(serial);
      serial_slot[serial[11:0]] = slot_id;
      serial_sends[serial[11:0]] = 0;
    end
    if (kind == FLIT_DATA) begin
      serial_sends[serial[11:0]]++;
      flit = {payload_of(serial), 32'h0};
    end else begin
      flit = '0;
    end
    nak = nak_request;
    nak_request = 1'b0;
    if (nak) naks_sent++;
    if (!ack_hold) held_ack = expected;
    flit[31:0] = flit_header(kind, nak, 1'b0, seq, held_ack);
    if (bogus_nak) begin
      flit[31:0] = flit_header(kind, 1'b1, 1'b0, seq, expected + 8'd100);
      bogus_nak = 1'b0;
    end
    error_slice = -1;
    if ((inject_count > 0 && kind == FLIT_DATA) || (inject_nak && nak)) begin
      error_slice = inject_slice;
      if (inject_nak && nak) inject_nak = 1'b0;
      else inject_count--;
      injected++;
    end
    push_slot(KIND_DATA, flit, error_slice, inject_bit);
  endfunction

  function automatic void send_init();
    logic [2047:0] flit;
    flit = '0;
    flit[31:0] = flit_header(FLIT_INIT, 1'b0, restart, next_seq, expected);
    push_slot(KIND_DATA, flit, inject_init ? inject_slice : -1, inject_bit);
    if (inject_init) injected++;
    inject_init = 1'b0;
  endfunction

  // a tag of 1 goes as a zero DATA word of flit type 3, a tag of 0 as TRAIN
  function automatic void send_tag();
    logic [2047:0] flit;
    int slot;
    slot = slot_id;
    if (tag) begin
      flit = '0;
      flit[31:0] = flit_header(FLIT_TAG, 1'b0, 1'b0, 8'h0, 8'h0);
      push_slot(KIND_DATA, flit, -1, -1);
    end else begin
      push_slot(KIND_TRAIN, '0, -1, -1);
    end
    follow_interval[slot % 4096] = tag_interval;
  endfunction

  function automatic void send_slot();
    logic [2047:0] flit;
    bit locked_all;
    if (!active) begin
      if (train_phase == 0) begin
        locked_all = aligned && far_locked[0] && far_locked[1] && far_locked[2] && far_locked[3];
        push_marker(aligned ? KIND_LOCKED : KIND_MARKER);
        tag = TAG_SEQUENCE[4'(training_markers)];
        tag_interval = training_markers % 16;
        training_markers++;
        if (locked_all) locked_sent++;
        else locked_sent = 0;
      end else if (train_phase == 1 && locked_sent >= 4) begin
        active = 1'b1;
        active_slot = 2;
        replay_timer = 0;
        for (int k = 0; k < 4; k++) train_seen[k] = 1'b0;
        send_init();
        return;
      end else if (train_phase == 1) begin
        send_tag();
      end else begin
        push_slot(KIND_TRAIN, '0, -1, -1);
      end
      train_phase = (train_phase + 1) % 16;
      return;
    end
    if (active_slot == 256) begin
      push_marker(KIND_MARKER);
      active_slot = 1;
      return;
    end
    if (got_init) send_flit();
    else send_init();
    active_slot++;
  endfunction

  // a disabled die sends TRAIN words with a MARKER every 16th word and no tags, and its slot
  // count runs on into the training once it is enabled
  function automatic void send_disabled_slot();
    if (train_phase == 0) begin
      push_marker(KIND_MARKER);
      tag = TAG_SEQUENCE[4'(training_markers)];
      tag_interval = training_markers % 16;
      training_markers++;
    end else begin
      push_slot(KIND_TRAIN, '0, -1, -1);
    end
    train_phase = (train_phase + 1) % 16;
  endfunction

  function automatic int tx_depth();
    int depth;
    depth = tx_queue[0].size();
    for (int k = 1; k < 4; k++) if (tx_queue[k].size() < depth) depth = tx_queue[k].size();
    return depth;
  endfunction

  // link layer clock
  always @(posedge far_clk) begin
    if (quiet) begin
      for (int k = 0; k < 4; k++) rx_queue[k].delete();

      // training words keep a late slice's backlog moving behind its lag
      for (int pass = 0; pass < 2; pass++) if (tx_depth() < 3) push_slot(KIND_TRAIN, '0, -1, -1);
    end else if (enabled) begin
      if (train_seen[0] || train_seen[1] || train_seen[2] || train_seen[3]) begin
        if (active) retrain();
        else if (aligned) got_init = 1'b0;
        for (int k = 0; k < 4; k++) train_seen[k] = 1'b0;
      end
      receive_words();
      if (active && got_init && next_seq != ack_base) begin
        replay_timer++;
        if (replay_timer >= replay_timeout) begin
          start_replay(ack_base);
          timer_replays++;
        end
      end else begin
        replay_timer = 0;
      end
      for (int pass = 0; pass < 2; pass++) if (tx_depth() < 3) send_slot();
    end else begin
      for (int k = 0; k < 4; k++) rx_queue[k].delete();
      if (disabled_markers) for (int pass = 0; pass < 2; pass++) if (tx_depth() < 3) send_disabled_slot();
    end
  end

  // Far core reset: the line carries training words without markers until it ends, and the
  // first marker after it is the 16th word, as at power-up.
  task automatic core_reset(input realtime length);
    int common;
    quiet = 1'b1;
    retrain();
    next_seq = '0;
    ack_base = '0;
    expected = '0;
    nak_out = 1'b0;
    replay_timer = 0;
    restart = 1'b1;
    train_phase = 1;
    training_markers = 1;
    tag = TAG_SEQUENCE[0];
    tag_interval = -1;

    // Only the slots still queued in every slice are the port's own. The words that a late slice
    // holds beyond them stand for its lag in the PHY and the channel, which the reset leaves alone.
    common = tx_depth();
    for (int k = 0; k < 4; k++) begin
      repeat (common) void'(tx_queue[k].pop_back());
      tx_started[k] = 1'b0;
    end
    #(length);
    quiet = 1'b0;
  endtask

endmodule
