module top_scan_tb;

  `include "chains.svh"

  logic core_rst_n;
  logic tx_rst_n;
  logic rx_rst_n0;
  logic rx_rst_n1;
  logic rx_rst_n2;
  logic rx_rst_n3;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic receive_clock = 1'b0;

  // idle inputs
  logic fab_tx_valid = 1'b0;
  logic [2015:0] fab_tx_data = '0;
  logic fab_rx_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [2047:0] rx_lane_data = '0;
  logic [255:0] rx_lane_dbi = '0;
  logic [63:0] rx_lane_par = '0;

  wire fab_tx_ready;
  wire fab_rx_valid;
  wire [2015:0] fab_rx_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [2047:0] tx_lane_data;
  wire [255:0] tx_lane_dbi;
  wire [63:0] tx_lane_par;

  // outputs that must be known after reset
  localparam int CONTROLS = 3;
  localparam string CONTROL_NAMES [CONTROLS] = '{"fab_tx_ready", "fab_rx_valid", "reg_ack"};
  wire [CONTROLS-1:0] controls = {reg_ack, fab_rx_valid, fab_tx_ready};
  localparam int DATA_BITS = 2048;
  localparam int DBI_BITS = 256;
  localparam int PARITY_BITS = 64;
  wire [DATA_BITS+DBI_BITS+PARITY_BITS-1:0] lanes = {tx_lane_data, tx_lane_dbi, tx_lane_par};

  `include "scan_checks.svh"

  wire core_clk = shift_mode ? shift_clock : core_clock;
  wire tx_clock = shift_mode ? shift_clock : lane_clock;
  wire rx_clock = shift_mode ? shift_clock : receive_clock;
  wire tx_clk0 = tx_clock;
  wire tx_clk1 = tx_clock;
  wire tx_clk2 = tx_clock;
  wire tx_clk3 = tx_clock;
  wire rx_clk0 = rx_clock;
  wire rx_clk1 = rx_clock;
  wire rx_clk2 = rx_clock;
  wire rx_clk3 = rx_clock;

  hackberry_d2d dut (.*);

  // rx_clk runs apart from tx_clk, as it does on the die
  initial begin
    #(0.3ns);
    forever #(LANE_PERIOD / 2) receive_clock = ~receive_clock;
  end

  task automatic set_resets(logic level);
    core_rst_n = level;
    tx_rst_n = level;
    rx_rst_n0 = level;
    rx_rst_n1 = level;
    rx_rst_n2 = level;
    rx_rst_n3 = level;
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
