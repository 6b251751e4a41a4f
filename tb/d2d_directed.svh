// included inside hackberry_d2d_tb

// DBI rule, checked in every run
int dbi_faults_seen = 0;

always @(posedge core_clk) begin
  if (u_far.dbi_faults != dbi_faults_seen) begin
    fail($sformatf("%0d DATA words break the DBI rule", u_far.dbi_faults - dbi_faults_seen));
    dbi_faults_seen = u_far.dbi_faults;
  end
end

// status of a port left disabled, whose far die keeps training
task automatic read_status_bits(output logic [3:0] locked, output logic [3:0] far_locked);
  logic [31:0] status;
  register_read(REG_STATUS, status);
  locked = status[7:4];
  far_locked = status[11:8];
endtask

task automatic wait_slices_locked(input real timeout_ns, input string what);
  realtime limit;
  logic [3:0] locked;
  logic [3:0] far_locked;
  limit = $realtime + timeout_ns;
  read_status_bits(locked, far_locked);
  while (locked != 4'hF && $realtime < limit) read_status_bits(locked, far_locked);
  if (locked != 4'hF) abort_run($sformatf("%s: slices locked %b after %0.0f ns", what, locked, timeout_ns));
endtask

task automatic expect_loss(input real timeout_ns, input string what);
  realtime limit;
  logic [31:0] events;
  limit = $realtime + timeout_ns;
  register_read(REG_EVENTS, events);
  while (events[3:0] != 4'hF && $realtime < limit) register_read(REG_EVENTS, events);
  check(events[3:0] == 4'hF, $sformatf("%s: EVENTS %h, expected a loss of alignment in every slice", what, events));
  register_write(REG_EVENTS, 32'hF);
endtask

task automatic expect_no_loss(input string what);
  logic [31:0] events;
  register_read(REG_EVENTS, events);
  check(events[3:0] == 4'h0, $sformatf("%s: EVENTS %h, expected no loss of alignment", what, events));
endtask

// every lane of every slice moves by one UI at the next marker
task automatic move_all(input int step, input real timeout_ns, input string what);
  int done;
  realtime limit;
  done = u_channel.drifts_done;
  for (int k = 0; k < 4; k++)
    for (int n = 0; n < LINE_LANES; n++) u_channel.drift_request[k][n] = step;
  limit = $realtime + timeout_ns;
  while (u_channel.drifts_done < done + 4 * LINE_LANES && $realtime < limit) #1;
  if (u_channel.drifts_done < done + 4 * LINE_LANES) abort_run($sformatf("%s: drift not applied", what));
  #25;
endtask

// slices 0 and 1 trained at slip 0, slices 2 and 3 at slip 15; every lane
// goes one UI each way, to slips -1 and 16, with no loss of alignment
task automatic slip_ends();
  int steps [4] = '{-1, 1, 1, -1};
  string what;
  foreach (steps[i]) begin
    what = $sformatf("every lane moved %0d UI, step %0d", steps[i], i);
    move_all(steps[i], 100.0, what);
    expect_no_loss(what);
  end
endtask

// MARKER on 20 lanes of a LOCKED marker makes it a MARKER; each set of 20
// holds one full group of 16 data lanes
task automatic mixed_markers();
  logic [3:0] locked;
  logic [3:0] far_locked;
  int first [2] = '{0, 12};
  string what;
  foreach (first[i]) begin
    what = $sformatf("MARKER on lanes %0d to %0d, LOCKED on the rest", first[i], first[i] + 19);
    for (int k = 0; k < 4; k++)
      for (int n = first[i]; n < first[i] + 20; n++) u_channel.marker_flip[k][n] = 16'hFFFF;
    #40;
    read_status_bits(locked, far_locked);
    check(far_locked == 4'h0, $sformatf("%s: slices far locked %b, expected none", what, far_locked));
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < LINE_LANES; n++) u_channel.marker_flip[k][n] = '0;
    #40;
    read_status_bits(locked, far_locked);
    check(far_locked == 4'hF, $sformatf("%s, then LOCKED again: slices far locked %b", what, far_locked));
    expect_no_loss(what);
  end
endtask

// one marker bit wrong on one lane
task automatic wrong_patterns();
  logic [3:0] locked;
  logic [3:0] far_locked;
  string what;
  for (int lane = 0; lane < LINE_LANES; lane++) begin
    what = $sformatf("lane %0d with one marker bit wrong", lane);
    for (int k = 0; k < 4; k++) u_channel.marker_flip[k][lane] = 16'(1) << ((5 * lane + 3 * k) % 16);
    expect_loss(60.0, what);
    for (int k = 0; k < 4; k++) u_channel.marker_flip[k][lane] = '0;
    wait_slices_locked(400.0, $sformatf("%s, pattern mended", what));
  end
  #20;
  register_write(REG_EVENTS, 32'hF);
endtask

// no marker for 512 words
task automatic silent_line();
  logic [31:0] events;
  u_far.quiet = 1'b1;
  #440;
  expect_no_loss("440 ns without a marker");
  #160;
  register_read(REG_EVENTS, events);
  check(events[3:0] == 4'hF, $sformatf("600 ns without a marker: EVENTS %h, expected a loss in every slice", events));
  u_far.quiet = 1'b0;
  wait_slices_locked(400.0, "markers again");
  register_write(REG_EVENTS, 32'hF);
endtask

// counters after a core reset, which a write of link enable waits across
task automatic counters_after_reset();
  register_write(REG_CTRL, 32'h1);
  register_write(REG_CTRL, 32'h3);
  apply_reset(0, 9.0);
  for (int a = 'h10; a <= 'h24; a += 4) read_expect(12'(a), 32'h0, "counter after a core reset");
endtask

// even lanes at deskew 2 and odd lanes at deskew 3, then the other way round;
// a drift late must lose no flit, a drift early may break the flit ahead of
// the marker
task automatic deskew_traffic();
  for (int turn = 0; turn < 2; turn++) begin
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < LINE_LANES; n++)
        u_channel.delay_ui[k][n] = (n == PARITY_LANE) ? 47 : ((n + turn) % 2 == 0) ? 20 : 14;
    if (turn == 1) begin
      traffic(1'b0);
      start_retrain("deskew 2 and 3 swapped");
    end
    require_link(4000.0, "lanes at deskew 2 and 3");
    traffic(1'b1);
    #200;
    clear_counters();
    #300;
    expect_counter(REG_CNT_PARITY, 0, 0, $sformatf("lanes at deskew 2 and 3, turn %0d", turn));
  end
  move_all(1, 600.0, "every lane one UI late in traffic");
  #100;
  expect_counter(REG_CNT_PARITY, 0, 0, "every lane one UI late in traffic");
  move_all(-1, 600.0, "every lane one UI early in traffic");
  #100;
  expect_counter(REG_CNT_PARITY, 0, 1, "every lane one UI early in traffic");
  expect_counter(REG_CNT_RETRAIN, 0, 0, "drift at deskew 2 and 3");
endtask

// marker-follow flags that disagree
task automatic late_marker();
  clear_counters();
  u_far.marker_late_slice = 2;
  while (u_far.marker_late_slice >= 0) #5;
  #300;
  require_link(4000.0, "slice 2 marker a word late");
  expect_counter(REG_CNT_RETRAIN, 1, 1, "slice 2 marker a word late");
endtask

task automatic test_directed();
  for (int k = 0; k < 4; k++)
    for (int n = 0; n < LINE_LANES; n++) u_channel.delay_ui[k][n] = ((k < 2) ? 15 : 14) + 16 * (n % 3);

  // the port stays disabled, so both dies send a training marker every 16 words
  u_far.enabled = 1'b1;
  wait_slices_locked(2000.0, "first lock");
  #50;
  register_write(REG_EVENTS, 32'hFFF);
  $display("[%0.0f ns] locked at slips 0 and 15", $realtime);
  slip_ends();
  mixed_markers();
  $display("[%0.0f ns] slip range ends and mixed markers done", $realtime);
  wrong_patterns();
  $display("[%0.0f ns] wrong marker on each lane done", $realtime);
  silent_line();
  counters_after_reset();
  $display("[%0.0f ns] silent line and core reset done", $realtime);
  deskew_traffic();
  $display("[%0.0f ns] deskew 2 and 3 in traffic done", $realtime);
  late_marker();
  drain("directed");
endtask
