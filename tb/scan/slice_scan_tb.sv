module slice_scan_tb;

  `include "chains.svh"

  logic core_rst_n;
  logic tx_rst_n;
  logic rx_rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic receive_clock = 1'b0;

  // idle inputs
  logic txf_write = 1'b0;
  logic [1:0] txf_kind = '0;
  logic [511:0] txf_data = '0;
  logic rxf_read = 1'b0;
  logic ctl_rx_train = 1'b0;
  logic [1:0] ctl_rx_offset = '0;
  logic [511:0] rx_lane_data = '0;
  logic [63:0] rx_lane_dbi = '0;
  logic [15:0] rx_lane_par = '0;

  wire txf_ready;
  wire txf_room;
  wire rxf_valid;
  wire rxf_more;
  wire [511:0] rxf_data;
  wire [1:0] rxf_flags;
  wire sts_rx_locked;
  wire sts_rx_far_locked;
  wire sts_rx_loa;
  wire sts_rx_overrun;
  wire sts_tx_underrun;
  wire sts_rx_active;
  wire sts_tx_active;
  wire [511:0] tx_lane_data;
  wire [63:0] tx_lane_dbi;
  wire [15:0] tx_lane_par;

  // outputs that must be known after reset
  localparam int CONTROLS = 11;
  localparam string CONTROL_NAMES [CONTROLS] = '{"txf_ready", "txf_room", "rxf_valid", "rxf_more",
      "sts_rx_locked", "sts_rx_far_locked", "sts_rx_loa", "sts_rx_overrun", "sts_tx_underrun",
      "sts_rx_active", "sts_tx_active"};
  wire [CONTROLS-1:0] controls = {sts_tx_active, sts_rx_active, sts_tx_underrun, sts_rx_overrun,
      sts_rx_loa, sts_rx_far_locked, sts_rx_locked, rxf_more, rxf_valid, txf_room, txf_ready};
  localparam int DATA_BITS = 512;
  localparam int DBI_BITS = 64;
  localparam int PARITY_BITS = 16;
  wire [DATA_BITS+DBI_BITS+PARITY_BITS-1:0] lanes = {tx_lane_data, tx_lane_dbi, tx_lane_par};

  `include "scan_checks.svh"

  wire core_clk = shift_mode ? shift_clock : core_clock;
  wire tx_clk = shift_mode ? shift_clock : lane_clock;
  wire rx_clk = shift_mode ? shift_clock : receive_clock;

  d2d_slice dut (.*);

  // rx_clk runs apart from tx_clk, as it does on the die
  initial begin
    #(0.3ns);
    forever #(LANE_PERIOD / 2) receive_clock = ~receive_clock;
  end

  task automatic set_resets(logic level);
    core_rst_n = level;
    tx_rst_n = level;
    rx_rst_n = level;
  endtask

  initial begin
    scan_in = '0;
    set_resets(1'b1);
    if (shift_mode) begin
      scan_en = 1'b1;
      test_mode = 1'b1;
      shift_chains();
      judge_chains();
    end else begin
      scan_en = 1'b0;
      test_mode = 1'b0;
      pulse_resets();
      judge_outputs();
    end
    if (failures) $error("%0d failures", failures);
    $finish;
  end

endmodule
