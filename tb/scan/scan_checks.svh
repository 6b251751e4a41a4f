// shift and reset checks shared by the level testbenches

localparam int SHIFTS = LONGEST + 256;
localparam realtime SHIFT_PERIOD = 4.0ns;
localparam realtime CORE_PERIOD = 0.709ns;
localparam realtime LANE_PERIOD = 1.0ns;
localparam realtime RESET_LENGTH = 9.0ns;
localparam realtime IDLE_TIME = 400.0ns;

string test;
int failures;
logic shift_mode;
logic released = 1'b0;
logic shift_clock;
logic core_clock;
logic lane_clock;
logic [CHAINS-1:0] sent [SHIFTS];
logic [CHAINS-1:0] seen [SHIFTS];
logic [63:0] pattern;

initial begin
  shift_clock = 1'b0;
  core_clock = 1'b0;
  lane_clock = 1'b0;
  failures = 0;
  pattern = 64'h9e37_79b9_7f4a_7c15;
  if (!$value$plusargs("test=%s", test)) test = "shift";
  shift_mode = (test == "shift");
end

always #(CORE_PERIOD / 2) core_clock = ~core_clock;
always #(LANE_PERIOD / 2) lane_clock = ~lane_clock;

function automatic logic [63:0] next_pattern(logic [63:0] state);
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
endfunction

// each cycle samples scan_out, drives the next scan_in bit and then raises
// every clock, so the bit sent in cycle c is seen in cycle c + length.
task automatic shift_chains();
  for (int cycle = 0; cycle < SHIFTS; cycle++) begin
    #(SHIFT_PERIOD / 4);
    seen[cycle] = scan_out;
    pattern = next_pattern(pattern);
    sent[cycle] = pattern[CHAINS-1:0];
    scan_in = sent[cycle];
    #(SHIFT_PERIOD / 4);
    shift_clock = 1'b1;
    #(SHIFT_PERIOD / 2);
    shift_clock = 1'b0;
  end
endtask

// measured length: the first cycle whose scan_out is known
task automatic judge_chains();
  for (int chain = 0; chain < CHAINS; chain++) begin
    int length;
    int mismatches;
    int unknown;
    logic inverts;
    logic bad;
    length = -1;
    for (int cycle = 0; cycle < SHIFTS && length < 0; cycle++) begin
      if (!$isunknown(seen[cycle][chain])) length = cycle;
    end
    if (length < 0) begin
      $display("chain %0d fails: broken, scan_out unknown for all %0d cycles (netlist length %0d)",
               chain, SHIFTS, LENGTH[chain]);
      failures++;
      continue;
    end
    inverts = seen[length][chain] ^ sent[0][chain];
    mismatches = 0;
    unknown = 0;
    for (int cycle = length; cycle < SHIFTS; cycle++) begin
      if ($isunknown(seen[cycle][chain])) unknown++;
      else if (seen[cycle][chain] !== (sent[cycle-length][chain] ^ inverts)) mismatches++;
    end
    bad = length != LENGTH[chain] || inverts != INVERTS[chain] || mismatches != 0 || unknown != 0;
    $display("chain %0d%s: length %0d, inverts %0d, %0d bits compared, %0d wrong, %0d unknown (netlist length %0d, inverts %0d)",
             chain, bad ? " fails" : "", length, inverts, SHIFTS - length, mismatches, unknown,
             LENGTH[chain], INVERTS[chain]);
    if (bad) failures++;
  end
  $display("SCAN %s: %0d chains, %0d failed, %0d shift cycles at %0.1f ns",
           failures ? "FAIL" : "PASS", CHAINS, failures, SHIFTS, SHIFT_PERIOD / 1ns);
endtask

// the level testbench declares controls, lanes and their names and widths ahead of this file
localparam int LANES = DATA_BITS + DBI_BITS + PARITY_BITS;

logic [CONTROLS-1:0] start_unknown;
logic [CONTROLS-1:0] control_unknown = '0;
logic [LANES-1:0] lane_unknown = '0;
int start_lanes;
int control_samples = 0;
int lane_samples = 0;

always @(posedge core_clock) begin
  if (released) begin
    control_samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) control_unknown[index] = 1'b1;
    end
  end
end

always @(posedge lane_clock) begin
  if (released) begin
    lane_samples++;
    for (int index = 0; index < LANES; index++) begin
      if ($isunknown(lanes[index])) lane_unknown[index] = 1'b1;
    end
  end
end

// every reset low for its minimum length from an unknown start, then idle
task automatic pulse_resets();
  #(2ns);
  for (int index = 0; index < CONTROLS; index++) start_unknown[index] = $isunknown(controls[index]);
  start_lanes = 0;
  for (int index = 0; index < LANES; index++) start_lanes += $isunknown(lanes[index]);
  set_resets(1'b0);
  #(RESET_LENGTH);
  set_resets(1'b1);
  released = 1'b1;
  #(IDLE_TIME);
endtask

task automatic judge_outputs();
  int unknown;
  $display("before reset: %0d of %0d control outputs and %0d of %0d lane outputs unknown",
           $countones(start_unknown), CONTROLS, start_lanes, LANES);
  for (int index = 0; index < CONTROLS; index++) begin
    $display("%s: %s", CONTROL_NAMES[index], control_unknown[index] ? "unknown after reset" : "known");
    if (control_unknown[index]) failures++;
  end
  unknown = $countones(lane_unknown[LANES-1 -: DATA_BITS]);
  $display("tx_lane_data: %0d of %0d bits unknown after reset", unknown, DATA_BITS);
  unknown = $countones(lane_unknown[PARITY_BITS +: DBI_BITS]);
  $display("tx_lane_dbi: %0d of %0d bits unknown after reset", unknown, DBI_BITS);
  unknown = $countones(lane_unknown[PARITY_BITS-1:0]);
  $display("tx_lane_par: %0d of %0d bits unknown after reset", unknown, PARITY_BITS);
  if (lane_unknown != '0) failures++;
  $display("RESET %s: %0d control outputs over %0d core_clk edges, %0d lane outputs over %0d tx_clk edges, reset %0.1f ns",
           failures ? "FAIL" : "PASS", CONTROLS, control_samples, LANES, lane_samples, RESET_LENGTH / 1ns);
endtask
