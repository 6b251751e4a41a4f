module hackberry_d2d (
  input  logic          core_clk,
  input  logic          tx_clk0,
  input  logic          tx_clk1,
  input  logic          tx_clk2,
  input  logic          tx_clk3,
  input  logic          rx_clk0,
  input  logic          rx_clk1,
  input  logic          rx_clk2,
  input  logic          rx_clk3,
  input  logic          core_rst_n,
  input  logic          tx_rst_n,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,

  input  logic          fab_tx_valid,
  output logic          fab_tx_ready,
  input  logic [2015:0] fab_tx_data,
  output logic          fab_rx_valid,
  input  logic          fab_rx_ready,
  output logic [2015:0] fab_rx_data,

  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  output logic [2047:0] tx_lane_data,
  output logic [255:0]  tx_lane_dbi,
  output logic [63:0]   tx_lane_par,
  input  logic [2047:0] rx_lane_data,
  input  logic [255:0]  rx_lane_dbi,
  input  logic [63:0]   rx_lane_par,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [63:0]   scan_in,
  output logic [63:0]   scan_out
);

  logic          rst_n;

  logic [3:0]    tx_clk;
  logic [3:0]    rx_clk;
  logic [3:0]    rx_rst_n;

  logic [3:0]    txf_write;
  logic [7:0]    txf_kind;
  logic [2047:0] txf_data;
  logic [3:0]    txf_ready;
  logic [3:0]    txf_room;
  logic [3:0]    rxf_valid;
  logic [3:0]    rxf_more;
  logic [3:0]    rxf_read;
  logic [2047:0] rxf_data;
  logic [7:0]    rxf_flags;
  logic          ctl_rx_train;
  logic [7:0]    ctl_rx_offset;
  logic [3:0]    sts_rx_locked;
  logic [3:0]    sts_rx_far_locked;
  logic [3:0]    sts_rx_loa;
  logic [3:0]    sts_rx_overrun;
  logic [3:0]    sts_tx_underrun;
  logic [3:0]    sts_rx_active;
  logic [3:0]    sts_tx_active;
  logic [3:0]    head_marker;
  logic [3:0]    head_parity;
  logic [3:0]    head_waiting;

  logic          link_enable;
  logic          retrain;
  logic [15:0]   replay_timeout;
  logic [2:0]    link_state;
  logic          aligned;
  logic          link_active;
  logic          training_start;
  logic          forget_init;
  logic          read_drain;
  logic          read_hold;
  logic          read_common;
  logic [2:0]    word_class;
  logic          word_load;

  logic          tx_ready;
  logic          skid_ready;
  logic          take;
  logic          replay_next;
  logic          payload_next;
  logic [1:0]    kind_next;
  logic [31:0]   header_next;
  logic          sram_enable_next;
  logic          sram_write_next;
  logic [5:0]    sram_address_next;
  logic          read_load;
  logic [2047:0] replay_data;

  logic          flit_valid;
  logic          flit_bad;
  logic          flit_marker;
  logic          flit_marker_mismatch;
  logic [1:0]    flit_type;
  logic          flit_nak;
  logic          flit_restart;
  logic [7:0]    flit_seq;
  logic [7:0]    flit_ack;
  logic          accept;
  logic          buffer_room;
  logic          rx_valid;
  logic          init_lost;

  logic          ack;

  logic          count_parity;
  logic          count_nak;
  logic          count_replay;
  logic          count_retrain;
  logic [7:0]    count_lost;
  logic          count_drop_full;

  assign tx_clk   = {tx_clk3, tx_clk2, tx_clk1, tx_clk0};
  assign rx_clk   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};

  // core reset
  d2d_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_n)
  );

  // slices
  for (genvar k = 0; k < 4; k++) begin : g_slice
    d2d_slice u_slice (
      .core_clk          (core_clk),
      .tx_clk            (tx_clk[k]),
      .rx_clk            (rx_clk[k]),
      .core_rst_n        (core_rst_n),
      .tx_rst_n          (tx_rst_n),
      .rx_rst_n          (rx_rst_n[k]),
      .tx_lane_data      (tx_lane_data[512*k +: 512]),
      .tx_lane_dbi       (tx_lane_dbi[64*k +: 64]),
      .tx_lane_par       (tx_lane_par[16*k +: 16]),
      .rx_lane_data      (rx_lane_data[512*k +: 512]),
      .rx_lane_dbi       (rx_lane_dbi[64*k +: 64]),
      .rx_lane_par       (rx_lane_par[16*k +: 16]),
      .txf_write         (txf_write[k]),
      .txf_kind          (txf_kind[2*k +: 2]),
      .txf_data          (txf_data[512*k +: 512]),
      .txf_ready         (txf_ready[k]),
      .txf_room          (txf_room[k]),
      .rxf_valid         (rxf_valid[k]),
      .rxf_more          (rxf_more[k]),
      .rxf_read          (rxf_read[k]),
      .rxf_data          (rxf_data[512*k +: 512]),
      .rxf_flags         (rxf_flags[2*k +: 2]),
      .ctl_rx_train      (ctl_rx_train),
      .ctl_rx_offset     (ctl_rx_offset[2*k +: 2]),
      .sts_rx_locked     (sts_rx_locked[k]),
      .sts_rx_far_locked (sts_rx_far_locked[k]),
      .sts_rx_loa        (sts_rx_loa[k]),
      .sts_rx_overrun    (sts_rx_overrun[k]),
      .sts_tx_underrun   (sts_tx_underrun[k]),
      .sts_rx_active     (sts_rx_active[k]),
      .sts_tx_active     (sts_tx_active[k]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[12*k +: 12]),
      .scan_out          (scan_out[12*k +: 12])
    );

    assign head_marker[k] = rxf_flags[2*k+1];
    assign head_parity[k] = rxf_flags[2*k];
  end

  // top chains are stitched after placement
  assign scan_out[63:48] = 16'd0;

  // link control
  d2d_link_ctrl u_link_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .link_enable       (link_enable),
    .retrain           (retrain),
    .rx_active         (sts_rx_active),
    .tx_active         (sts_tx_active),
    .locked            (sts_rx_locked),
    .far_locked        (sts_rx_far_locked),
    .loss_of_alignment (sts_rx_loa),
    .overrun           (sts_rx_overrun),
    .underrun          (sts_tx_underrun),
    .rxf_valid         (head_waiting),
    .head_marker       (head_marker),
    .head_parity       (head_parity),
    .common_read       (flit_valid),
    .common_marker     (flit_marker),
    .marker_mismatch   (flit_valid & flit_marker_mismatch),
    .init_lost         (init_lost),
    .word_load         (word_load),
    .word_class        (word_class),
    .link_state        (link_state),
    .aligned           (aligned),
    .link_active       (link_active),
    .training_start    (training_start),
    .forget_init       (forget_init),
    .count_retrain     (count_retrain),
    .read_drain        (read_drain),
    .read_hold         (read_hold),
    .read_common       (read_common),
    .ctl_rx_train      (ctl_rx_train),
    .ctl_rx_offset     (ctl_rx_offset)
  );

  // go-back-N sender and receiver
  d2d_retry_ctrl u_retry_ctrl (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .replay_timeout       (replay_timeout),
    .link_active          (link_active),
    .training_start       (training_start),
    .forget_init          (forget_init),
    .word_load            (word_load),
    .word_class           (word_class),
    .skid_ready           (skid_ready),
    .take                 (take),
    .replay_next          (replay_next),
    .payload_next         (payload_next),
    .kind_next            (kind_next),
    .header_next          (header_next),
    .sram_enable_next     (sram_enable_next),
    .sram_write_next      (sram_write_next),
    .sram_address_next    (sram_address_next),
    .read_load            (read_load),
    .flit_valid           (flit_valid),
    .flit_bad             (flit_bad),
    .flit_marker_mismatch (flit_marker_mismatch),
    .flit_type            (flit_type),
    .flit_nak             (flit_nak),
    .flit_restart         (flit_restart),
    .flit_seq             (flit_seq),
    .flit_ack             (flit_ack),
    .buffer_room          (buffer_room),
    .accept               (accept),
    .init_lost            (init_lost),
    .count_parity         (count_parity),
    .count_nak            (count_nak),
    .count_replay         (count_replay),
    .count_lost           (count_lost),
    .count_drop_full      (count_drop_full)
  );

  // transmit flits
  d2d_flit_tx u_flit_tx (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (tx_ready),
    .fab_tx_data  (fab_tx_data),
    .skid_ready   (skid_ready),
    .take         (take),
    .replay_next  (replay_next),
    .replay_data  (replay_data[2047:32]),
    .payload_next (payload_next),
    .kind_next    (kind_next),
    .header_next  (header_next),
    .word_load    (word_load),
    .txf_ready    (txf_ready),
    .txf_room     (txf_room),
    .txf_write    (txf_write),
    .txf_kind     (txf_kind),
    .txf_data     (txf_data)
  );

  // retry buffer
  d2d_retry_buffer u_retry_buffer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable_next  (sram_enable_next),
    .write_next   (sram_write_next),
    .address_next (sram_address_next),
    .write_data   (txf_data),
    .read_load    (read_load),
    .read_data    (replay_data)
  );

  // receive flits
  d2d_flit_rx u_flit_rx (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .test_enable          (scan_en),
    .rxf_valid            (rxf_valid),
    .rxf_more             (rxf_more),
    .rxf_data             (rxf_data),
    .rxf_flags            (rxf_flags),
    .rxf_read             (rxf_read),
    .read_drain           (read_drain),
    .read_hold            (read_hold),
    .read_common          (read_common),
    .rx_active            (sts_rx_active),
    .head_waiting         (head_waiting),
    .flit_valid           (flit_valid),
    .flit_bad             (flit_bad),
    .flit_marker          (flit_marker),
    .flit_marker_mismatch (flit_marker_mismatch),
    .flit_type            (flit_type),
    .flit_nak             (flit_nak),
    .flit_restart         (flit_restart),
    .flit_seq             (flit_seq),
    .flit_ack             (flit_ack),
    .accept               (accept),
    .buffer_room          (buffer_room),
    .fab_rx_valid         (rx_valid),
    .fab_rx_ready         (fab_rx_ready),
    .fab_rx_data          (fab_rx_data)
  );

  // register port
  d2d_reg_port u_reg_port (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (ack),
    .reg_rdata         (reg_rdata),
    .link_enable       (link_enable),
    .retrain           (retrain),
    .replay_timeout    (replay_timeout),
    .link_state        (link_state),
    .slices_locked     (sts_rx_locked),
    .slices_far_locked (sts_rx_far_locked),
    .aligned           (aligned),
    .count_parity      (count_parity),
    .count_nak         (count_nak),
    .count_replay      (count_replay),
    .count_retrain     (count_retrain),
    .count_lost        (count_lost),
    .count_drop_full   (count_drop_full),
    .event_loa         (sts_rx_loa),
    .event_overrun     (sts_rx_overrun),
    .event_underrun    (sts_tx_underrun)
  );

  // the synchronized reset asserts at once, so these outputs drop with
  // core_rst_n and not at the next edge
  assign fab_tx_ready = tx_ready & rst_n;
  assign fab_rx_valid = rx_valid & rst_n;
  assign reg_ack      = ack & rst_n;

endmodule
