module d2d_link_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       link_enable,
  input  logic       retrain,

  input  logic [3:0] rx_active,
  input  logic [3:0] tx_active,
  input  logic [3:0] locked,
  input  logic [3:0] far_locked,
  input  logic [3:0] loss_of_alignment,
  input  logic [3:0] overrun,
  input  logic [3:0] underrun,

  input  logic [3:0] rxf_valid,
  input  logic [3:0] head_marker,
  input  logic [3:0] head_parity,
  input  logic       common_read,
  input  logic       common_marker,
  input  logic       marker_mismatch,
  input  logic       init_lost,

  input  logic       word_load,
  output logic [2:0] word_class,

  output logic [2:0] link_state,
  output logic       aligned,
  output logic       link_active,
  output logic       training_start,
  output logic       forget_init,
  output logic       count_retrain,

  output logic       read_drain,
  output logic       read_hold,
  output logic       read_common,

  output logic       ctl_rx_train,
  output logic [7:0] ctl_rx_offset
);

  localparam logic [2:0] DISABLED = 3'd0;
  localparam logic [2:0] TRAIN    = 3'd1;
  localparam logic [2:0] OFFSET   = 3'd2;
  localparam logic [2:0] ALIGN    = 3'd3;
  localparam logic [2:0] EXCHANGE = 3'd4;
  localparam logic [2:0] ACTIVE   = 3'd5;

  localparam logic [2:0] CLASS_TRAIN  = 3'd0;
  localparam logic [2:0] CLASS_MARKER = 3'd1;
  localparam logic [2:0] CLASS_LOCKED = 3'd2;
  localparam logic [2:0] CLASS_TAG    = 3'd3;
  localparam logic [2:0] CLASS_FLIT   = 3'd4;

  // tag of marker interval n in bit n: the de Bruijn sequence 0000 1001 1010 1111
  localparam logic [15:0] TAG_SEQUENCE = 16'hF590;

  // phases inside OFFSET and ALIGN
  localparam logic [1:0] MEASURE_WAIT = 2'd0;
  localparam logic [1:0] MEASURE      = 2'd1;
  localparam logic [1:0] SETTLE       = 2'd2;
  localparam logic [1:0] ARM          = 2'd0;
  localparam logic [1:0] GAP          = 2'd1;
  localparam logic [1:0] HOLD         = 2'd2;

  // timer values in core cycles
  localparam logic [8:0] TRAIN_PULSE     = 9'd32;
  localparam logic [8:0] TRAIN_WAIT      = 9'd64;
  localparam logic [8:0] MEASURE_WINDOW  = 9'd12;
  localparam logic [8:0] SETTLE_WAIT     = 9'd48;
  localparam logic [8:0] SETTLE_LIMIT    = 9'd511;
  localparam logic [8:0] GAP_WAIT        = 9'd8;
  localparam logic [8:0] HOLD_LIMIT      = 9'd64;
  localparam logic [4:0] INTERVAL_SHORT  = 5'd20;
  localparam logic [4:0] INTERVAL_LONG   = 5'd25;

  logic [2:0] state;
  logic [1:0] phase;
  logic [8:0] timer;
  logic [7:0] slot;
  logic [2:0] locked_words;
  logic [8:0] marker_gap;
  logic       far_training;
  logic       trained_before;
  logic [3:0] seen;
  logic [3:0] arrival [4];
  logic [3:0] latest;
  logic [1:0] groups;
  logic [5:0] lag_sum [4];
  logic [5:0] lag_total [4];
  logic       measured;
  logic [7:0] offset;
  logic       offset_fault;
  logic [3:0] tag;
  logic       tag_mismatch;
  logic       tag_fault;
  logic       window_lost;
  logic       measure_fault;
  logic [4:0] interval_timer;
  logic       opening;
  logic       interval_fault;

  logic       domains_active;
  logic       all_locked;
  logic       all_far_locked;
  logic [3:0] head_marked;
  logic       slice_fault;
  logic       link_fault;
  logic       start_training;
  logic [2:0] next_state;
  logic       marker_slot;
  logic       tag_slot;

  assign domains_active = (&rx_active) & (&tx_active);
  assign all_locked     = &locked;
  assign all_far_locked = &far_locked;
  assign head_marked    = rxf_valid & head_marker;
  assign slice_fault    = (|loss_of_alignment) | (|overrun) | (|underrun) | !all_locked | !domains_active;

  always_comb begin
    case (state)
      ALIGN:    link_fault = slice_fault;
      EXCHANGE: link_fault = slice_fault | marker_mismatch | init_lost;
      ACTIVE:   link_fault = slice_fault | marker_mismatch | init_lost | far_training;
      OFFSET:   link_fault = !domains_active | (!all_locked & (phase != SETTLE));
      default:  link_fault = 1'b0;
    endcase
  end

  // Offsets: the lag behind the latest slice in core cycles, summed over four
  // marker intervals and rounded down to words. One interval alone can be a
  // cycle off either way through the pointer synchronizers, and an offset
  // that is too large delays the whole flit.
  always_comb begin
    latest = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (arrival[k] > latest) begin
        latest = arrival[k];
      end
    end
    offset_fault = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lag_total[k] = lag_sum[k] + {2'd0, latest - arrival[k]};
      if (lag_total[k] >= 6'd23) begin
        offset[2*k +: 2] = 2'd3;
        offset_fault     = 1'b1;
      end else if (lag_total[k] >= 6'd17) begin
        offset[2*k +: 2] = 2'd3;
      end else if (lag_total[k] >= 6'd12) begin
        offset[2*k +: 2] = 2'd2;
      end else if (lag_total[k] >= 6'd6) begin
        offset[2*k +: 2] = 2'd1;
      end else begin
        offset[2*k +: 2] = 2'd0;
      end
    end
  end

  // Slices whose marker-follow words carry different tags are whole marker
  // intervals apart, which the lag in cycles can't show.
  assign tag_mismatch  = (|tag) & !(&tag);

  // A measuring window opens one marker interval (22.6 cycles) after the last.
  // A far core reset in between restarts the far tag sequence, so any other
  // spacing is a fault.
  assign opening        = (phase == MEASURE_WAIT) && (|head_marked);
  assign interval_fault = opening && (groups != 2'd0)
                       && (interval_timer < INTERVAL_SHORT || interval_timer > INTERVAL_LONG);
  // With the lags that the port accepts every window completes within about 7
  // cycles. One that times out after the first complete window lost the early
  // slices' words to a far core reset, and a late slice's lone word between
  // them can split the gap into two spacings that pass.
  assign window_lost   = (phase == MEASURE) && !(&seen) && (timer == MEASURE_WINDOW) && (groups != 2'd0);
  assign measure_fault = offset_fault | tag_fault | tag_mismatch;

  assign measured = (phase == MEASURE) && (&seen) && (groups == 2'd3);

  // state transitions
  always_comb begin
    next_state = state;
    if (!link_enable) begin
      next_state = DISABLED;
    end else if (state == DISABLED || (retrain && state != TRAIN) || link_fault) begin
      next_state = TRAIN;
    end else begin
      case (state)
        TRAIN: begin
          if (timer >= TRAIN_WAIT && all_locked) begin
            next_state = OFFSET;
          end
        end
        OFFSET: begin
          if (measured && measure_fault) begin
            next_state = TRAIN;
          end else if (phase == SETTLE && timer >= SETTLE_WAIT && all_locked) begin
            next_state = ALIGN;
          end else if (phase == SETTLE && timer == SETTLE_LIMIT) begin
            next_state = TRAIN;
          end
        end
        ALIGN: begin
          if (phase == HOLD && (&head_marked)) begin
            next_state = EXCHANGE;
          end else if (phase == HOLD && timer == HOLD_LIMIT) begin
            next_state = TRAIN;
          end
        end
        EXCHANGE: begin
          if (word_load && word_class == CLASS_LOCKED && all_far_locked && locked_words == 3'd3) begin
            next_state = ACTIVE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign start_training = (next_state == TRAIN) && (state != TRAIN || retrain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= DISABLED;
      phase          <= 2'd0;
      timer          <= 9'd0;
      trained_before <= 1'b0;
      training_start <= 1'b0;
      count_retrain  <= 1'b0;
      ctl_rx_train   <= 1'b0;
      ctl_rx_offset  <= 8'd0;
      seen           <= 4'd0;
      groups         <= 2'd0;
    end else begin
      state          <= next_state;
      training_start <= start_training;
      count_retrain  <= start_training & trained_before;
      if (start_training) begin
        trained_before <= 1'b1;
      end

      if (next_state != state || start_training) begin
        phase  <= 2'd0;
        timer  <= 9'd0;
        seen   <= 4'd0;
        groups <= 2'd0;
      end else begin
        case (state)
          TRAIN: begin
            if (!domains_active) begin
              timer <= 9'd0;
            end else if (timer != SETTLE_LIMIT) begin
              timer <= timer + 9'd1;
            end
          end
          OFFSET: begin
            case (phase)
              MEASURE_WAIT: begin
                if (|head_marked) begin
                  phase <= MEASURE;
                  timer <= 9'd1;
                  seen  <= head_marked;
                end
              end
              MEASURE: begin
                if (&seen) begin
                  phase  <= (groups == 2'd3) ? SETTLE : MEASURE_WAIT;
                  timer  <= 9'd0;
                  groups <= groups + 2'd1;
                end else if (timer == MEASURE_WINDOW) begin
                  phase <= MEASURE_WAIT;
                end else begin
                  timer <= timer + 9'd1;
                  seen  <= seen | head_marked;
                end
              end
              default: begin
                timer <= timer + 9'd1;
              end
            endcase
          end
          ALIGN: begin
            case (phase)
              ARM: begin
                if (|head_marked) begin
                  phase <= GAP;
                  timer <= 9'd0;
                end
              end
              GAP: begin
                timer <= timer + 9'd1;
                if (timer == GAP_WAIT) begin
                  phase <= HOLD;
                  timer <= 9'd0;
                end
              end
              default: begin
                timer <= timer + 9'd1;
              end
            endcase
          end
          default: begin
          end
        endcase
      end

      // lane training restart and slice offsets
      if (start_training) begin
        ctl_rx_train  <= 1'b1;
        ctl_rx_offset <= 8'd0;
      end else if (state == TRAIN && timer == TRAIN_PULSE) begin
        ctl_rx_train <= 1'b0;
      end
      if (state == OFFSET && measured && !measure_fault) begin
        ctl_rx_offset <= offset;
      end
    end
  end

  // arrival cycle and tag of the first marker-follow word of each slice
  always_ff @(posedge clk) begin
    if (state != OFFSET) begin
      tag_fault <= 1'b0;
    end else if ((phase == MEASURE && (&seen) && tag_mismatch) || interval_fault || window_lost) begin
      tag_fault <= 1'b1;
    end
    if (state == OFFSET && opening) begin
      interval_timer <= 5'd1;
    end else if (interval_timer != 5'd31) begin
      interval_timer <= interval_timer + 5'd1;
    end
    for (int k = 0; k < 4; k++) begin
      if (state != OFFSET) begin
        lag_sum[k] <= 6'd0;
      end else if (phase == MEASURE && (&seen)) begin
        lag_sum[k] <= lag_total[k];
      end
      if (state == OFFSET && phase == MEASURE_WAIT) begin
        arrival[k] <= 4'd0;
      end else if (state == OFFSET && phase == MEASURE && head_marked[k] && !seen[k]) begin
        arrival[k] <= timer[3:0];
      end
      if (state == OFFSET && head_marked[k] && (phase == MEASURE_WAIT || (phase == MEASURE && !seen[k]))) begin
        tag[k] <= !head_parity[k];
      end
    end
  end

  // A MARKER less than 256 words after the previous marker means that the
  // far die trains again. The marker kind is taken from far_locked, which
  // has long settled for the markers that matter here.
  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      marker_gap <= 9'd511;
    end else if (common_read) begin
      if (common_marker) begin
        marker_gap <= 9'd1;
      end else if (marker_gap != 9'd511) begin
        marker_gap <= marker_gap + 9'd1;
      end
    end
  end

  assign far_training = common_read & common_marker & (marker_gap < 9'd255) & !(|far_locked);
  assign forget_init  = far_training & (state == EXCHANGE);

  // word schedule
  assign marker_slot = (state == ACTIVE) ? (slot == 8'd0) : (slot[3:0] == 4'd15);
  assign tag_slot    = (state != DISABLED) && (slot[3:0] == 4'd0) && TAG_SEQUENCE[slot[7:4]];

  always_comb begin
    if (marker_slot) begin
      word_class = (aligned && state != ACTIVE) ? CLASS_LOCKED : CLASS_MARKER;
    end else if (state == ACTIVE) begin
      word_class = CLASS_FLIT;
    end else if (tag_slot) begin
      word_class = CLASS_TAG;
    end else begin
      word_class = CLASS_TRAIN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot         <= 8'd0;
      locked_words <= 3'd0;
    end else begin
      if (word_load) begin
        slot <= (next_state == ACTIVE && state == EXCHANGE) ? 8'd1 : slot + 8'd1;
      end

      // the exchange counts only LOCKED words sent while every slice is far locked
      if (state != EXCHANGE || !all_far_locked) begin
        locked_words <= 3'd0;
      end else if (word_load && word_class == CLASS_LOCKED) begin
        locked_words <= locked_words + 3'd1;
      end
    end
  end

  // outputs
  assign link_state  = state;
  assign aligned     = (state == EXCHANGE) || (state == ACTIVE);
  assign link_active = state == ACTIVE;
  assign read_common = aligned;
  assign read_hold   = (state == ALIGN) && (phase == HOLD);
  assign read_drain  = !read_common && !read_hold;

endmodule
