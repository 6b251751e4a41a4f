module d2d_rx_lane
  import d2d_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [15:0] pin_word,

  input  logic [3:0]  word_count,
  input  logic [4:0]  sweep_shift_next,
  input  logic        sweep_settling,
  input  logic        restart,
  output logic        locked,
  output logic [3:0]  marker_count,

  input  logic [2:0]  entry_enable,
  input  logic        delay_load,
  input  logic [1:0]  delay_next,
  output logic [15:0] aligned_word,
  output logic        deskew_marker,
  output logic        deskew_locked,

  input  logic        marker_ahead,
  input  logic        track,
  input  logic        marker_seen,
  output logic        loss
);

  typedef enum logic [1:0] {
    SEARCH    = 2'd0,
    CANDIDATE = 2'd1,
    TRAINED   = 2'd2
  } state_t;

  // match position, with the trained position first
  localparam logic [1:0] POSITION_NONE   = 2'd0;
  localparam logic [1:0] POSITION_CENTRE = 2'd1;
  localparam logic [1:0] POSITION_EARLY  = 2'd2;
  localparam logic [1:0] POSITION_LATE   = 2'd3;

  state_t      state;
  logic [4:0]  shift;
  logic [1:0]  drift;
  logic        settling;

  // capture and history
  logic [15:0] capture;
  logic [15:0] previous;
  logic [2:0]  older;

  always_ff @(posedge clk) begin
    capture  <= pin_word;
    previous <= capture;
    older    <= previous[15:13];
  end

  // 23-bit span of the window holding the slips from c-1 to c+6 around the
  // centre slip c, where shift is c+1. Tracking uses c-1, c and c+1, the lock
  // search all eight.
  logic [39:0] window;
  logic [22:0] span;
  logic [15:0] early_word;
  logic [15:0] centre_word;
  logic [15:0] late_word;
  logic [7:0]  span_hit;

  assign window      = {5'd0, capture, previous, older};
  assign span        = 23'(window >> shift);
  assign early_word  = span[15:0];
  assign centre_word = span[16:1];
  assign late_word   = span[17:2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      span_hit[i] = (span[i +: 16] == MARKER_PATTERN) | (span[i +: 16] == LOCKED_PATTERN);
    end
  end

  // bit slip and marker match, the word kept with one bit on either side
  logic [17:0] slipped;
  logic [7:0]  hit;
  logic        found_marker;
  logic        found_locked;

  always_ff @(posedge clk) begin
    slipped      <= span[17:0];
    hit          <= span_hit;
    found_marker <= (early_word == MARKER_PATTERN) | (centre_word == MARKER_PATTERN)
                  | (late_word == MARKER_PATTERN);
    found_locked <= (early_word == LOCKED_PATTERN) | (centre_word == LOCKED_PATTERN)
                  | (late_word == LOCKED_PATTERN);
  end

  logic hit_early;
  logic hit_centre;
  logic hit_late;

  assign hit_early  = hit[0];
  assign hit_centre = hit[1];
  assign hit_late   = hit[2];

  // lock search: lowest matching slip of the span, candidates at 0 to 15 only
  logic       found;
  logic [4:0] candidate;
  logic       usable;

  always_comb begin
    found     = 1'b0;
    candidate = shift;
    for (int i = 7; i >= 0; i--) begin
      logic [5:0] slip_code;
      slip_code = 6'(shift) + 6'(i);
      if (hit[i] && slip_code >= 6'd2 && slip_code <= 6'd17) begin
        found     = 1'b1;
        candidate = 5'(slip_code - 6'd1);
      end
    end
  end

  assign usable = !settling && !(state == SEARCH && sweep_settling);

  // drift at a marker once the slice tracks
  logic [1:0] position_r4;
  logic       move_early;
  logic       move_late;

  assign move_early = track && marker_seen && state == TRAINED
                   && position_r4 == POSITION_EARLY && drift != 2'b11;
  assign move_late  = track && marker_seen && state == TRAINED
                   && position_r4 == POSITION_LATE && drift != 2'b01;
  assign loss       = track && marker_seen && state == TRAINED
                   && (position_r4 == POSITION_NONE
                    || (position_r4 == POSITION_EARLY && drift == 2'b11)
                    || (position_r4 == POSITION_LATE && drift == 2'b01));

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      state        <= SEARCH;
      shift        <= sweep_shift_next;
      drift        <= 2'b00;
      settling     <= 1'b1;
      marker_count <= 4'd0;
    end else begin
      settling <= 1'b0;
      case (state)
        SEARCH: begin
          if (usable && found) begin
            state        <= CANDIDATE;
            shift        <= candidate;
            marker_count <= word_count;
            settling     <= candidate != shift;
          end else begin
            shift <= sweep_shift_next;
          end
        end
        CANDIDATE: begin
          if (usable && word_count == marker_count && hit_centre) begin
            state <= TRAINED;
          end else if (usable && found) begin
            shift        <= candidate;
            marker_count <= word_count;
            settling     <= candidate != shift;
          end else if (usable && word_count == marker_count) begin
            state    <= SEARCH;
            shift    <= sweep_shift_next;
            settling <= 1'b1;
          end
        end
        default: begin
          if (move_early) begin
            shift <= shift - 5'd1;
            drift <= drift - 2'd1;
          end else if (move_late) begin
            shift <= shift + 5'd1;
            drift <= drift + 2'd1;
          end
        end
      endcase
    end
  end

  assign locked = state == TRAINED;

  // deskew storage, written in turn, one gated entry each word
  logic [1:0]  position;
  logic [21:0] bundle;

  assign position = hit_centre ? POSITION_CENTRE :
                    hit_early  ? POSITION_EARLY :
                    hit_late   ? POSITION_LATE :
                                 POSITION_NONE;
  assign bundle   = {position, found_locked, found_marker, slipped};

  logic [21:0] stored [3];

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic        entry_clk;
    logic [21:0] entry;

    d2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bundle;
    end

    assign stored[i] = entry;
  end

  // read back the word written delay words ago
  logic [1:0]  delay;
  logic [2:0]  pick;
  logic [21:0] selected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay <= 2'd0;
    end else if (delay_load) begin
      delay <= delay_next;
    end
  end

  always_comb begin
    case (delay)
      2'd1:    pick = {entry_enable[0], entry_enable[2], entry_enable[1]};
      2'd2:    pick = {entry_enable[1], entry_enable[0], entry_enable[2]};
      default: pick = entry_enable;
    endcase
    selected = '0;
    if (delay == 2'd0) begin
      selected = bundle;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (pick[i]) selected = selected | stored[i];
      end
    end
  end

  assign deskew_locked = selected[19];
  assign deskew_marker = selected[18];

  // The slip moves only once the marker is at R4, so the lane's words already
  // sliced behind it (the one entering R3 while the marker is there, then
  // delay + 2 more) are moved here by the same UI. Their match bits stay those
  // of the old slip, which is harmless with the next marker 16 words away.
  logic [1:0] aligned_position;
  logic       turn_early;
  logic       turn_late;
  logic [2:0] correct_words;
  logic       correct_late;
  logic       take_early;
  logic       take_late;

  assign turn_early = marker_ahead && state == TRAINED
                   && aligned_position == POSITION_EARLY && drift != 2'b11;
  assign turn_late  = marker_ahead && state == TRAINED
                   && aligned_position == POSITION_LATE && drift != 2'b01;
  assign take_early = turn_early || (correct_words != 3'd0 && !correct_late);
  assign take_late  = turn_late || (correct_words != 3'd0 && correct_late);

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      correct_words <= 3'd0;
      correct_late  <= 1'b0;
    end else if (turn_early || turn_late) begin
      correct_words <= 3'(delay) + 3'd2;
      correct_late  <= turn_late;
    end else if (correct_words != 3'd0) begin
      correct_words <= correct_words - 3'd1;
    end
  end

  // deskew output register and the position for the drift decision
  always_ff @(posedge clk) begin
    aligned_position <= selected[21:20];
    aligned_word     <= take_early ? selected[15:0] :
                        take_late  ? selected[17:2] :
                                     selected[16:1];
    position_r4      <= aligned_position;
  end

endmodule
