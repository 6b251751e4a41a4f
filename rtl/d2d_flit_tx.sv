module d2d_flit_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          fab_tx_valid,
  output logic          fab_tx_ready,
  input  logic [2015:0] fab_tx_data,

  output logic          skid_ready,
  input  logic          take,

  input  logic          replay_next,
  input  logic [2047:32] replay_data,
  input  logic          payload_next,
  input  logic [1:0]    kind_next,
  input  logic [31:0]   header_next,
  output logic          word_load,

  input  logic [3:0]    txf_ready,
  input  logic [3:0]    txf_room,
  output logic [3:0]    txf_write,
  output logic [7:0]    txf_kind,
  output logic [2047:0] txf_data
);

  logic       captured;
  logic [1:0] occupancy;
  logic       write_pointer;
  logic       read_pointer;
  logic       move;
  logic [1:0] occupancy_next;
  logic       captured_next;
  logic       ready_next;
  logic       read_pointer_next;
  logic [1:0] entry_write;
  logic       write_next;

  // the capture register holds its flit until the skid buffer has room, so
  // that ready depends only on registers and the captured valid
  assign move              = captured & (occupancy != 2'd2);
  assign occupancy_next    = occupancy + {1'b0, move} - {1'b0, take};
  assign captured_next     = fab_tx_ready ? fab_tx_valid : (captured & !move);
  assign ready_next        = !captured_next | (occupancy_next != 2'd2);
  assign read_pointer_next = read_pointer ^ take;
  assign entry_write[0]    = move & !write_pointer;
  assign entry_write[1]    = move & write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_ready  <= 1'b0;
      captured      <= 1'b0;
      occupancy     <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      fab_tx_ready  <= ready_next;
      captured      <= captured_next;
      occupancy     <= occupancy_next;
      write_pointer <= write_pointer ^ move;
      read_pointer  <= read_pointer_next;
    end
  end

  assign skid_ready = occupancy != 2'd0;

  // common write: every slice has room for two, or room for one and no write
  // was issued in the previous cycle
  assign write_next = &(txf_ready | (txf_room & {4{!word_load}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_load <= 1'b0;
    end else begin
      word_load <= write_next;
    end
  end

  // header of the next flit, beside the link control at the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txf_data[31:0] <= 32'd0;
    end else if (word_load) begin
      txf_data[31:0] <= header_next;
    end
  end

  // datapath columns
  for (genvar k = 0; k < 4; k++) begin : g_column
    localparam int LOW = (k == 0) ? 32 : 0;

    d2d_tx_column #(
      .LOW (LOW)
    ) u_column (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .fab_tx_data (fab_tx_data[512*k-32+LOW +: 512-LOW]),
      .ready_next  (ready_next),
      .entry_write (entry_write),
      .head_next   (read_pointer_next),
      .replay_next (replay_next),
      .replay_data (replay_data[512*k+LOW +: 512-LOW]),
      .payload_next (payload_next),
      .write_next  (write_next),
      .kind_next   (kind_next),
      .txf_write   (txf_write[k]),
      .txf_kind    (txf_kind[2*k +: 2]),
      .txf_data    (txf_data[512*k+LOW +: 512-LOW])
    );
  end

endmodule
