module d2d_rx_aligner #(
  parameter int LANES = 32
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  input  logic [16*LANES-1:0]       pin_data,
  input  logic [2*LANES-1:0]        pin_dbi,
  input  logic [15:0]               pin_parity,

  input  logic                      retrain,
  input  logic [1:0]                slice_offset,

  output logic [16*(LANES+LANES/8+1)-1:0] aligned_words,
  output logic                      marker,
  output logic                      locked,
  output logic                      far_locked,
  output logic                      loss,
  output logic                      write_enable,
  output logic                      write_follow
);

  localparam int GROUPS = LANES / 8;
  localparam int TOTAL  = LANES + GROUPS + 1;
  localparam int VOTE   = 2 * TOTAL / 3;
  localparam int COUNT  = $clog2(TOTAL + 1);

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    DESKEW  = 2'd1,
    ALIGNED = 2'd2
  } state_t;

  state_t state;

  // word count and lock search sweep
  logic [3:0] word_count;
  logic [4:0] sweep_timer;
  logic [4:0] sweep_shift;
  logic [4:0] sweep_shift_next;
  logic       sweep_settling;

  // the search alternates between slips 0 to 7 and 8 to 15, each held for
  // one marker interval plus the word in which the lanes' matches still show
  // the previous span
  assign sweep_shift_next = (sweep_timer != 5'd16) ? sweep_shift :
                            (sweep_shift == 5'd2)  ? 5'd10 :
                                                     5'd2;
  assign sweep_settling   = sweep_timer == 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_count  <= 4'd0;
      sweep_timer <= 5'd0;
      sweep_shift <= 5'd2;
    end else begin
      word_count  <= word_count + 4'd1;
      sweep_timer <= (sweep_timer == 5'd16) ? 5'd0 : sweep_timer + 5'd1;
      sweep_shift <= sweep_shift_next;
    end
  end

  // deskew entry in turn
  logic [2:0] entry_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_enable <= 3'b001;
    end else begin
      entry_enable <= {entry_enable[1:0], entry_enable[2]};
    end
  end

  // lanes: data, then dbi, then parity
  logic [TOTAL-1:0]    lane_locked;
  logic [TOTAL-1:0]    lane_loss;
  logic [TOTAL-1:0]    lane_marker;
  logic [TOTAL-1:0]    lane_locked_pattern;
  logic [3:0]          lane_count [TOTAL];
  logic [1:0]          lane_delay [TOTAL];
  logic [TOTAL-1:0]    lane_fault;
  logic                restart;
  logic                delay_load;
  logic                marker_ahead;

  for (genvar l = 0; l < TOTAL; l++) begin : g_lane
    logic [15:0] pin_word;

    if (l < LANES) begin : g_data
      assign pin_word = pin_data[16*l +: 16];
    end else if (l < LANES + GROUPS) begin : g_dbi
      assign pin_word = pin_dbi[16*(l-LANES) +: 16];
    end else begin : g_parity
      assign pin_word = pin_parity;
    end

    d2d_rx_lane u_lane (
      .clk              (clk),
      .reset_n          (reset_n),
      .test_enable      (test_enable),
      .pin_word         (pin_word),
      .word_count       (word_count),
      .sweep_shift_next (sweep_shift_next),
      .sweep_settling   (sweep_settling),
      .restart          (restart),
      .locked           (lane_locked[l]),
      .marker_count     (lane_count[l]),
      .entry_enable     (entry_enable),
      .delay_load       (delay_load),
      .delay_next       (lane_delay[l]),
      .aligned_word     (aligned_words[16*l +: 16]),
      .deskew_marker    (lane_marker[l]),
      .deskew_locked    (lane_locked_pattern[l]),
      .marker_ahead     (marker_ahead),
      .track            (state == ALIGNED),
      .marker_seen      (marker),
      .loss             (lane_loss[l])
    );
  end

  // latest lane, found from the counts present, seen from lane 0 at -8 to 7
  logic [15:0] present;
  logic [15:0] present_relative;
  logic [3:0]  latest_relative;
  logic [3:0]  latest;
  logic [1:0]  offset_applied;

  always_comb begin
    present = '0;
    for (int l = 0; l < TOTAL; l++) begin
      present[lane_count[l]] = 1'b1;
    end
    latest_relative = 4'd0;
    for (int j = 0; j < 16; j++) begin
      if (present_relative[j]) latest_relative = 4'(j);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      present_relative[j] <= present[4'(4'(j) ^ 4'd8) + lane_count[0]];
    end
    latest         <= (latest_relative ^ 4'd8) + lane_count[0];
    offset_applied <= slice_offset;
  end

  for (genvar l = 0; l < TOTAL; l++) begin : g_delay
    logic [4:0] delay_full;

    assign delay_full    = 5'(4'(latest - lane_count[l])) + 5'(offset_applied);
    assign lane_delay[l] = delay_full[1:0];
    assign lane_fault[l] = delay_full > 5'd3;
  end

  // marker vote, counted as the words enter R3 so that the lanes see it one
  // word ahead of R4
  logic [COUNT-1:0] count_marker;
  logic [COUNT-1:0] count_locked;
  logic [COUNT-1:0] count_any;
  logic       vote;
  logic       vote_locked;
  logic       marker_locked;

  d2d_popcount #(.WIDTH(TOTAL)) u_count_marker (
    .bits  (lane_marker),
    .count (count_marker)
  );

  d2d_popcount #(.WIDTH(TOTAL)) u_count_locked (
    .bits  (lane_locked_pattern),
    .count (count_locked)
  );

  d2d_popcount #(.WIDTH(TOTAL)) u_count_any (
    .bits  (lane_marker | lane_locked_pattern),
    .count (count_any)
  );

  always_ff @(posedge clk) begin
    vote        <= count_any >= COUNT'(VOTE);
    vote_locked <= count_locked > count_marker;
  end

  assign marker_ahead = vote && state == ALIGNED;

  always_ff @(posedge clk) begin
    marker        <= marker_ahead;
    marker_locked <= vote_locked;
  end

  // loss of alignment
  logic       lane_loss_seen;
  logic [8:0] silent_words;
  logic       silent;
  logic [1:0] deskew_timer;
  logic       deskew_done;
  logic       skew_fault;
  logic       loss_event;

  assign deskew_done = state == DESKEW && deskew_timer == 2'd3;
  assign silent      = silent_words == 9'd511;
  assign loss_event  = (state == ALIGNED && (lane_loss_seen || silent))
                    || (deskew_done && skew_fault);
  assign restart     = loss_event || retrain;
  assign delay_load  = deskew_done && !skew_fault && !retrain;

  always_ff @(posedge clk) begin
    lane_loss_seen <= |lane_loss;
    skew_fault     <= |lane_fault;
  end

  // slice state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= SEARCH;
      deskew_timer <= 2'd0;
      silent_words <= 9'd0;
      loss         <= 1'b0;
    end else begin
      loss <= loss_event;
      if (restart) begin
        state <= SEARCH;
      end else begin
        case (state)
          SEARCH: begin
            if (&lane_locked) begin
              state        <= DESKEW;
              deskew_timer <= 2'd0;
            end
          end
          DESKEW: begin
            deskew_timer <= deskew_timer + 2'd1;
            if (slice_offset != offset_applied) begin
              deskew_timer <= 2'd0;
            end else if (deskew_done) begin
              state        <= ALIGNED;
              silent_words <= 9'd0;
            end
          end
          default: begin
            silent_words <= marker ? 9'd0 : silent_words + 9'd1;
            if (slice_offset != offset_applied) begin
              state        <= DESKEW;
              deskew_timer <= 2'd0;
            end
          end
        endcase
      end
    end
  end

  assign locked = state == ALIGNED;

  // far side status and elastic buffer writes
  logic follow_pending;

  assign write_enable = locked && !marker;
  assign write_follow = follow_pending;

  always_ff @(posedge clk) begin
    if (!reset_n || !locked) begin
      follow_pending <= 1'b0;
    end else if (marker) begin
      follow_pending <= 1'b1;
    end else begin
      follow_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || state == SEARCH) begin
      far_locked <= 1'b0;
    end else if (marker) begin
      far_locked <= marker_locked;
    end
  end

endmodule
