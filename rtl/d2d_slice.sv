module d2d_slice #(
  parameter int LANES = 32
) (
  input  logic                core_clk,
  input  logic                tx_clk,
  input  logic                rx_clk,
  input  logic                core_rst_n,
  input  logic                tx_rst_n,
  input  logic                rx_rst_n,

  output logic [16*LANES-1:0] tx_lane_data,
  output logic [2*LANES-1:0]  tx_lane_dbi,
  output logic [15:0]         tx_lane_par,
  input  logic [16*LANES-1:0] rx_lane_data,
  input  logic [2*LANES-1:0]  rx_lane_dbi,
  input  logic [15:0]         rx_lane_par,

  input  logic                txf_write,
  input  logic [1:0]          txf_kind,
  input  logic [16*LANES-1:0] txf_data,
  output logic                txf_ready,
  output logic                txf_room,

  output logic                rxf_valid,
  output logic                rxf_more,
  input  logic                rxf_read,
  output logic [16*LANES-1:0] rxf_data,
  output logic [1:0]          rxf_flags,

  input  logic                ctl_rx_train,
  input  logic [1:0]          ctl_rx_offset,
  output logic                sts_rx_locked,
  output logic                sts_rx_far_locked,
  output logic                sts_rx_loa,
  output logic                sts_rx_overrun,
  output logic                sts_tx_underrun,
  output logic                sts_rx_active,
  output logic                sts_tx_active,

  input  logic                scan_en,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]         scan_out
);

  localparam int GROUPS = LANES / 8;
  localparam int TOTAL  = LANES + GROUPS + 1;

  // chains are stitched after placement
  assign scan_out = 12'd0;

  // resets: each reset is synchronized on its own into every domain it
  // reaches, and a domain side of a crossing is cleared by both resets.
  // Pointers and synchronizers take them asynchronously, the rest of each
  // domain synchronously. The flit layer samples the core-side outputs in
  // many places at once, so a TX or RX reset reaches every one of them at a
  // core_clk edge, through the registered active flags.
  logic core_core_reset_n;
  logic core_tx_side_n;
  logic core_rx_side_n;
  logic tx_tx_reset_n;
  logic tx_core_reset_n;
  logic rx_rx_reset_n;
  logic rx_core_reset_n;

  d2d_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_core_reset_n)
  );

  d2d_reset_sync u_core_tx_reset (
    .clk         (core_clk),
    .reset_in_n  (tx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_tx_side_n)
  );

  d2d_reset_sync u_core_rx_reset (
    .clk         (core_clk),
    .reset_in_n  (rx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rx_side_n)
  );

  d2d_reset_sync u_tx_reset (
    .clk         (tx_clk),
    .reset_in_n  (tx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_tx_reset_n)
  );

  d2d_reset_sync u_tx_core_reset (
    .clk         (tx_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_core_reset_n)
  );

  d2d_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .reset_in_n  (rx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_rx_reset_n)
  );

  d2d_reset_sync u_rx_core_reset (
    .clk         (rx_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_core_reset_n)
  );

  /* verilator lint_off SYNCASYNCNET */
  logic core_tx_reset_n;
  logic core_rx_reset_n;
  logic tx_reset_n;
  logic rx_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  assign core_tx_reset_n = core_core_reset_n & core_tx_side_n;
  assign core_rx_reset_n = core_core_reset_n & core_rx_side_n;
  assign tx_reset_n      = tx_tx_reset_n & tx_core_reset_n;
  assign rx_reset_n      = rx_rx_reset_n & rx_core_reset_n;

  // side resets registered in core_clk
  always_ff @(posedge core_clk or negedge core_core_reset_n) begin
    if (!core_core_reset_n) begin
      sts_tx_active <= 1'b0;
      sts_rx_active <= 1'b0;
    end else begin
      sts_tx_active <= core_tx_side_n;
      sts_rx_active <= core_rx_side_n;
    end
  end

  // transmit
  logic [1:0]          t1_kind;
  logic [16*LANES-1:0] t1_data;
  logic                underrun;

  d2d_tx_fifo #(.LANES(LANES)) u_tx_fifo (
    .core_clk     (core_clk),
    .core_reset_n (core_tx_reset_n),
    .flag_reset_n (core_core_reset_n),
    .side_active  (sts_tx_active),
    .test_enable  (scan_en),
    .write        (txf_write),
    .write_kind   (txf_kind),
    .write_data   (txf_data),
    .ready        (txf_ready),
    .room         (txf_room),
    .tx_clk       (tx_clk),
    .tx_reset_n   (tx_reset_n),
    .read_kind    (t1_kind),
    .read_data    (t1_data),
    .underrun     (underrun)
  );

  d2d_tx_encoder #(.LANES(LANES)) u_tx_encoder (
    .clk         (tx_clk),
    .reset_n     (tx_reset_n),
    .kind        (t1_kind),
    .data        (t1_data),
    .lane_data   (tx_lane_data),
    .lane_dbi    (tx_lane_dbi),
    .lane_parity (tx_lane_par)
  );

  // receive
  logic [16*TOTAL-1:0] aligned_words;
  logic                marker;
  logic                locked;
  logic                far_locked;
  logic                loss;
  logic                write_enable;
  logic                write_follow;
  logic                retrain;
  logic [1:0]          rx_offset;
  logic [16*LANES-1:0] r4_data;
  logic                r4_parity_error;

  d2d_rx_aligner #(.LANES(LANES)) u_rx_aligner (
    .clk           (rx_clk),
    .reset_n       (rx_reset_n),
    .test_enable   (scan_en),
    .pin_data      (rx_lane_data),
    .pin_dbi       (rx_lane_dbi),
    .pin_parity    (rx_lane_par),
    .retrain       (retrain),
    .slice_offset  (rx_offset),
    .aligned_words (aligned_words),
    .marker        (marker),
    .locked        (locked),
    .far_locked    (far_locked),
    .loss          (loss),
    .write_enable  (write_enable),
    .write_follow  (write_follow)
  );

  d2d_rx_decode #(.LANES(LANES)) u_rx_decode (
    .clk           (rx_clk),
    .aligned_words (aligned_words),
    .reseed        (marker || !locked),
    .data          (r4_data),
    .parity_error  (r4_parity_error)
  );

  logic                entry_ready;
  logic [16*LANES-1:0] entry_data;
  logic [1:0]          entry_flags;
  logic                entry_take;

  d2d_elastic_buffer #(.LANES(LANES)) u_elastic_buffer (
    .rx_clk       (rx_clk),
    .rx_reset_n   (rx_reset_n),
    .test_enable  (scan_en),
    .write        (write_enable),
    .write_data   (r4_data),
    .write_flags  ({write_follow, r4_parity_error}),
    .core_clk     (core_clk),
    .core_reset_n (core_rx_reset_n),
    .entry_ready  (entry_ready),
    .entry_data   (entry_data),
    .entry_flags  (entry_flags),
    .take         (entry_take),
    .overrun      (sts_rx_overrun)
  );

  d2d_holding_buffer #(.WIDTH(16*LANES+2)) u_holding_buffer (
    .clk         (core_clk),
    .reset_n     (core_core_reset_n),
    .side_active (sts_rx_active),
    .entry_ready (entry_ready),
    .entry       ({entry_flags, entry_data}),
    .take        (entry_take),
    .read        (rxf_read),
    .valid       (rxf_valid),
    .more        (rxf_more),
    .head        ({rxf_flags, rxf_data})
  );

  // control to rx_clk: training restarts are counted so that none is lost
  // while a transfer is open
  logic       train_previous;
  logic [1:0] train_count;
  logic [1:0] train_count_rx;
  logic [1:0] train_count_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rx_reset_n) begin
      train_previous <= 1'b0;
      train_count    <= 2'd0;
    end else begin
      train_previous <= ctl_rx_train;
      if (ctl_rx_train && !train_previous) train_count <= train_count + 2'd1;
    end
  end

  d2d_handshake #(.WIDTH(4)) u_control (
    .source_clk     (core_clk),
    .source_reset_n (core_rx_reset_n),
    .source_value   ({train_count, ctl_rx_offset}),
    .target_clk     (rx_clk),
    .target_reset_n (rx_reset_n),
    .target_value   ({train_count_rx, rx_offset})
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      train_count_seen <= 2'd0;
    end else begin
      train_count_seen <= train_count_rx;
    end
  end

  assign retrain = train_count_rx != train_count_seen;

  // receive status to core_clk
  logic [1:0] loss_count;
  logic [1:0] loss_count_core;
  logic [1:0] loss_count_seen;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      loss_count <= 2'd0;
    end else if (loss) begin
      loss_count <= loss_count + 2'd1;
    end
  end

  d2d_handshake #(.WIDTH(4)) u_rx_status (
    .source_clk     (rx_clk),
    .source_reset_n (rx_reset_n),
    .source_value   ({loss_count, far_locked, locked}),
    .target_clk     (core_clk),
    .target_reset_n (core_rx_reset_n),
    .target_value   ({loss_count_core, sts_rx_far_locked, sts_rx_locked})
  );

  // event pulses are written so that an unknown reset reads as reset
  always_ff @(posedge core_clk) begin
    if (core_rx_reset_n) begin
      sts_rx_loa <= loss_count_core != loss_count_seen;
      if (loss_count_core != loss_count_seen) loss_count_seen <= loss_count_seen + 2'd1;
    end else begin
      loss_count_seen <= 2'd0;
      sts_rx_loa      <= 1'b0;
    end
  end

  // transmit status to core_clk
  logic [1:0] underrun_count;
  logic [1:0] underrun_count_core;
  logic [1:0] underrun_count_seen;

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      underrun_count <= 2'd0;
    end else if (underrun) begin
      underrun_count <= underrun_count + 2'd1;
    end
  end

  d2d_handshake #(.WIDTH(2)) u_tx_status (
    .source_clk     (tx_clk),
    .source_reset_n (tx_reset_n),
    .source_value   (underrun_count),
    .target_clk     (core_clk),
    .target_reset_n (core_tx_reset_n),
    .target_value   (underrun_count_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_tx_reset_n) begin
      sts_tx_underrun <= underrun_count_core != underrun_count_seen;
      if (underrun_count_core != underrun_count_seen) underrun_count_seen <= underrun_count_seen + 2'd1;
    end else begin
      underrun_count_seen <= 2'd0;
      sts_tx_underrun     <= 1'b0;
    end
  end

endmodule
