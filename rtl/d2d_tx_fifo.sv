module d2d_tx_fifo
  import d2d_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                flag_reset_n,
  input  logic                side_active,
  input  logic                test_enable,
  input  logic                write,
  input  logic [1:0]          write_kind,
  input  logic [16*LANES-1:0] write_data,
  output logic                ready,
  output logic                room,

  input  logic                tx_clk,
  input  logic                tx_reset_n,
  output logic [1:0]          read_kind,
  output logic [16*LANES-1:0] read_data,
  output logic                underrun
);

  localparam int DEPTH  = 8;
  localparam int GROUPS = LANES / 8;

  // write side
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_sync_binary;
  logic [3:0] used;
  logic [3:0] used_next;
  logic [3:0] write_binary_next;
  logic       full;
  logic       accept;

  assign read_sync_binary  = gray_to_binary(read_gray_sync);
  assign used              = write_binary - read_sync_binary;
  assign full              = used[3];
  assign accept            = write && !full;
  assign write_binary_next = write_binary + 4'(accept);
  assign used_next         = write_binary_next - read_sync_binary;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= binary_to_gray(write_binary_next);
    end
  end

  // The room flags follow a TX reset at the next edge only, because the
  // common write samples them in several registers. A write in between is
  // dropped while the pointers are held.
  always_ff @(posedge core_clk or negedge flag_reset_n) begin
    if (!flag_reset_n) begin
      ready <= 1'b0;
      room  <= 1'b0;
    end else begin
      ready <= side_active && used_next <= 4'd6;
      room  <= side_active && used_next <= 4'd7;
    end
  end

  // storage, one gated clock per entry and byte group
  logic [1:0]            entry_kind [DEPTH];
  logic [16*LANES-1:0]   entry_data [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic enable;

    assign enable = accept && write_binary[2:0] == 3'(e);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic         group_clk;
      logic [127:0] group_data;

      d2d_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_data <= write_data[128*g +: 128];
      end

      assign entry_data[e][128*g +: 128] = group_data;

      if (g == 0) begin : g_kind
        logic [1:0] kind;

        always_ff @(posedge group_clk) begin
          kind <= write_kind;
        end

        assign entry_kind[e] = kind;
      end
    end
  end

  // read side
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] write_sync_binary;
  logic [3:0] available;
  logic       running;
  logic       take;

  d2d_sync #(.WIDTH(4)) u_write_sync (
    .clk     (tx_clk),
    .clear_n (tx_reset_n),
    .d       (write_gray),
    .q       (write_gray_sync)
  );

  d2d_sync #(.WIDTH(4)) u_read_sync (
    .clk     (core_clk),
    .clear_n (core_reset_n),
    .d       (read_gray),
    .q       (read_gray_sync)
  );

  // reading starts once four entries are held and stops when none is left
  assign write_sync_binary = gray_to_binary(write_gray_sync);
  assign available         = write_sync_binary - read_binary;
  assign take              = running ? available != 4'd0 : available >= 4'd4;
  assign read_binary_next  = read_binary + 4'(take);

  always_ff @(posedge tx_clk or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= binary_to_gray(read_binary_next);
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      running   <= 1'b0;
      underrun  <= 1'b0;
      read_kind <= KIND_TRAIN;
    end else begin
      running   <= take;
      underrun  <= running && !take;
      read_kind <= take ? entry_kind[read_binary[2:0]] : KIND_TRAIN;
    end
  end

  // T1 data register, loaded only with an entry the pointer shows
  logic read_clk;

  d2d_clock_gate u_read_gate (
    .clk         (tx_clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= entry_data[read_binary[2:0]];
  end

`ifndef SYNTHESIS
  // checks wait for the first reset of their domain, because the state is random until then
  bit core_reset_seen = 1'b0;
  bit tx_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) core_reset_seen <= 1'b1;
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) tx_reset_seen <= 1'b1;
  end

  a_no_write_when_full: assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen) !accept || used <= 4'd7);

  a_write_gray_one_bit: assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen) $countones(write_gray ^ $past(write_gray)) <= 1);

  a_read_gray_one_bit: assert property (
    @(posedge tx_clk) disable iff (!tx_reset_n || !tx_reset_seen) $countones(read_gray ^ $past(read_gray)) <= 1);

  a_read_not_past_write: assert property (
    @(posedge tx_clk) disable iff (!tx_reset_n || !tx_reset_seen) available <= 4'd8);
`endif

endmodule
