`timescale 1ns / 1ps

module d2d_slice_tb;

  localparam int LANE_COUNT = 37;
  localparam int WORD_BITS = 16 * LANE_COUNT;
  localparam int TX_VECTOR_BITS = 4 + 512 + WORD_BITS;
  localparam int RX_LINE_BITS = 4 + WORD_BITS;
  localparam int RX_EXPECT_BITS = 4 + 512;
  localparam int MAX_VECTORS = 1024;
  localparam int MAX_INDEX = 65536;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_TRAIN = 2'd2;
  localparam logic [1:0] KIND_LOCKED = 2'd3;
  localparam logic [15:0] MARKER_PATTERN = 16'hF628;

  // dut ports
  logic         core_clk;
  logic         tx_clk;
  logic         rx_clk;
  logic         core_rst_n;
  logic         tx_rst_n;
  logic         rx_rst_n;
  logic [511:0] tx_lane_data;
  logic [63:0]  tx_lane_dbi;
  logic [15:0]  tx_lane_par;
  logic [511:0] rx_lane_data;
  logic [63:0]  rx_lane_dbi;
  logic [15:0]  rx_lane_par;
  logic         txf_write;
  logic [1:0]   txf_kind;
  logic [511:0] txf_data;
  logic         txf_ready;
  logic         txf_room;
  logic         rxf_valid;
  logic         rxf_read;
  logic [511:0] rxf_data;
  logic [1:0]   rxf_flags;
  logic         ctl_rx_train;
  logic [1:0]   ctl_rx_offset;
  logic         sts_rx_locked;
  logic         sts_rx_far_locked;
  logic         sts_rx_loa;
  logic         sts_rx_overrun;
  logic         sts_tx_underrun;
  logic         sts_rx_active;
  logic         sts_tx_active;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  d2d_slice dut (
    .core_clk          (core_clk),
    .tx_clk            (tx_clk),
    .rx_clk            (rx_clk),
    .core_rst_n        (core_rst_n),
    .tx_rst_n          (tx_rst_n),
    .rx_rst_n          (rx_rst_n),
    .tx_lane_data      (tx_lane_data),
    .tx_lane_dbi       (tx_lane_dbi),
    .tx_lane_par       (tx_lane_par),
    .rx_lane_data      (rx_lane_data),
    .rx_lane_dbi       (rx_lane_dbi),
    .rx_lane_par       (rx_lane_par),
    .txf_write         (txf_write),
    .txf_kind          (txf_kind),
    .txf_data          (txf_data),
    .txf_ready         (txf_ready),
    .txf_room          (txf_room),
    .rxf_valid         (rxf_valid),
    .rxf_read          (rxf_read),
    .rxf_data          (rxf_data),
    .rxf_flags         (rxf_flags),
    .ctl_rx_train      (ctl_rx_train),
    .ctl_rx_offset     (ctl_rx_offset),
    .sts_rx_locked     (sts_rx_locked),
    .sts_rx_far_locked (sts_rx_far_locked),
    .sts_rx_loa        (sts_rx_loa),
    .sts_rx_overrun    (sts_rx_overrun),
    .sts_tx_underrun   (sts_tx_underrun),
    .sts_rx_active     (sts_rx_active),
    .sts_tx_active     (sts_tx_active),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run settings
  string test_name;
  int    seed;
  real   core_period_ns;
  real   tx_period_ns;
  real   rx_period_ns;
  int    watchdog_ns;
  int    error_count;
  string first_error;

  // random numbers, the same in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value = (value ^ (value >> 16)) * 32'h7FEB352D;
    value = (value ^ (value >> 15)) * 32'h846CA68B;
    return value ^ (value >> 16);
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 20) $display("%t ERROR %s", $realtime, message);
  endtask

  // clocks
  logic tx_clock_run;
  int   core_start_ps;
  int   tx_start_ps;
  int   rx_start_ps;

  task automatic clock_half(real period_ns, bit high);
    int half_ps;
    half_ps = int'(period_ns * 500.0);
    if (!high) half_ps = int'(period_ns * 1000.0) - half_ps;
    #(real'(half_ps) * 0.001);
  endtask

  initial begin
    core_clk = 1'b0;
    wait (core_period_ns > 0.0);
    #(real'(core_start_ps) * 0.001);
    forever begin
      core_clk = 1'b1;
      clock_half(core_period_ns, 1'b1);
      core_clk = 1'b0;
      clock_half(core_period_ns, 1'b0);
    end
  end

  initial begin
    tx_clk = 1'b0;
    wait (tx_period_ns > 0.0);
    #(real'(tx_start_ps) * 0.001);
    forever begin
      wait (tx_clock_run);
      tx_clk = 1'b1;
      clock_half(tx_period_ns, 1'b1);
      tx_clk = 1'b0;
      clock_half(tx_period_ns, 1'b0);
    end
  end

  initial begin
    rx_clk = 1'b0;
    wait (rx_period_ns > 0.0);
    #(real'(rx_start_ps) * 0.001);
    forever begin
      rx_clk = 1'b1;
      clock_half(rx_period_ns, 1'b1);
      rx_clk = 1'b0;
      clock_half(rx_period_ns, 1'b0);
    end
  end

  // vectors
  logic [TX_VECTOR_BITS-1:0] tx_vectors [MAX_VECTORS];
  logic [RX_LINE_BITS-1:0]   rx_line [MAX_VECTORS];
  logic [RX_EXPECT_BITS-1:0] rx_expect [MAX_VECTORS];
  int tx_vector_count;
  int tx_entry_count;
  int rx_line_count;
  int rx_expect_count;

  function automatic logic [WORD_BITS-1:0] pin_word(logic [511:0] data, logic [63:0] dbi, logic [15:0] par);
    return {par, dbi, data};
  endfunction

  // vector files hold a word as data, DBI, parity, from the left
  function automatic logic [WORD_BITS-1:0] file_word(logic [WORD_BITS-1:0] bits);
    return pin_word(bits[WORD_BITS-1:80], bits[79:16], bits[15:0]);
  endfunction

  function automatic logic [WORD_BITS-1:0] marker_word(logic [15:0] pattern);
    logic [WORD_BITS-1:0] word;
    for (int lane = 0; lane < LANE_COUNT; lane++) word[16*lane +: 16] = pattern;
    return word;
  endfunction

  // payload of DATA word `index`, with the index in lanes 0 and 1
  function automatic logic [511:0] make_data(int index);
    logic [511:0] data;
    data[31:0] = 32'(index);
    for (int chunk = 1; chunk < 16; chunk++) data[32*chunk +: 32] = mix(32'(index) * 32'd16 + 32'(chunk) + 32'h5EED0000);
    return data;
  endfunction

  // a training word decodes to its byte group's DBI bits on all eight lanes, with bad parity in every UI
  function automatic bit is_train_word(logic [511:0] data);
    for (int lane = 0; lane < 32; lane++)
      if (lane % 8 != 0 && data[16*lane +: 16] != data[16*(lane - lane % 8) +: 16]) return 1'b0;
    return 1'b1;
  endfunction

  // entry source of the TX FIFO writer
  typedef enum int {SOURCE_NONE, SOURCE_VECTORS, SOURCE_TRAIN, SOURCE_DATA} source_t;

  source_t source;
  int      train_position;
  bit      send_locked;
  int      marker_period;
  int      data_position;
  int      next_index;
  int      vector_position;
  int      write_gap_percent;
  int      forced_writes;
  bit      marker_before [MAX_INDEX];
  real     written_at [MAX_INDEX];
  bit      last_entry_marker;
  bit      stop_after_data;
  bit      write_forced;

  function automatic bit source_entry(output logic [1:0] kind, output logic [511:0] data);
    kind = KIND_TRAIN;
    data = {16{next_random()}};
    case (source)
      SOURCE_VECTORS: begin
        if (vector_position >= tx_entry_count) return 1'b0;
        kind = tx_vectors[vector_position][TX_VECTOR_BITS-3 -: 2];
        data = tx_vectors[vector_position][TX_VECTOR_BITS-5 -: 512];
      end
      SOURCE_TRAIN: begin
        if (train_position == 0) kind = send_locked ? KIND_LOCKED : KIND_MARKER;
      end
      SOURCE_DATA: begin
        if (data_position == 0) begin
          kind = KIND_MARKER;
        end else begin
          kind = KIND_DATA;
          data = make_data(next_index);
        end
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void source_advance(logic [1:0] kind);
    case (source)
      SOURCE_VECTORS: vector_position++;
      SOURCE_TRAIN: train_position = (train_position + 1) % 16;
      SOURCE_DATA: begin
        if (kind == KIND_DATA) begin
          marker_before[next_index % MAX_INDEX] = last_entry_marker;
          written_at[next_index % MAX_INDEX] = $realtime;
          next_index++;
          if (stop_after_data) source = SOURCE_NONE;
        end
        data_position = (data_position + 1) % marker_period;
      end
      default: ;
    endcase
    last_entry_marker = (kind == KIND_MARKER || kind == KIND_LOCKED);
  endfunction

  always @(posedge core_clk) begin
    logic [1:0]   kind;
    logic [511:0] data;
    bit           allowed;
    bit           have;

    allowed = txf_ready === 1'b1 || (txf_room === 1'b1 && !txf_write);
    have = source_entry(kind, data);

    write_forced <= forced_writes > 0;
    if (forced_writes > 0) begin
      forced_writes--;
      txf_write <= 1'b1;
      txf_kind <= KIND_DATA;
      txf_data <= {16{32'hDEAD0000 + 32'(forced_writes)}};
    end else if (allowed && have && core_rst_n && random_below(100) >= write_gap_percent) begin
      txf_write <= 1'b1;
      txf_kind <= kind;
      txf_data <= data;
      source_advance(kind);
    end else begin
      txf_write <= 1'b0;
      txf_kind <= KIND_TRAIN;
      txf_data <= {16{next_random()}};
    end
  end

  // write rule, checked against the ports as the writer saw them
  bit rule_ready;
  bit rule_room;
  bit rule_write;

  always @(posedge core_clk) begin
    if (txf_write && !write_forced && !(rule_ready || (rule_room && !rule_write)))
      fail("bench broke the TX FIFO write rule");
    rule_ready <= txf_ready;
    rule_room <= txf_room;
    rule_write <= txf_write;
  end

  // TX pins
  event                 marker_at_pins;
  real                  marker_sent_at;
  int                   tx_compare_position;
  bit                   tx_compare_started;
  int                   tx_compare_errors;

  always @(posedge tx_clk) begin
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] expected;
    word = pin_word(tx_lane_data, tx_lane_dbi, tx_lane_par);
    if (word == marker_word(MARKER_PATTERN)) begin
      marker_sent_at = $realtime;
      -> marker_at_pins;
    end

    if (test_name == "tx_vectors" && tx_compare_position < tx_vector_count) begin
      expected = file_word(tx_vectors[tx_compare_position][WORD_BITS-1:0]);
      if (!tx_compare_started) begin
        if (core_rst_n && tx_rst_n && word == expected) begin
          tx_compare_started = 1'b1;
          tx_compare_position++;
        end
      end else begin
        if (word !== expected) begin
          tx_compare_errors++;
          fail($sformatf("TX word %0d (entry code %h): got data %h dbi %h par %h, expected data %h dbi %h par %h",
                         tx_compare_position, tx_vectors[tx_compare_position][TX_VECTOR_BITS-1 -: 4],
                         word[511:0], word[575:512], word[591:576],
                         expected[511:0], expected[575:512], expected[591:576]));
        end
        tx_compare_position++;
      end
    end
  end

  // channel from the TX pins, or the vector file, to the RX pins
  logic [WORD_BITS-1:0] line_queue [$];
  logic [127:0]         lane_stream [LANE_COUNT];
  int                   skew [LANE_COUNT];
  bit                   loopback;
  bit                   play_vectors;
  int                   play_position;
  int                   drop_markers;
  longint               line_words;
  int                   markers_on_line;

  // marker rewrites, one pair of lane masks per marker: swapped lanes carry
  // the other pattern, broken lanes one flipped bit
  logic [63:0]          swap_plan [$];
  logic [63:0]          break_plan [$];

  // a DATA word with marker patterns on some lanes, fake_after words after a
  // marker; late lanes carry the pattern one UI later, its last bit in the next word
  int                   fake_after;
  logic [63:0]          fake_match;
  logic [63:0]          fake_late;
  logic [63:0]          fake_carry;
  int                   words_since_marker;

  // a lane move of one UI requested here takes effect at the next marker
  int                   move [LANE_COUNT];
  int                   move_armed [LANE_COUNT];
  longint               move_from [LANE_COUNT];

  always @(posedge tx_clk) begin
    if (loopback) line_queue.push_back(pin_word(tx_lane_data, tx_lane_dbi, tx_lane_par));
  end

  always @(negedge rx_clk) begin
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] line;
    logic [63:0]          swap;
    logic [63:0]          broken;
    bit                   is_marker;
    longint               position;
    word = '0;
    if (play_vectors) begin
      if (play_position < rx_line_count) word = file_word(rx_line[play_position][WORD_BITS-1:0]);
      play_position++;
    end else if (line_queue.size() > 0) begin
      word = line_queue.pop_front();
    end

    is_marker = word == marker_word(MARKER_PATTERN) || word == marker_word(~MARKER_PATTERN);
    if (is_marker && drop_markers > 0) begin
      drop_markers--;
      word = marker_word(16'h0000);
      is_marker = 1'b0;
    end
    if (is_marker) begin
      if (swap_plan.size() > 0) begin
        swap = swap_plan.pop_front();
        broken = break_plan.pop_front();
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          if (swap[lane]) word[16*lane +: 16] = ~word[16*lane +: 16];
          // one bit, because the inverted MARKER pattern is the LOCKED pattern
          if (broken[lane]) word[16*lane + 8] = ~word[16*lane + 8];
        end
      end
      // a late move repeats the marker's first bit, an early one drops the
      // last bit of the word ahead of it
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (move[lane] != 0) begin
          if (move[lane] < 0 && skew[lane] < 1) fail($sformatf("bench: early move on lane %0d at skew 0", lane));
          move_armed[lane] = move[lane];
          move_from[lane] = 16 * line_words + move[lane];
          move[lane] = 0;
        end
      end
      markers_on_line++;
    end

    words_since_marker = is_marker ? 0 : words_since_marker + 1;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (fake_carry[lane]) word[16*lane] = MARKER_PATTERN[15];
    fake_carry = '0;
    if (fake_after > 0 && !is_marker && words_since_marker == fake_after) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (fake_match[lane] && fake_late[lane]) begin
          word[16*lane + 1 +: 15] = MARKER_PATTERN[14:0];
          fake_carry[lane] = 1'b1;
        end else if (fake_match[lane]) begin
          word[16*lane +: 16] = MARKER_PATTERN;
        end
      end
      fake_after = 0;
    end

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_stream[lane] = {word[16*lane +: 16], lane_stream[lane][127:16]};
      for (int ui = 0; ui < 16; ui++) begin
        position = 16 * line_words + ui - skew[lane];
        if (move_armed[lane] != 0 && position >= move_from[lane]) begin
          skew[lane] += move_armed[lane];
          move_armed[lane] = 0;
        end
        line[16*lane + ui] = lane_stream[lane][112 - skew[lane] + ui];
      end
    end
    line_words++;
    rx_lane_data = line[511:0];
    rx_lane_dbi = line[575:512];
    rx_lane_par = line[591:576];
  end

  // core-side reader and scoreboard
  typedef enum int {CHECK_NONE, CHECK_VECTORS, CHECK_DATA} check_t;

  check_t check_mode;
  logic   read_enable;
  int     stall_percent;
  int     stall_limit;
  int     stall_spacing;
  int     stall_left;
  int     reads_since_stall;
  int     hold_reads;
  bit     gaps_need_overrun;
  real    overrun_times [$];
  int     overrun_gaps;
  int     expect_position;
  bit     expect_started;
  bit     strict;
  bit     strict_armed;
  bit     have_last;
  int     last_index;
  int     words_read;
  int     data_words;
  int     train_words;
  int     parity_words;
  int     gap_words;
  int     flagged_payloads;
  bit     flagged_in_place;
  int     strict_words;
  bit     collect_latency;
  int     ahead_allowed;
  int     ahead_taken;
  bit     ahead_at_marker;
  real    latency_sum;
  int     latency_samples;

  assign rxf_read = read_enable && rxf_valid;

  task automatic check_vector_word(logic [511:0] data, logic [1:0] flags);
    logic [511:0] expected_data;
    logic [1:0]   expected_flags;
    if (expect_position >= rx_expect_count) return;
    expected_data = rx_expect[expect_position][511:0];
    expected_flags = rx_expect[expect_position][513:512];
    if (!expect_started) begin
      if (data != expected_data || flags != expected_flags) return;
      expect_started = 1'b1;
    end else if (data !== expected_data || flags !== expected_flags) begin
      fail($sformatf("RX word %0d: got flags %b data %h, expected flags %b data %h",
                     expect_position, flags, data, expected_flags, expected_data));
    end
    expect_position++;
  endtask

  // an overrun explains a gap only if it came after the first lost word was
  // written, and each overrun explains one gap at most
  function automatic bit claim_overrun(real lost_written_at);
    while (overrun_times.size() > 0) begin
      if (overrun_times[0] > lost_written_at) begin
        void'(overrun_times.pop_front());
        return 1'b1;
      end
      void'(overrun_times.pop_front());
    end
    return 1'b0;
  endfunction

  task automatic check_data_word(logic [511:0] data, logic [1:0] flags);
    int index;
    if (flags[0]) begin
      if (is_train_word(data)) train_words++;
      else parity_words++;
      index = int'(data[31:0]);
      if (index >= 0 && index < next_index && data === make_data(index)) begin
        flagged_payloads++;
        flagged_in_place = have_last && index == last_index + 1;
      end
      if (strict && ahead_allowed > 0) begin
        ahead_allowed--;
        ahead_taken++;
      end else if (strict) begin
        fail($sformatf("parity error on a clean line after index %0d", last_index));
      end
      return;
    end
    if (is_train_word(data)) begin
      fail($sformatf("training word with good parity after index %0d", last_index));
      return;
    end
    index = int'(data[31:0]);
    if ((index < 0 || index >= next_index || data !== make_data(index)) && strict && ahead_allowed > 0) begin
      // every lane lost the same UI, which parity need not see
      ahead_allowed--;
      ahead_taken++;
      return;
    end
    if (index < 0 || index >= next_index || data !== make_data(index)) begin
      fail($sformatf("corrupt word with good parity after index %0d: %h", last_index, data));
      return;
    end
    if (have_last && index <= last_index) begin
      fail($sformatf("word %0d delivered after word %0d (stale or repeated)", index, last_index));
      return;
    end
    if (have_last && index != last_index + 1) begin
      gap_words += index - last_index - 1;
      if (gaps_need_overrun) begin
        if (claim_overrun(written_at[(last_index + 1) % MAX_INDEX])) overrun_gaps++;
        else fail($sformatf("words %0d to %0d lost without an overrun event", last_index + 1, index - 1));
      end else if (strict && ahead_taken >= index - last_index - 1 && (!ahead_at_marker || marker_before[index % MAX_INDEX])) begin
        ahead_taken -= index - last_index - 1;
      end else if (strict) begin
        fail($sformatf("words %0d to %0d missing on a clean line", last_index + 1, index - 1));
      end
    end
    if (strict && flags[1] != marker_before[index % MAX_INDEX])
      fail($sformatf("word %0d marker-follow flag %b, expected %b", index, flags[1], marker_before[index % MAX_INDEX]));
    if (flags[1] && collect_latency) begin
      latency_sum += $realtime - marker_sent_at;
      latency_samples++;
    end
    if (strict_armed && !strict) begin
      strict = 1'b1;
      strict_armed = 1'b0;
    end
    if (strict) strict_words++;
    have_last = 1'b1;
    last_index = index;
    data_words++;
  endtask

  always @(posedge core_clk) begin
    // logged here so that a pulse is on record before the read at the same edge
    if (core_rst_n && sts_rx_overrun === 1'b1) overrun_times.push_back($realtime);
    if (rxf_valid && rxf_read) begin
      words_read++;
      reads_since_stall++;
      case (check_mode)
        CHECK_VECTORS: check_vector_word(rxf_data, rxf_flags);
        CHECK_DATA: check_data_word(rxf_data, rxf_flags);
        default: ;
      endcase
    end

    if (hold_reads > 0) begin
      hold_reads--;
      read_enable <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      read_enable <= 1'b0;
    end else if (stall_limit > 0 && reads_since_stall >= stall_spacing && random_below(100) < stall_percent) begin
      stall_left = random_below(stall_limit);
      reads_since_stall = 0;
      read_enable <= 1'b0;
    end else begin
      read_enable <= 1'b1;
    end
  end

  // status pulses and levels
  int loa_count;
  int overrun_count;
  int underrun_count;
  int locked_rises;
  real locked_at;
  int locked_falls;
  int far_locked_rises;
  int far_locked_falls;
  int valid_cycles;
  bit last_locked;
  bit last_far_locked;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      loa_count += int'(sts_rx_loa === 1'b1);
      overrun_count += int'(sts_rx_overrun === 1'b1);
      underrun_count += int'(sts_tx_underrun === 1'b1);
      locked_rises += int'(sts_rx_locked === 1'b1 && !last_locked);
      if (sts_rx_locked === 1'b1 && !last_locked) locked_at = $realtime;
      locked_falls += int'(sts_rx_locked !== 1'b1 && last_locked);
      far_locked_rises += int'(sts_rx_far_locked === 1'b1 && !last_far_locked);
      far_locked_falls += int'(sts_rx_far_locked !== 1'b1 && last_far_locked);
      valid_cycles += int'(rxf_valid === 1'b1);
    end
    last_locked = (sts_rx_locked === 1'b1);
    last_far_locked = (sts_rx_far_locked === 1'b1);
  end

  // no port takes a transfer while the logic behind it is in reset; a TX or
  // RX reset clears the active flag at the first core_clk edge and the flags
  // of the ports at the second
  bit core_reset_seen;
  int tx_reset_edges;
  int rx_reset_edges;
  int port_checks;

  always @(posedge core_clk) begin
    if (core_reset_seen && !core_rst_n) begin
      if (txf_ready !== 1'b0 || txf_room !== 1'b0) fail("txf_ready or txf_room high in core reset");
      if (rxf_valid !== 1'b0) fail("rxf_valid high in core reset");
      port_checks++;
    end
    if (tx_reset_edges >= 1 && !tx_rst_n) begin
      if (sts_tx_active !== 1'b0) fail("sts_tx_active high in tx reset");
      port_checks++;
    end
    if (tx_reset_edges >= 2 && !tx_rst_n) begin
      if (txf_ready !== 1'b0 || txf_room !== 1'b0) fail("txf_ready or txf_room high in tx reset");
    end
    if (rx_reset_edges >= 1 && !rx_rst_n) begin
      if (sts_rx_active !== 1'b0) fail("sts_rx_active high in rx reset");
      port_checks++;
    end
    if (rx_reset_edges >= 2 && !rx_rst_n) begin
      if (rxf_valid !== 1'b0) fail("rxf_valid high in rx reset");
    end
    core_reset_seen = !core_rst_n;
    tx_reset_edges = tx_rst_n ? 0 : tx_reset_edges + int'($realtime > tx_reset_fall);
    rx_reset_edges = rx_rst_n ? 0 : rx_reset_edges + int'($realtime > rx_reset_fall);
  end

  // a reset that falls with an edge is taken at the next one
  realtime tx_reset_fall;
  realtime rx_reset_fall;

  always @(negedge tx_rst_n) begin
    tx_reset_fall = $realtime;
    tx_reset_edges = 0;
  end

  always @(negedge rx_rst_n) begin
    rx_reset_fall = $realtime;
    rx_reset_edges = 0;
  end

  // helpers for the test sequences
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_tx_compare(int limit_ns);
    int waited;
    waited = 0;
    while (tx_compare_position < tx_vector_count && waited < limit_ns) begin
      #1;
      waited++;
    end
  endtask

  task automatic wait_locked(int limit_ns, string what);
    int waited;
    waited = 0;
    while (!last_locked && waited < limit_ns) begin
      #1;
      waited++;
    end
    if (!last_locked) fail($sformatf("no lock within %0d ns (%s)", limit_ns, what));
  endtask

  task automatic wait_unlocked(int limit_ns, string what);
    int waited;
    waited = 0;
    while (last_locked && waited < limit_ns) begin
      #1;
      waited++;
    end
    if (last_locked) fail($sformatf("still locked after %0d ns (%s)", limit_ns, what));
  endtask

  task automatic wait_markers(int count);
    int start;
    start = markers_on_line;
    wait (markers_on_line >= start + count);
  endtask

  function automatic logic [63:0] lane_range(int first, int last);
    logic [63:0] mask;
    mask = '0;
    for (int lane = first; lane <= last; lane++) mask[lane] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] every_other_lane(int first);
    logic [63:0] mask;
    mask = '0;
    for (int lane = first; lane < LANE_COUNT; lane += 2) mask[lane] = 1'b1;
    return mask;
  endfunction

  task automatic plan_marker(logic [63:0] swap, logic [63:0] broken);
    swap_plan.push_back(swap);
    break_plan.push_back(broken);
  endtask

  task automatic set_skew(int kind);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      case (kind)
        0: skew[lane] = 0;
        1: skew[lane] = 2 + random_below(61);
        default: skew[lane] = 20 + random_below(8);
      endcase
    end
    if (kind == 1) begin
      // slips 0 and 15 at deskew delays 0 and 3
      skew[0] = 47;
      skew[5] = 62;
      skew[10] = 14;
      skew[20] = 2;
      skew[36] = 31;
    end
  endtask

  // round r puts every lane at another slip, so sixteen rounds visit them all
  task automatic rotate_skew(int round);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      skew[lane] = 2 + 16 * ((lane * 5) % 3) + (lane * 7 + round) % 16;
  endtask

  task automatic start_training(bit locked_markers);
    strict = 1'b0;
    strict_armed = 1'b0;
    train_position = 0;
    send_locked = locked_markers;
    source = SOURCE_TRAIN;
  endtask

  // training words until the slice is locked, then traffic from a marker on
  task automatic train_then_traffic(int limit_ns, string what);
    strict = 1'b0;
    strict_armed = 1'b0;
    start_training(1'b0);
    wait_locked(limit_ns, what);
    wait_ns(40);
    wait (train_position == 0);
    data_position = 0;
    source = SOURCE_DATA;
    strict_armed = 1'b1;
  endtask

  task automatic expect_clean(int words, string what);
    int start;
    int waited;
    start = strict_words;
    waited = 0;
    while (strict_words - start < words && waited < 40 * words) begin
      #1;
      waited++;
    end
    if (strict_words - start < words)
      fail($sformatf("%s: %0d clean words in %0d ns, %0d expected", what, strict_words - start, waited, words));
  endtask

  // end of traffic: every written DATA word must arrive
  task automatic drain(string what);
    int waited;
    source = SOURCE_DATA;
    wait (source == SOURCE_DATA && data_position != 0);
    stop_after_data = 1'b1;
    wait (source == SOURCE_NONE);
    stop_after_data = 1'b0;
    start_training(1'b0);
    waited = 0;
    while (last_index != next_index - 1 && waited < 200) begin
      #1;
      waited++;
    end
    if (last_index != next_index - 1)
      fail($sformatf("%s: last word read %0d, last written %0d", what, last_index, next_index - 1));
  endtask

  task automatic pulse_reset(int which, real length_ns);
    if (which == 0) core_rst_n = 1'b0;
    if (which == 1) tx_rst_n = 1'b0;
    if (which == 2) rx_rst_n = 1'b0;
    if (which == 3) begin
      core_rst_n = 1'b0;
      tx_rst_n = 1'b0;
      rx_rst_n = 1'b0;
    end
    #(length_ns);
    if (which == 0 || which == 3) core_rst_n = 1'b1;
    if (which == 1 || which == 3) tx_rst_n = 1'b1;
    if (which == 2 || which == 3) rx_rst_n = 1'b1;
  endtask

  function automatic real slowest_period();
    real slowest;
    slowest = core_period_ns;
    if (tx_period_ns > slowest) slowest = tx_period_ns;
    if (rx_period_ns > slowest) slowest = rx_period_ns;
    return slowest;
  endfunction

  // a reset alone in mid-traffic, then back to training and clean traffic
  task automatic reset_in_traffic(int which, real length_ns, string what);
    int cycles;
    int falls_before;
    int rises_before;
    int valid_before;
    strict = 1'b0;
    strict_armed = 1'b0;
    falls_before = locked_falls;
    pulse_reset(which, length_ns);
    cycles = 0;
    while (txf_ready !== 1'b1 && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    if (txf_ready !== 1'b1) fail($sformatf("%s: txf_ready not back within 200 cycles", what));

    // traffic alone, with a marker every 64 words, never locks a cleared receive side
    if (which == 1) begin
      if (locked_falls != falls_before) fail($sformatf("%s: the receive side lost lock", what));
    end else begin
      rises_before = locked_rises;
      valid_before = valid_cycles;
      wait_ns(150);
      if (locked_rises != rises_before || last_locked) fail($sformatf("%s: locked again without training", what));
      if (valid_cycles != valid_before) fail($sformatf("%s: words delivered without training", what));
    end
    train_then_traffic(3000, what);
    expect_clean(150, what);
  endtask

  // runs
  task automatic run_tx_vectors();
    source = SOURCE_VECTORS;
    vector_position = 0;
    write_gap_percent = 0;
    wait_tx_compare(3000);
    if (!tx_compare_started) fail("first TX vector word (a MARKER) never seen at the pins");
    else if (tx_compare_position < tx_vector_count) fail($sformatf("only %0d of %0d TX words compared", tx_compare_position, tx_vector_count));
    wait_ns(40);
    if (underrun_count != 1) fail($sformatf("%0d underrun pulses after the vectors, expected 1", underrun_count));
    $display("tx_vectors: %0d words compared, %0d mismatches, %0d underrun pulses",
             tx_compare_position, tx_compare_errors, underrun_count);
  endtask

  task automatic run_rx_vectors();
    int seen_far;
    check_mode = CHECK_VECTORS;
    play_position = 0;
    play_vectors = 1'b1;
    seen_far = 0;
    while (play_position < rx_line_count + 40) begin
      @(posedge core_clk);
      if (sts_rx_far_locked === 1'b1) seen_far = 1;
    end
    if (!expect_started) fail("first expected RX word never read");
    else if (expect_position < rx_expect_count) fail($sformatf("only %0d of %0d RX words read", expect_position, rx_expect_count));
    if (locked_rises != 1) fail($sformatf("sts_rx_locked rose %0d times, expected once", locked_rises));
    if (!seen_far) fail("LOCKED markers did not set sts_rx_far_locked");
    if (sts_rx_far_locked !== 1'b0) fail("MARKER after LOCKED did not clear sts_rx_far_locked");
    if (loa_count != 0) fail($sformatf("%0d loss of alignment pulses on a clean stream", loa_count));
    $display("rx_vectors: %0d of %0d words compared", expect_position, rx_expect_count);
  endtask

  task automatic run_loopback();
    real started;
    real longest;
    int  falls;
    int  loa_before;
    set_skew(1);
    started = $realtime;
    start_training(1'b0);
    wait_locked(2000, "first lock");
    $display("loopback: first lock %.1f ns after training started", locked_at - started);

    // a restart locks within 53 words of periodic training, and the control
    // and status handshakes may each wait for an open transfer
    longest = 0.0;
    for (int round = 0; round < 16; round++) begin
      // the level crosses by handshake, so a short low would not be seen
      wait_ns(20.0 + real'(random_below(16000)) * 0.001);
      falls = locked_falls;
      @(negedge rx_clk);
      rotate_skew(round);
      ctl_rx_train = 1'b1;
      started = $realtime;
      while (locked_falls == falls && $realtime - started < 100.0) #1;
      if (locked_falls == falls) fail("ctl_rx_train did not unlock the slice");
      wait_locked(2000, "restart");
      if (locked_at - started > longest) longest = locked_at - started;
      ctl_rx_train = 1'b0;

      // a lane locked away from its marker would lose it at the next ones
      loa_before = loa_count;
      wait_markers(3);
      wait_ns(15);
      if (loa_count != loa_before) fail($sformatf("loss of alignment after the lock of round %0d", round));
    end
    $display("loopback: longest lock after a restart %.1f ns", longest);
    if (longest > 85.0) fail($sformatf("lock after a restart took %.1f ns with markers every 16 words", longest));

    loa_before = loa_count;
    train_then_traffic(2000, "traffic");
    expect_clean(1500, "loopback traffic");
    drain("loopback");
    if (loa_count != loa_before || overrun_count != 0 || underrun_count != 0)
      fail($sformatf("events on a clean link: %0d loa, %0d overrun, %0d underrun", loa_count - loa_before, overrun_count, underrun_count));
  endtask

  // every lane moves at the same marker, and every word behind it must be clean
  task automatic move_all(int step, string what);
    int loa_before;
    loa_before = loa_count;
    // an early move drops a bit of the word ahead of the marker on every lane
    ahead_allowed = int'(step < 0);
    ahead_at_marker = 1'b1;
    for (int lane = 0; lane < LANE_COUNT; lane++) move[lane] = step;
    wait_markers(1);
    expect_clean(60, what);
    if (loa_count != loa_before) fail($sformatf("%s: one UI of drift lost alignment", what));
    ahead_allowed = 0;
    ahead_taken = 0;
  endtask

  // one UI is followed, a second UI the same way is a loss of alignment
  task automatic drift_limit(int lane, int step, string what);
    int loa_before;
    loa_before = loa_count;
    move[lane] = step;
    wait_markers(3);
    wait_ns(15);
    if (loa_count != loa_before) fail($sformatf("%s: one UI lost alignment", what));
    move[lane] = step;
    wait_markers(1);
    wait_unlocked(100, what);
    wait_ns(15);
    if (loa_count != loa_before + 1) fail($sformatf("%s: a second UI gave %0d loss pulses", what, loa_count - loa_before));
    wait_locked(300, what);
  endtask

  task automatic run_drift();
    set_skew(1);
    marker_period = 32;
    train_then_traffic(2000, "first lock");
    expect_clean(100, "before drift");
    move_all(1, "every lane one UI late");
    move_all(-1, "every lane back from late");
    move_all(-1, "every lane one UI early");
    move_all(1, "every lane back from early");

    // each lane alone to both limits, on training words
    strict = 1'b0;
    start_training(1'b0);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      drift_limit(lane, -1, $sformatf("lane %0d early", lane));
      drift_limit(lane, 1, $sformatf("lane %0d late", lane));
    end

    train_then_traffic(2000, "after the limits");
    expect_clean(100, "after the limits");
    move_all(1, "every lane one UI late after the limits");
    drain("drift");
  endtask

  // a marker word matched on some lanes only, with mixed patterns
  task automatic vote(logic [63:0] matching, logic [63:0] swap, string what);
    int loa_before;
    int falls_before;
    int lanes;
    lanes = $countones(matching & lane_range(0, LANE_COUNT - 1));
    loa_before = loa_count;
    falls_before = locked_falls;
    strict = 1'b0;
    plan_marker(swap & matching, ~matching & lane_range(0, LANE_COUNT - 1));
    wait_markers(1);
    wait_ns(40);
    if (lanes >= 24) begin
      // a marker, with the other lanes at none of their slips
      if (loa_count != loa_before + 1) fail($sformatf("%s: %0d lanes gave %0d loss pulses, expected 1", what, lanes, loa_count - loa_before));
      train_then_traffic(2000, what);
    end else begin
      // no marker: no move, no loss, clean again from the next marker
      if (loa_count != loa_before || locked_falls != falls_before) fail($sformatf("%s: %0d lanes are no marker, yet alignment was lost", what, lanes));
      strict_armed = 1'b1;
    end
    expect_clean(60, what);
  endtask

  // the pattern on more lanes gives the kind
  task automatic marker_kind(logic [63:0] swap, string what);
    bit expected;
    expected = $countones(swap & lane_range(0, LANE_COUNT - 1)) > LANE_COUNT / 2;
    plan_marker(swap, '0);
    wait_markers(1);
    wait_ns(20);
    if (sts_rx_far_locked !== expected) fail($sformatf("%s: sts_rx_far_locked %b, expected %b", what, sts_rx_far_locked, expected));
  endtask

  // fewer than 24 lanes make no marker, whatever slip they match at
  task automatic fake_marker(logic [63:0] matching, logic [63:0] late, string what);
    int loa_before;
    int falls_before;
    loa_before = loa_count;
    falls_before = locked_falls;
    // the fake word and the one after it are lost
    ahead_allowed = 2;
    ahead_at_marker = 1'b0;
    fake_match = matching;
    fake_late = late;
    fake_after = 4;
    wait (fake_after == 0);
    expect_clean(60, what);
    if (loa_count != loa_before || locked_falls != falls_before) fail($sformatf("%s: alignment lost", what));
    ahead_allowed = 0;
    ahead_taken = 0;
  endtask

  // lanes l with l * step mod 37 below the limit, a different spread for every step
  function automatic logic [63:0] lane_spread(int step, int limit);
    logic [63:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) mask[lane] = (lane * step) % LANE_COUNT < limit;
    return mask;
  endfunction

  task automatic run_loa();
    int loa_before;
    int spread_steps [6] = '{2, 3, 5, 7, 11, 13};
    set_skew(1);
    marker_period = 32;
    train_then_traffic(2000, "first lock");
    expect_clean(100, "before loss");

    // kind by majority, 19 lanes against 18
    marker_kind(lane_range(0, 18), "LOCKED on lanes 0 to 18");
    marker_kind(lane_range(19, 36), "LOCKED on lanes 19 to 36");
    marker_kind(lane_range(18, 36), "LOCKED on lanes 18 to 36");
    marker_kind(lane_range(0, 17), "LOCKED on lanes 0 to 17");
    marker_kind(every_other_lane(0), "LOCKED on even lanes");
    marker_kind(every_other_lane(1), "LOCKED on odd lanes");
    marker_kind(lane_range(0, 36), "LOCKED on every lane");
    marker_kind('0, "MARKER on every lane");
    if (far_locked_rises != 4) fail($sformatf("sts_rx_far_locked rose %0d times for four LOCKED majorities", far_locked_rises));
    foreach (spread_steps[i]) begin
      marker_kind(lane_spread(spread_steps[i], 19), $sformatf("LOCKED on 19 lanes spread by %0d", spread_steps[i]));
      marker_kind(~lane_spread(spread_steps[i], 19), $sformatf("LOCKED on 18 lanes spread by %0d", spread_steps[i]));
    end

    fake_marker(lane_range(0, 22), lane_spread(3, 12) & lane_range(0, 22), "marker patterns on lanes 0 to 22 of a DATA word");
    fake_marker(lane_range(14, 36), every_other_lane(0) & lane_range(14, 36), "marker patterns on lanes 14 to 36 of a DATA word");

    // the vote at 24 lanes and at 23
    vote(lane_range(0, 23), every_other_lane(1), "lanes 0 to 23");
    vote(lane_range(13, 36), '0, "lanes 13 to 36");
    vote(lane_range(0, 11) | lane_range(25, 36), every_other_lane(0), "lanes 0 to 11 and 25 to 36");
    vote(lane_range(0, 22), '0, "lanes 0 to 22");
    vote(lane_range(14, 36), every_other_lane(0), "lanes 14 to 36");
    vote(lane_range(0, 13) | lane_range(23, 31), every_other_lane(1), "lanes 0 to 13 and 23 to 31");
    vote(lane_spread(3, 24), lane_spread(5, 18), "24 lanes spread by 3");
    vote(lane_spread(3, 23), lane_spread(5, 18), "23 lanes spread by 3");
    vote(lane_spread(7, 24), '0, "24 lanes spread by 7");
    vote(lane_spread(7, 23), '0, "23 lanes spread by 7");

    // each lane alone misses a marker, on training words
    strict = 1'b0;
    start_training(1'b0);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      loa_before = loa_count;
      plan_marker('0, 64'd1 << lane);
      wait_markers(1);
      wait_unlocked(100, $sformatf("lane %0d without its marker", lane));
      wait_ns(15);
      if (loa_count != loa_before + 1) fail($sformatf("lane %0d without its marker gave %0d loss pulses", lane, loa_count - loa_before));
      wait_locked(300, $sformatf("relock after lane %0d", lane));
    end
    train_then_traffic(2000, "relock after lane loss");
    expect_clean(100, "after lane loss");

    // no marker for 512 words
    loa_before = loa_count;
    strict = 1'b0;
    drop_markers = 1000;
    wait_ns(400);
    if (loa_count != loa_before) fail("loss of alignment before 512 words without a marker");
    wait_ns(600);
    if (loa_count != loa_before + 1) fail($sformatf("512 words without a marker gave %0d loss pulses", loa_count - loa_before));
    drop_markers = 0;
    train_then_traffic(2000, "relock after marker timeout");
    expect_clean(100, "after marker timeout");

    // four words of skew is a fault, not a lock
    loa_before = loa_count;
    strict = 1'b0;
    start_training(1'b0);
    @(negedge rx_clk);
    skew[3] = 63;
    skew[4] = 0;
    wait_ns(600);
    if (loa_count == loa_before) fail("skew of four words raised no loss of alignment");
    if (sts_rx_locked === 1'b1) fail("locked with four words of skew");
    @(negedge rx_clk);
    skew[3] = 40;
    train_then_traffic(2000, "relock after skew fault");
    expect_clean(100, "after skew fault");
    drain("loa");
  endtask

  // one-cycle stalls with at least three reads between them, so that the
  // reader never falls below the line rate of 0.71 words per core cycle
  task automatic reader_keeps_up();
    stall_percent = 50;
    stall_limit = 1;
    stall_spacing = 3;
  endtask

  task automatic run_elastic();
    int overruns_before;
    int overruns;
    int lost;
    int gaps_before;
    set_skew(2);
    reader_keeps_up();
    train_then_traffic(2000, "first lock");
    expect_clean(800, "reads with one-cycle stalls");
    if (overrun_count != 0) fail($sformatf("%0d overruns with one-cycle read stalls", overrun_count));

    // long stalls: a lost word needs an overrun before it, nothing stale or repeated
    overruns_before = overrun_count;
    gaps_before = gap_words;
    overrun_times.delete();
    gaps_need_overrun = 1'b1;
    hold_reads = 30;
    stall_percent = 4;
    stall_limit = 24;
    stall_spacing = 0;
    expect_clean(600, "reads with long stalls");
    reader_keeps_up();
    wait_ns(60);
    gaps_need_overrun = 1'b0;
    overruns = overrun_count - overruns_before;
    lost = gap_words - gaps_before;
    $display("elastic: %0d overruns, %0d words lost in %0d gaps with long read stalls", overruns, lost, overrun_gaps);
    if (overruns == 0) fail("no overrun with long read stalls");
    if (overrun_gaps == 0) fail("no words lost to an overrun with long read stalls");
    // with core_clk faster than rx_clk the synchronized pointer moves at most
    // one entry a cycle, so every overrun finds exactly two entries to drop
    if (core_period_ns < rx_period_ns && lost != 2 * overruns)
      fail($sformatf("%0d words lost to %0d overruns, expected two each", lost, overruns));
    if (lost < 2 * overruns) fail($sformatf("%0d words lost to %0d overruns, at least two each", lost, overruns));

    // the slice goes on without retraining
    overruns_before = overrun_count;
    expect_clean(300, "after overruns");
    if (overrun_count != overruns_before) fail($sformatf("%0d overruns after the long stalls ended", overrun_count - overruns_before));
    drain("elastic");
  endtask

  task automatic underrun(string what);
    int count_before;
    count_before = underrun_count;
    strict = 1'b0;
    wait (source == SOURCE_DATA && data_position == 5);
    source = SOURCE_NONE;
    wait_ns(40);
    if (underrun_count != count_before + 1)
      fail($sformatf("%s: %0d underrun pulses for one empty FIFO", what, underrun_count - count_before));
  endtask

  task automatic run_txfifo();
    int fill;
    set_skew(2);
    train_then_traffic(2000, "first lock");
    expect_clean(100, "before underrun");

    // underrun: TRAIN on the line, nothing lost once writes resume
    underrun("running tx_clk");
    source = SOURCE_DATA;
    strict_armed = 1'b1;
    expect_clean(100, "after underrun");

    // with tx_clk stopped on an empty FIFO the core side sees the exact fill
    underrun("before tx_clk stop");
    @(negedge tx_clk);
    tx_clock_run = 1'b0;
    wait_core(10);
    data_position = 0;
    fill = 0;
    source = SOURCE_DATA;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge core_clk);
      // flags seen at an edge count the writes of the cycles before it
      if (txf_ready !== (fill <= 6)) fail($sformatf("txf_ready %b with %0d entries", txf_ready, fill));
      if (txf_room !== (fill <= 7)) fail($sformatf("txf_room %b with %0d entries", txf_room, fill));
      fill += int'(txf_write === 1'b1);
    end
    $display("txfifo: %0d entries held with tx_clk stopped", fill);
    if (fill < 4 || fill > 8) fail($sformatf("TX FIFO took %0d entries", fill));
    if (txf_ready !== 1'b0 || txf_room !== 1'b0) fail("txf_ready or txf_room high with the FIFO full");

    // writes against the full FIFO are ignored
    source = SOURCE_NONE;
    wait_core(2);
    forced_writes = 3;
    wait_core(6);
    source = SOURCE_DATA;
    tx_clock_run = 1'b1;
    strict_armed = 1'b1;
    expect_clean(100, "after tx_clk stop");
    if (gap_words != 0) fail($sformatf("%0d words lost", gap_words));
    drain("txfifo");
  endtask

  task automatic run_ctlsts();
    int loa_before;
    int rises_before;
    int falls_before;
    real latency [3];
    set_skew(2);
    train_then_traffic(2000, "first lock");
    expect_clean(100, "before control");

    // far locked follows the marker kind
    start_training(1'b1);
    wait_ns(200);
    if (sts_rx_far_locked !== 1'b1) fail("LOCKED markers did not set sts_rx_far_locked");

    // an offset change unlocks the slice but sees no marker, so far locked stays
    // the unlock and the lock that follow a change cross in close succession,
    // so the changes are placed at many phases of the two clocks
    falls_before = far_locked_falls;
    for (int change = 0; change < 26; change++) begin
      wait_markers(1);
      wait_ns(change < 2 ? 2.0 : real'(random_below(15000)) * 0.001);
      ctl_rx_offset = 2'((change + 1) % 2);
      wait_ns(40);
      if (sts_rx_locked !== 1'b1) fail($sformatf("no lock after offset change %0d", change));
    end
    if (far_locked_falls != falls_before) fail("an offset change cleared sts_rx_far_locked");

    // a second change while the delays are still being computed
    for (int gap = 2; gap < 10; gap++) begin
      ctl_rx_offset = 2'd1;
      wait_ns(real'(gap));
      ctl_rx_offset = 2'd2;
      wait_ns(40);
      if (sts_rx_locked !== 1'b1) fail($sformatf("no lock after two offset changes %0d ns apart", gap));
      ctl_rx_offset = 2'd0;
      wait_ns(40);
    end
    start_training(1'b0);
    wait_ns(200);
    if (sts_rx_far_locked !== 1'b0) fail("MARKER did not clear sts_rx_far_locked");

    // a rising ctl_rx_train unlocks, and the slice locks again
    rises_before = locked_rises;
    falls_before = locked_falls;
    loa_before = loa_count;
    ctl_rx_train = 1'b1;
    wait_ns(200);
    if (locked_falls != falls_before + 1 || locked_rises != rises_before + 1)
      fail($sformatf("ctl_rx_train: %0d falls and %0d rises of sts_rx_locked", locked_falls - falls_before, locked_rises - rises_before));
    falls_before = locked_falls;
    ctl_rx_train = 1'b0;
    wait_ns(200);
    if (locked_falls != falls_before) fail("falling ctl_rx_train unlocked the slice");
    if (loa_count != loa_before) fail("ctl_rx_train counted as a loss of alignment");

    // the slice offset adds whole words of delay
    for (int offset = 0; offset < 3; offset++) begin
      start_training(1'b0);
      ctl_rx_offset = 2'(offset);
      wait_ns(100);
      measure_latency(latency[offset], $sformatf("offset %0d", offset));
    end
    $display("ctlsts: marker-follow latency %.3f %.3f %.3f ns at offsets 0 1 2", latency[0], latency[1], latency[2]);
    for (int offset = 1; offset < 3; offset++)
      if (latency[offset] - latency[0] < real'(offset) - 0.5 || latency[offset] - latency[0] > real'(offset) + 0.5)
        fail($sformatf("offset %0d moved the latency by %.3f ns", offset, latency[offset] - latency[0]));

    // one word of spread plus offset 3 is a skew fault
    ctl_rx_offset = 2'd0;
    start_training(1'b0);
    @(negedge rx_clk);
    skew[7] = 40;
    wait_ns(200);
    wait_locked(1000, "one word of spread");
    loa_before = loa_count;
    ctl_rx_offset = 2'd3;
    wait_ns(400);
    if (sts_rx_locked === 1'b1) fail("locked with a delay of four words");
    if (loa_count == loa_before) fail("offset 3 over one word of spread raised no loss of alignment");
    ctl_rx_offset = 2'd0;
    train_then_traffic(2000, "after offset fault");
    expect_clean(100, "after offset fault");
    if (sts_rx_active !== 1'b1 || sts_tx_active !== 1'b1) fail("active flags low out of reset");
    drain("ctlsts");
  endtask

  // pins to holding buffer head, averaged over the words after eight markers
  task automatic measure_latency(output real latency, input string what);
    train_then_traffic(2000, what);
    latency_sum = 0.0;
    latency_samples = 0;
    collect_latency = 1'b1;
    wait (latency_samples >= 8);
    collect_latency = 1'b0;
    latency = latency_sum / real'(latency_samples);
  endtask

  task automatic run_reset(int which);
    string names [4];
    real minimum;
    names = '{"core_rst_n", "tx_rst_n", "rx_rst_n", "every reset"};
    minimum = 9.0 * slowest_period() + 0.01;
    set_skew(1);
    train_then_traffic(2000, "first lock");
    expect_clean(100, "before resets");
    for (int round = 0; round < 8; round++) begin
      wait_ns(real'(random_below(3000)) * 0.001);
      // a stale T1 word right after a marker would meet a freshly reseeded
      // descrambler, so these rounds place the reset around a marker in T1 to T4
      if (which == 1 || which == 3) begin
        @(marker_at_pins);
        repeat (marker_period - 6 + round) @(posedge tx_clk);
      end
      if (round % 3 == 1) @(posedge tx_clk);
      if (round % 3 == 2) @(posedge core_clk);
      reset_in_traffic(which, round < 3 ? minimum : minimum + real'(random_below(40)),
                       $sformatf("%s round %0d", names[which], round));
    end
    if (which == 1)
      for (int step = 0; step < 4; step++)
        tx_reset_parity(0.1 + 0.25 * real'(step), minimum, $sformatf("tx_rst_n at %.2f of a tx_clk cycle", 0.1 + 0.25 * real'(step)));
    drain(names[which]);
    $display("%s: %0d port checks in reset, %0d payloads with bad parity", names[which], port_checks, flagged_payloads);
  endtask

  // the DATA word that T1 holds when the TX-side reset arrives goes through
  // T2 in reset, so it must be the one payload that arrives whole but flagged
  task automatic tx_reset_parity(real phase, real length_ns, string what);
    int flagged_before;
    @(marker_at_pins);
    repeat (20) @(posedge tx_clk);
    #(phase * tx_period_ns);
    flagged_before = flagged_payloads;
    reset_in_traffic(1, length_ns, what);
    if (flagged_payloads != flagged_before + 1)
      fail($sformatf("%s: %0d payloads arrived with bad parity, expected 1", what, flagged_payloads - flagged_before));
    else if (!flagged_in_place)
      fail($sformatf("%s: the payload with bad parity does not follow the last good one", what));
  endtask

  // resets at each phase of a transfer between clocks
  task automatic run_reset_sweep();
    real minimum;
    minimum = 9.0 * slowest_period() + 0.01;
    set_skew(1);
    train_then_traffic(2000, "first lock");
    expect_clean(100, "before resets");
    for (int step = 0; step < 12; step++) begin
      @(posedge core_clk);
      wait_ns(real'(step) * core_period_ns / 12.0);
      reset_in_traffic(step % 4, minimum, $sformatf("sweep step %0d", step));
    end
    drain("reset sweep");
  endtask

  // set-up
  initial begin
    int loaded;
    if (!$value$plusargs("test=%s", test_name)) test_name = "loopback";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.709;
    if (!$value$plusargs("tx_period_ns=%f", tx_period_ns)) tx_period_ns = 1.0;
    if (!$value$plusargs("rx_period_ns=%f", rx_period_ns)) rx_period_ns = 1.0;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 60000;
    random_state = 32'h9E3779B9 ^ 32'(seed * 7919);
    if (random_state == 0) random_state = 1;
    void'(next_random());

    core_start_ps = 50 + random_below(700);
    tx_start_ps = 50 + random_below(1000);
    rx_start_ps = 50 + random_below(1000);
    if (rx_start_ps % 500 == tx_start_ps % 500) rx_start_ps += 7;

    $readmemh("tests/cases/slice_tx_vectors.hex", tx_vectors);
    $readmemh("tests/cases/slice_rx_line.hex", rx_line);
    $readmemh("tests/cases/slice_rx_expect.hex", rx_expect);
    tx_vector_count = 0;
    tx_entry_count = 0;
    while (tx_vector_count < MAX_VECTORS && tx_vectors[tx_vector_count][TX_VECTOR_BITS-1 -: 4] != 4'hF) begin
      if (tx_vectors[tx_vector_count][TX_VECTOR_BITS-1 -: 4] != 4'h8) tx_entry_count = tx_vector_count + 1;
      tx_vector_count++;
    end
    rx_line_count = 0;
    while (rx_line_count < MAX_VECTORS && rx_line[rx_line_count][RX_LINE_BITS-1 -: 4] == 4'h1) rx_line_count++;
    rx_expect_count = 0;
    while (rx_expect_count < MAX_VECTORS && rx_expect[rx_expect_count][RX_EXPECT_BITS-1 -: 4] != 4'hF) rx_expect_count++;
    if (tx_vector_count < 16 || rx_line_count < 64 || rx_expect_count < 16)
      fail($sformatf("vectors not loaded: %0d tx, %0d rx line, %0d rx expected", tx_vector_count, rx_line_count, rx_expect_count));
  end

  initial begin
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_clock_run = 1'b1;
    txf_write = 1'b0;
    txf_kind = KIND_TRAIN;
    txf_data = '0;
    ctl_rx_train = 1'b0;
    ctl_rx_offset = 2'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_lane_data = '0;
    rx_lane_dbi = '0;
    rx_lane_par = '0;
    read_enable = 1'b1;
    source = SOURCE_NONE;
    marker_period = 64;
    check_mode = CHECK_NONE;
    loopback = 1'b0;
    play_vectors = 1'b0;
    line_words = 0;
    fake_after = 0;
    fake_carry = '0;
    words_since_marker = 0;
    markers_on_line = 0;
    ahead_allowed = 0;
    ahead_taken = 0;
    drop_markers = 0;
    forced_writes = 0;
    stall_limit = 0;
    stall_spacing = 0;
    stall_left = 0;
    reads_since_stall = 0;
    gaps_need_overrun = 1'b0;
    overrun_gaps = 0;
    flagged_payloads = 0;
    flagged_in_place = 1'b0;
    last_index = -1;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_stream[lane] = '0;
      skew[lane] = 0;
      move[lane] = 0;
      move_armed[lane] = 0;
    end

    #0.1;
    $display("test %s, seed %0d, periods core %.3f tx %.3f rx %.3f ns", test_name, seed, core_period_ns, tx_period_ns, rx_period_ns);

    // power-on reset of every domain, released in a random order
    #(20.0 * slowest_period());
    for (int step = 0; step < 3; step++) begin
      #(real'(random_below(5000)) * 0.001);
      case ((seed + step) % 3)
        0: core_rst_n = 1'b1;
        1: tx_rst_n = 1'b1;
        default: rx_rst_n = 1'b1;
      endcase
    end
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    wait_ns(20);

    if (test_name != "tx_vectors" && test_name != "rx_vectors") begin
      loopback = 1'b1;
      check_mode = CHECK_DATA;
    end

    case (test_name)
      "tx_vectors": run_tx_vectors();
      "rx_vectors": run_rx_vectors();
      "loopback": run_loopback();
      "drift": run_drift();
      "loa": run_loa();
      "elastic": run_elastic();
      "txfifo": run_txfifo();
      "ctlsts": run_ctlsts();
      "reset_core": run_reset(0);
      "reset_tx": run_reset(1);
      "reset_rx": run_reset(2);
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (check_mode == CHECK_DATA)
      $display("%s: %0d words read, %0d DATA, %0d training, %0d parity errors, %0d missing, %0d loa, %0d overrun, %0d underrun",
               test_name, words_read, data_words, train_words, parity_words, gap_words, loa_count, overrun_count, underrun_count);
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  initial begin
    wait (watchdog_ns > 0);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog after %0d ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

endmodule
