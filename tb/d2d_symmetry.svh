// included inside hackberry_d2d_tb

// The four slices get the same lanes, clock phases and launch times, so their
// bits in STATUS and EVENTS must always agree.

// slip s selects window bits [s+30:s+15], so a delay of s + 15 UI trains every
// lane at slip s and completes the marker in the same word for every slip
task automatic same_lanes(input int slip);
  for (int k = 0; k < 4; k++) begin
    u_channel.launch_ps[k] = 200;
    for (int n = 0; n < LINE_LANES; n++) u_channel.delay_ui[k][n] = slip + 15;
  end
endtask

task automatic check_slices_equal(input logic [31:0] status, input string what);
  if (!(status[7:4] inside {4'h0, 4'hF}) || !(status[11:8] inside {4'h0, 4'hF}))
    fail($sformatf("%s: STATUS %h, slices with the same input disagree", what, status));
endtask

task automatic wait_marker();
  @(negedge rx_clk[0] iff u_far.marker_out[0]);
endtask

task automatic release_core_reset(input int words);
  wait_marker();
  core_rst_n = 1'b0;
  repeat (10 + words) @(posedge rx_clk[0]);
  #0.3;
  core_rst_n = 1'b1;
endtask

task automatic wait_locked_together(input realtime released, input string what);
  logic [31:0] status;
  status = '0;
  while (status[7:4] != 4'hF && $realtime < released + 300.0) begin
    register_read(REG_STATUS, status);
    check_slices_equal(status, what);
  end
  if (status[7:4] != 4'hF) fail($sformatf("%s: slices locked %b after 300 ns", what, status[7:4]));
  $display("[%0.0f ns] %s: locked after %0.0f ns", $realtime, what, $realtime - released);
endtask

// lock after a core reset
task automatic lock_together(input int slip, input int words);
  realtime released;
  same_lanes(slip);
  release_core_reset(words);
  released = $realtime;
  wait_locked_together(released, $sformatf("slip %0d, core reset released %0d words after a marker", slip, words));
endtask

// every lane moved one UI between candidate and confirming marker
task automatic lock_across_drift(input int slip, input int step);
  realtime released;
  same_lanes(slip);
  release_core_reset(0);
  released = $realtime;
  wait_marker();
  #0.1;
  for (int k = 0; k < 4; k++)
    for (int n = 0; n < LINE_LANES; n++) u_channel.drift_request[k][n] = step;
  wait_locked_together(released, $sformatf("slip %0d, moved %0d UI after the candidate", slip, step));
endtask

// The marker two intervals after the one that starts the core reset is
// replaced in every lane by a marker pattern that ends one UI early, at slip 7
// for lanes trained at slip 8. The bit ahead of it is the last bit of the
// training word before the marker, which picks the pattern.
task automatic lock_past_early_pattern(input int words);
  realtime released;
  lfsr_t state;
  logic [15:0] ending;
  logic [15:0] pattern;
  same_lanes(8);
  for (int n = 0; n < LINE_LANES; n++) begin
    state = lane_seed(n);
    repeat (14) state = lfsr_step16(state);
    ending = lfsr_bits(state);
    if (n == PARITY_LANE) ending = ~ending;
    pattern = ending[15] ? LOCKED_PATTERN : MARKER_PATTERN;
    for (int k = 0; k < 4; k++) u_channel.marker_word[k][n] = {1'b0, pattern[15:1]};
  end
  wait_marker();
  core_rst_n = 1'b0;
  fork
    begin
      repeat (10 + words) @(posedge rx_clk[0]);
      #0.3;
      core_rst_n = 1'b1;
      released = $realtime;
    end
    begin
      repeat (20) @(posedge rx_clk[0]);
      for (int k = 0; k < 4; k++) u_channel.marker_replace[k] = 1'b1;
    end
  join
  wait_locked_together(released, $sformatf("slip 8, released %0d words after a marker, pattern at slip 7", words));
endtask

// Each pause of core_clk overruns every elastic buffer. The pauses are 48
// words apart, so the write pointer at a pause moves by 45 entries each time
// and the read pointer meets every entry position once in 16 pauses.
task automatic overrun_positions();
  logic [31:0] events;
  realtime first;
  string what;
  wait_marker();
  first = $realtime;
  for (int i = 0; i < 17; i++) begin
    what = $sformatf("core_clk paused for 6 ns, pause %0d", i);
    #(first + 48.0 * i + 4.0 - $realtime);
    core_held = 1'b1;
    #6.0;
    core_held = 1'b0;
    #10.0;
    register_read(REG_EVENTS, events);
    check(events[7:4] == 4'hF, $sformatf("%s: EVENTS %h, expected an overrun in every slice", what, events));
    register_write(REG_EVENTS, 32'hFFF);
  end
endtask

// The rx domains lock while core_clk is stopped, so the status transfer of
// every slice is open when the core side leaves its reset.
task automatic status_after_stop();
  logic [31:0] status;
  string what;
  for (int edges = 0; edges < 4; edges++) begin
    what = $sformatf("rx resets released with core_clk stopped, read %0d cycles after the restart", edges);
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    rx_rst_n = 4'h0;
    #10.0;
    core_held = 1'b1;
    #2.0;
    rx_rst_n = 4'hF;
    #150.0;
    core_held = 1'b0;
    repeat (edges) @(posedge core_clk);
    #0.1;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(posedge core_clk);
    status = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge core_clk);
    check_slices_equal(status, what);
    $display("[%0.0f ns] %s: STATUS %h", $realtime, what, status);
    #20.0;
    register_read(REG_STATUS, status);
    check(status[7:4] == 4'hF, $sformatf("%s: slices locked %b 20 ns later", what, status[7:4]));
  end
  register_write(REG_EVENTS, 32'hFFF);
endtask

task automatic test_symmetry();
  u_far.enabled = 1'b1;
  for (int slip = 0; slip < 16; slip++) lock_together(slip, slip);
  for (int slip = 0; slip < 16; slip++) lock_together(slip, (slip + 8) % 16);
  $display("[%0.0f ns] lock at every slip done", $realtime);
  for (int slip = 1; slip < 7; slip++) lock_across_drift(slip, slip % 2 == 0 ? 1 : -1);
  for (int words = 0; words < 16; words++) lock_past_early_pattern(words);
  overrun_positions();
  $display("[%0.0f ns] overrun at every read position done", $realtime);
  status_after_stop();
endtask
