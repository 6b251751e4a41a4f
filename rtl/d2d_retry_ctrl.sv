module d2d_retry_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] replay_timeout,

  input  logic        link_active,
  input  logic        training_start,
  input  logic        forget_init,

  input  logic        word_load,
  input  logic [2:0]  word_class,
  input  logic        skid_ready,
  output logic        take,
  output logic        replay_next,
  output logic        payload_next,
  output logic [1:0]  kind_next,
  output logic [31:0] header_next,

  output logic        sram_enable_next,
  output logic        sram_write_next,
  output logic [5:0]  sram_address_next,
  output logic        read_load,

  input  logic        flit_valid,
  input  logic        flit_bad,
  input  logic        flit_marker_mismatch,
  input  logic [1:0]  flit_type,
  input  logic        flit_nak,
  input  logic        flit_restart,
  input  logic [7:0]  flit_seq,
  input  logic [7:0]  flit_ack,
  input  logic        buffer_room,
  output logic        accept,
  output logic        init_lost,

  output logic        count_parity,
  output logic        count_nak,
  output logic        count_replay,
  output logic [7:0]  count_lost,
  output logic        count_drop_full
);

  localparam logic [1:0] TYPE_IDLE = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;
  localparam logic [1:0] TYPE_TAG  = 2'd3;

  localparam logic [2:0] CLASS_TRAIN  = 3'd0;
  localparam logic [2:0] CLASS_MARKER = 3'd1;
  localparam logic [2:0] CLASS_LOCKED = 3'd2;
  localparam logic [2:0] CLASS_TAG    = 3'd3;
  localparam logic [2:0] CLASS_FLIT   = 3'd4;

  localparam logic [7:0] CHECK  = 8'hA5;
  localparam logic [7:0] WINDOW = 8'd64;

  // receiver state
  logic [7:0]  expected;
  logic        got_init;
  logic        nak_outstanding;
  logic        nak_request;
  logic        restart_flag;

  // received flit
  logic        good;
  logic        first_init;
  logic        ack_flit;
  logic        data_flit;
  logic        bad_flit;
  logic        in_order;
  logic [7:0]  behind;
  logic        duplicate;
  logic        drop_full;
  logic        out_of_order;
  logic        want_nak;

  // acknowledgment events, applied a cycle after the flit
  logic        event_ack;
  logic        event_nak;
  logic        event_restart;
  logic [7:0]  event_value;

  // sender state
  logic [7:0]  next_seq;
  logic [7:0]  ack_base;
  logic        replaying;
  logic [7:0]  replay_start;
  logic [7:0]  replay_seq;
  logic [7:0]  read_seq;
  logic        fetch_address;
  logic        fetch_macro;
  logic        fetch_held;
  logic [15:0] timer;

  logic [7:0]  unacked;
  logic        ack_valid;
  logic [7:0]  new_base;
  logic        base_moves;
  logic        nak_start;
  logic        timer_run;
  logic        timer_fire;
  logic        catch_up;
  logic        start;
  logic [7:0]  start_value;
  logic        squash;
  logic        replaying_next;

  logic        init_sent;
  logic        init_due;
  logic        flit_slot;
  logic        send_new;
  logic        send_replay;
  logic        consume;
  logic        nak_sent;
  logic [1:0]  pending;
  logic        issue;
  logic [1:0]  send_type;
  logic [7:0]  send_seq;

  // receiver decisions
  assign good         = flit_valid & !flit_bad & !flit_marker_mismatch;
  assign first_init   = good & (flit_type == TYPE_INIT) & !got_init;
  assign ack_flit     = good & (flit_type != TYPE_INIT) & got_init;
  assign data_flit    = ack_flit & (flit_type == TYPE_DATA);
  assign bad_flit     = flit_valid & flit_bad & got_init;
  assign init_lost    = good & (flit_type != TYPE_INIT) & !got_init;

  assign in_order     = flit_seq == expected;
  assign behind       = expected - flit_seq;
  assign duplicate    = (behind != 8'd0) & (behind <= WINDOW);
  assign accept       = data_flit & in_order & buffer_room;
  assign drop_full    = data_flit & in_order & !buffer_room;
  assign out_of_order = data_flit & !in_order & !duplicate;
  assign want_nak     = bad_flit | drop_full | out_of_order;

  assign count_parity    = bad_flit;
  assign count_drop_full = drop_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected        <= 8'd0;
      got_init        <= 1'b0;
      nak_outstanding <= 1'b0;
      nak_request     <= 1'b0;
      restart_flag    <= 1'b1;
    end else begin
      if (first_init & flit_restart) begin
        expected <= flit_seq;
      end else if (accept) begin
        expected <= expected + 8'd1;
      end

      if (training_start | forget_init) begin
        got_init <= 1'b0;
      end else if (first_init) begin
        got_init <= 1'b1;
      end

      if (training_start | first_init | accept) begin
        nak_outstanding <= 1'b0;
      end else if (want_nak) begin
        nak_outstanding <= 1'b1;
      end

      // a NAK still waiting for its slot is dropped once a flit is accepted
      if (training_start | first_init | accept | nak_sent) begin
        nak_request <= 1'b0;
      end else if (want_nak & !nak_outstanding) begin
        nak_request <= 1'b1;
      end

      // the far side has taken our INIT once it sends IDLE or DATA
      if (ack_flit) begin
        restart_flag <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ack     <= 1'b0;
      event_nak     <= 1'b0;
      event_restart <= 1'b0;
    end else begin
      event_ack     <= ack_flit | (first_init & !flit_restart);
      event_nak     <= (ack_flit & flit_nak) | (first_init & !flit_restart);
      event_restart <= first_init & flit_restart;
    end
  end

  always_ff @(posedge clk) begin
    event_value <= flit_ack;
  end

  // acknowledgment processing
  assign unacked    = next_seq - ack_base;
  assign ack_valid  = event_ack & ((event_value - ack_base) <= unacked);
  assign new_base   = ack_valid ? event_value : ack_base;
  assign base_moves = ack_valid & (event_value != ack_base);
  assign nak_start  = ack_valid & event_nak & (event_value != next_seq)
                    & !(replaying & (replay_start == event_value));

  // an acknowledgment that passes the read pointer frees the entries behind it
  assign catch_up   = ack_valid & replaying & ((read_seq - new_base) > (next_seq - new_base));

  assign timer_run  = link_active & got_init & (unacked != 8'd0);
  assign timer_fire = timer_run & !base_moves & (timer >= replay_timeout);

  assign start       = nak_start | timer_fire | (catch_up & (new_base != next_seq));
  assign start_value = nak_start ? event_value : new_base;
  assign squash      = training_start | event_restart | start | catch_up;

  assign count_replay = !training_start & !event_restart & (nak_start | timer_fire);
  assign count_lost   = event_restart ? unacked : 8'd0;

  // flit slot decisions
  // The first flit slot of the active state carries an INIT even where the
  // far INIT came during the exchange, and INITs repeat until it has come.
  // A NAK waits for the first IDLE or DATA flit, since a receiver that has
  // its INIT discards the fields of a later one.
  assign flit_slot   = word_load & (word_class == CLASS_FLIT);
  assign init_due    = !got_init | !init_sent;
  assign send_replay = !init_due & replaying & fetch_held;
  assign send_new    = !init_due & !replaying & skid_ready & (unacked < WINDOW) & !restart_flag & !event_restart;
  assign take        = flit_slot & send_new;
  assign consume     = flit_slot & send_replay;
  assign nak_sent    = flit_slot & nak_request & !init_due;
  assign payload_next = take | consume;
  assign count_nak   = nak_sent;

  always_comb begin
    if (training_start | event_restart) begin
      replaying_next = 1'b0;
    end else if (start) begin
      replaying_next = 1'b1;
    end else if (catch_up) begin
      replaying_next = 1'b0;
    end else if (consume & (replay_seq + 8'd1 == next_seq)) begin
      replaying_next = 1'b0;
    end else begin
      replaying_next = replaying;
    end
  end

  assign replay_next = replaying_next;

  // sender pointers and replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq     <= 8'd0;
      ack_base     <= 8'd0;
      replaying    <= 1'b0;
      replay_start <= 8'd0;
      replay_seq   <= 8'd0;
      read_seq     <= 8'd0;
      timer        <= 16'd0;
      init_sent    <= 1'b0;
    end else begin
      replaying <= replaying_next;

      if (!link_active) begin
        init_sent <= 1'b0;
      end else if (flit_slot) begin
        init_sent <= 1'b1;
      end

      if (event_restart) begin
        next_seq <= event_value;
        ack_base <= event_value;
      end else begin
        next_seq <= next_seq + {7'd0, take};
        ack_base <= new_base;
      end

      if (start) begin
        replay_seq <= start_value;
        read_seq   <= start_value;
      end else begin
        replay_seq <= replay_seq + {7'd0, consume};
        read_seq   <= read_seq + {7'd0, issue};
      end
      if (nak_start | timer_fire) begin
        replay_start <= start_value;
      end

      if (!timer_run | base_moves | start) begin
        timer <= 16'd0;
      end else begin
        timer <= timer + 16'd1;
      end
    end
  end

  // retry buffer reads: address register, macro output and read register
  // hold at most two flits between them, so the macro output is free or
  // moving whenever a read lands in it
  assign read_load = fetch_macro & (!fetch_held | consume);
  assign pending   = {1'b0, fetch_address} + {1'b0, fetch_macro} + {1'b0, fetch_held} - {1'b0, consume};
  assign issue     = replaying & !squash & (read_seq != next_seq) & (pending <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || squash) begin
      fetch_address <= 1'b0;
      fetch_macro   <= 1'b0;
      fetch_held    <= 1'b0;
    end else begin
      fetch_address <= issue;
      fetch_macro   <= fetch_address | (fetch_macro & !read_load);
      fetch_held    <= read_load | (fetch_held & !consume);
    end
  end

  assign sram_enable_next  = take | issue;
  assign sram_write_next   = take;
  assign sram_address_next = take ? next_seq[5:0] : read_seq[5:0];

  // header of the next word
  always_comb begin
    if (init_due) begin
      send_type = TYPE_INIT;
      send_seq  = next_seq;
    end else if (send_replay) begin
      send_type = TYPE_DATA;
      send_seq  = replay_seq;
    end else if (send_new) begin
      send_type = TYPE_DATA;
      send_seq  = next_seq;
    end else begin
      send_type = TYPE_IDLE;
      send_seq  = 8'd0;
    end
  end

  // a tag word of the training goes as type 3, which every receiver discards
  assign header_next = {CHECK, expected, send_seq, 4'd0, restart_flag & init_due, nak_request & !init_due,
                        (word_class == CLASS_TAG) ? TYPE_TAG : send_type};

  always_comb begin
    case (word_class)
      CLASS_TRAIN:  kind_next = 2'd2;
      CLASS_MARKER: kind_next = 2'd1;
      CLASS_LOCKED: kind_next = 2'd3;
      default:      kind_next = 2'd0;
    endcase
  end

endmodule
