// White-box view of the flit layer for the runs that need one. It reaches inside the design, so it
// stays out of the sign-off bench, which runs on netlists as well.
module hackberry_d2d_probe;
  timeunit 1ns;
  timeprecision 1ps;

  initial hackberry_d2d_tb.probe_present = 1'b1;

  // link state, far-locked status and sender fields at every core edge
  always @(posedge hackberry_d2d_tb.core_clk) begin
    hackberry_d2d_tb.flit_layer_cycle(int'(hackberry_d2d_tb.dut.link_state), hackberry_d2d_tb.dut.sts_rx_far_locked,
                                      hackberry_d2d_tb.dut.word_load && hackberry_d2d_tb.dut.word_class == 3'd2,
                                      hackberry_d2d_tb.dut.flit_valid && hackberry_d2d_tb.dut.flit_marker,
                                      hackberry_d2d_tb.dut.u_retry_ctrl.got_init,
                                      hackberry_d2d_tb.dut.u_retry_ctrl.next_seq,
                                      hackberry_d2d_tb.dut.u_retry_ctrl.expected,
                                      hackberry_d2d_tb.dut.u_retry_ctrl.restart_flag);
  end

  // retry buffer writes, at the pins of the eight SRAMs
  logic [7:0]    retry_write;
  logic [47:0]   retry_address;
  logic [2047:0] retry_data;

  for (genvar k = 0; k < 4; k++) begin : g_column
    for (genvar h = 0; h < 2; h++) begin : g_sram
      assign retry_write[2*k+h] = hackberry_d2d_tb.dut.u_retry_buffer.g_column[k].g_sram[h].u_sram.u_macro.ce_in
                                & hackberry_d2d_tb.dut.u_retry_buffer.g_column[k].g_sram[h].u_sram.u_macro.we_in;
      assign retry_address[12*k+6*h +: 6] = hackberry_d2d_tb.dut.u_retry_buffer.g_column[k].g_sram[h].u_sram.u_macro.addr_in;
      assign retry_data[512*k+256*h +: 256] = hackberry_d2d_tb.dut.u_retry_buffer.g_column[k].g_sram[h].u_sram.u_macro.wd_in;
    end
  end

  always @(posedge hackberry_d2d_tb.core_clk) begin
    if (|retry_write) hackberry_d2d_tb.retry_entry_written(retry_write, retry_address, retry_data);
  end

  // tx reset inside a core cycle
  logic       write_before;
  logic       write_after;
  logic [3:0] ready_before;
  logic [3:0] room_before;
  logic [3:0] active_before;
  logic [3:0] ready_after;
  logic [3:0] room_after;
  logic [3:0] active_after;

  task automatic split_write();
    bit split;
    bit taken;
    do begin
      @(posedge hackberry_d2d_tb.core_clk);
      #(hackberry_d2d_tb.race_phase * hackberry_d2d_tb.core_period);
    end while (hackberry_d2d_tb.dut.u_flit_tx.write_next !== 1'b1);
    write_before = hackberry_d2d_tb.dut.u_flit_tx.write_next;
    ready_before = hackberry_d2d_tb.dut.txf_ready;
    room_before = hackberry_d2d_tb.dut.txf_room;
    active_before = hackberry_d2d_tb.dut.sts_tx_active;
    hackberry_d2d_tb.tx_rst_n = 1'b0;

    // A #0 continuation runs before the design has reacted to the fall in Verilator, so the new
    // value is read a picosecond later. No core edge lies in between.
    #0.001;
    write_after = hackberry_d2d_tb.dut.u_flit_tx.write_next;
    ready_after = hackberry_d2d_tb.dut.txf_ready;
    room_after = hackberry_d2d_tb.dut.txf_room;
    active_after = hackberry_d2d_tb.dut.sts_tx_active;
    split = (write_after !== write_before);
    taken = 1'b0;

    // The slices' outputs hold their old values up to the edge, so that every register but the
    // one column's copy of the write takes the old decision. Verilator merges these nets with the
    // slice registers behind them, which keep a released value until their next edge, so they
    // are handed the values of the reset before the release.
    if (split) begin
      force hackberry_d2d_tb.dut.txf_ready = ready_before;
      force hackberry_d2d_tb.dut.txf_room = room_before;
      force hackberry_d2d_tb.dut.sts_tx_active = active_before;
      @(posedge hackberry_d2d_tb.core_clk);
      #0.001;
      force hackberry_d2d_tb.dut.txf_ready = ready_after;
      force hackberry_d2d_tb.dut.txf_room = room_after;
      force hackberry_d2d_tb.dut.sts_tx_active = active_after;
      release hackberry_d2d_tb.dut.txf_ready;
      release hackberry_d2d_tb.dut.txf_room;
      release hackberry_d2d_tb.dut.sts_tx_active;
      case (hackberry_d2d_tb.race_column)
        0: begin
          force hackberry_d2d_tb.dut.u_flit_tx.g_column[0].u_column.txf_write = write_after;
          release hackberry_d2d_tb.dut.u_flit_tx.g_column[0].u_column.txf_write;
        end
        1: begin
          force hackberry_d2d_tb.dut.u_flit_tx.g_column[1].u_column.txf_write = write_after;
          release hackberry_d2d_tb.dut.u_flit_tx.g_column[1].u_column.txf_write;
        end
        2: begin
          force hackberry_d2d_tb.dut.u_flit_tx.g_column[2].u_column.txf_write = write_after;
          release hackberry_d2d_tb.dut.u_flit_tx.g_column[2].u_column.txf_write;
        end
        default: begin
          force hackberry_d2d_tb.dut.u_flit_tx.g_column[3].u_column.txf_write = write_after;
          release hackberry_d2d_tb.dut.u_flit_tx.g_column[3].u_column.txf_write;
        end
      endcase
      #0.001;
      if (hackberry_d2d_tb.dut.txf_ready !== 4'h0 || hackberry_d2d_tb.dut.txf_write !== ~(4'h1 << hackberry_d2d_tb.race_column))
        hackberry_d2d_tb.fail($sformatf("split write not applied: txf_ready %b, txf_write %b after the edge",
                                        hackberry_d2d_tb.dut.txf_ready, hackberry_d2d_tb.dut.txf_write));
      @(posedge hackberry_d2d_tb.core_clk);
      taken = hackberry_d2d_tb.dut.take;
    end
    hackberry_d2d_tb.race_split = split;
    hackberry_d2d_tb.race_take = taken;
  endtask

  initial begin
    forever begin
      wait (hackberry_d2d_tb.race_request);
      hackberry_d2d_tb.race_request = 1'b0;
      split_write();
      hackberry_d2d_tb.race_done = 1'b1;
    end
  end

endmodule

bind hackberry_d2d_tb hackberry_d2d_probe u_probe ();
