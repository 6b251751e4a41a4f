module d2d_flit_rx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic [3:0]    rxf_valid,
  input  logic [3:0]    rxf_more,
  input  logic [2047:0] rxf_data,
  input  logic [7:0]    rxf_flags,
  output logic [3:0]    rxf_read,

  input  logic          read_drain,
  input  logic          read_hold,
  input  logic          read_common,
  input  logic [3:0]    rx_active,
  output logic [3:0]    head_waiting,

  output logic          flit_valid,
  output logic          flit_bad,
  output logic          flit_marker,
  output logic          flit_marker_mismatch,
  output logic [1:0]    flit_type,
  output logic          flit_nak,
  output logic          flit_restart,
  output logic [7:0]    flit_seq,
  output logic [7:0]    flit_ack,
  input  logic          accept,
  output logic          buffer_room,

  output logic          fab_rx_valid,
  input  logic          fab_rx_ready,
  output logic [2015:0] fab_rx_data
);

  logic [3:0]    head_marker;
  logic [3:0]    reading;
  logic [3:0]    supply;
  logic [3:0]    held;
  logic          common;
  logic          read_all;
  logic [3:0]    read_next;
  logic          common_reading;
  logic [3:0]    parity_error;
  logic [3:0]    marker_follow;
  logic [3:0]    header_flags;
  logic [23:0]   header_fields;

  logic [2:0]    buffer_count;
  logic [3:0]    write_pointer;
  logic [3:0]    read_pointer;
  logic [1:0]    output_valid;
  logic          output_select;
  logic          both_full;
  logic          free_slot;
  logic [1:0]    output_load;
  logic          buffer_empty;
  logic          buffer_full;
  logic          bypass;
  logic [3:0]    entry_write;
  logic          refill;
  logic          push;
  logic          taken;

  // read decision in the middle of the band
  // The reads are registered again beside each slice, so a slice can give
  // another word in the next cycle only if it holds a second one while a read
  // is in flight.
  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head_marker[k] = rxf_flags[2*k+1];
  end

  assign supply       = (reading & rxf_more) | (~reading & rxf_valid);
  assign held         = rxf_valid & head_marker & ~reading;
  assign head_waiting = rxf_valid & ~reading;
  assign read_all     = &supply;

  // the common read starts in the cycle that the last slice is held, so an
  // early slice waits no longer than in the common read itself
  assign common = read_common | (read_hold & (&held));

  // A marker-follow word is never behind the word that a read in flight
  // takes, because the marker itself is not stored and the word ahead of it
  // leaves two words earlier. Draining up to a marker-follow word may
  // therefore read back to back.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (common) begin
        read_next[k] = read_all;
      end else if (read_drain) begin
        read_next[k] = supply[k];
      end else begin
        read_next[k] = read_hold & supply[k] & (reading[k] | !head_marker[k]);
      end
    end
  end

  // A flit read while a slice's RX side goes into reset can hold a stale
  // quarter, so it is dropped from the edge at which the active flag falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading        <= 4'd0;
      common_reading <= 1'b0;
      flit_valid     <= 1'b0;
    end else begin
      reading        <= read_next;
      common_reading <= common & read_all;
      flit_valid     <= common_reading & read_common & (&rx_active);
    end
  end

  always_ff @(posedge clk) begin
    header_flags  <= rxf_data[3:0];
    header_fields <= rxf_data[31:8];
    for (int k = 0; k < 4; k++) begin
      parity_error[k]  <= rxf_flags[2*k];
      marker_follow[k] <= rxf_flags[2*k+1];
    end
  end

  // flit checks
  assign flit_type            = header_flags[1:0];
  assign flit_nak             = header_flags[2];
  assign flit_restart         = header_flags[3];
  assign flit_seq             = header_fields[7:0];
  assign flit_ack             = header_fields[15:8];
  assign flit_marker          = marker_follow[0];
  assign flit_bad             = (|parity_error) | (header_fields[23:16] != 8'hA5) | (flit_type == 2'd3);
  assign flit_marker_mismatch = !((&marker_follow) | !(|marker_follow));

  // receive buffer control: the flit is written ahead of the decision into
  // the place it would take, and only the pointers follow accept
  assign both_full    = &output_valid;
  assign free_slot    = output_valid[output_select] ? !output_select : output_select;
  assign buffer_empty = buffer_count == 3'd0;
  assign buffer_full  = buffer_count == 3'd4;
  assign bypass       = buffer_empty & !both_full;
  assign refill       = !buffer_empty & !both_full;
  assign buffer_room  = bypass | !buffer_full;
  assign push         = accept & !bypass;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      output_load[j] = !both_full & (free_slot == j[0]);
    end
    entry_write = write_pointer & {4{!bypass & !buffer_full}};
  end

  assign taken = fab_rx_valid & fab_rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count  <= 3'd0;
      write_pointer <= 4'b0001;
      read_pointer  <= 4'b0001;
      output_valid  <= 2'b00;
      output_select <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, refill};
      if (push) begin
        write_pointer <= {write_pointer[2:0], write_pointer[3]};
      end
      if (refill) begin
        read_pointer <= {read_pointer[2:0], read_pointer[3]};
      end
      for (int j = 0; j < 2; j++) begin
        if (output_load[j] & (refill | accept)) begin
          output_valid[j] <= 1'b1;
        end else if (taken & (output_select == j[0])) begin
          output_valid[j] <= 1'b0;
        end
      end
      output_select <= output_select ^ taken;
    end
  end

  assign fab_rx_valid = output_select ? output_valid[1] : output_valid[0];

  // datapath columns
  for (genvar k = 0; k < 4; k++) begin : g_column
    localparam int LOW = (k == 0) ? 32 : 0;

    d2d_rx_column #(
      .LOW (LOW)
    ) u_column (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (test_enable),
      .read_next          (read_next[k]),
      .rxf_read           (rxf_read[k]),
      .rxf_data           (rxf_data[512*k+LOW +: 512-LOW]),
      .entry_write        (entry_write),
      .entry_select       (read_pointer),
      .output_load        (output_load),
      .output_from_buffer (!buffer_empty),
      .fab_rx_valid       (fab_rx_valid),
      .fab_rx_ready       (fab_rx_ready),
      .fab_rx_data        (fab_rx_data[512*k-32+LOW +: 512-LOW])
    );
  end

endmodule
