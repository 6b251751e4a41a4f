module d2d_elastic_buffer
  import d2d_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                rx_clk,
  input  logic                rx_reset_n,
  input  logic                test_enable,
  input  logic                write,
  input  logic [16*LANES-1:0] write_data,
  input  logic [1:0]          write_flags,

  input  logic                core_clk,
  input  logic                core_reset_n,
  output logic                entry_ready,
  output logic [16*LANES-1:0] entry_data,
  output logic [1:0]          entry_flags,
  input  logic                take,
  output logic                overrun
);

  localparam int DEPTH  = 4;
  localparam int GROUPS = LANES / 8;

  // write side
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;

  assign write_binary_next = write_binary + 4'(write);

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= binary_to_gray(write_binary_next);
    end
  end

  // storage, one gated clock per entry and byte group; flags sit with group 0
  logic [16*LANES-1:0] stored_data [DEPTH];
  logic [1:0]          stored_flags [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic enable;

    assign enable = write && write_binary[1:0] == 2'(e);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic         group_clk;
      logic [127:0] group_data;

      d2d_clock_gate u_gate (
        .clk         (rx_clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_data <= write_data[128*g +: 128];
      end

      assign stored_data[e][128*g +: 128] = group_data;

      if (g == 0) begin : g_flags
        logic [1:0] flags;

        always_ff @(posedge group_clk) begin
          flags <= write_flags;
        end

        assign stored_flags[e] = flags;
      end
    end
  end

  // read side
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_binary;
  logic [15:0] seen;
  logic        empty;
  logic        excess;

  d2d_sync #(.WIDTH(4)) u_write_sync (
    .clk     (core_clk),
    .clear_n (core_reset_n),
    .d       (write_gray),
    .q       (write_gray_sync)
  );

  // decode the synchronized pointer by value and compare against the read
  // pointer through constant distances, which keeps the path to the holding
  // buffer short
  always_comb begin
    empty       = 1'b0;
    entry_ready = 1'b0;
    for (int v = 0; v < 16; v++) begin
      logic [3:0] distance;
      seen[v]  = write_gray_sync == binary_to_gray(4'(v));
      distance = 4'(v) - read_binary;
      if (seen[v] && distance == 4'd0) empty = 1'b1;
      if (seen[v] && distance == 4'd1) entry_ready = 1'b1;
    end
  end

  // the synchronized pointer runs up to three words late, so two visible
  // uncopied entries mean the oldest one may already be rewritten
  assign excess = !empty && !entry_ready;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_binary <= 4'd0;
    end else if (excess) begin
      read_binary <= gray_to_binary(write_gray_sync);
    end else if (take) begin
      read_binary <= read_binary + 4'd1;
    end
  end

  // written so that an unknown reset before the first edge reads as reset
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      overrun <= excess;
    end else begin
      overrun <= 1'b0;
    end
  end

  assign entry_data  = stored_data[read_binary[1:0]];
  assign entry_flags = stored_flags[read_binary[1:0]];

`ifndef SYNTHESIS
  // checks wait for the first reset of their domain, because the state is random until then
  bit core_reset_seen = 1'b0;
  bit rx_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) core_reset_seen <= 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) rx_reset_seen <= 1'b1;
  end

  a_take_only_ready: assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen) !take || entry_ready);

  a_write_gray_one_bit: assert property (
    @(posedge rx_clk) disable iff (!rx_reset_n || !rx_reset_seen) $countones(write_gray ^ $past(write_gray)) <= 1);
`endif

endmodule
