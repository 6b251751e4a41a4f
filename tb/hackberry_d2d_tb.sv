module hackberry_d2d_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import d2d_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_CNT_PARITY = 12'h010;
  localparam logic [11:0] REG_CNT_NAK = 12'h014;
  localparam logic [11:0] REG_CNT_REPLAY = 12'h018;
  localparam logic [11:0] REG_CNT_RETRAIN = 12'h01C;
  localparam logic [11:0] REG_CNT_LOST = 12'h020;
  localparam logic [11:0] REG_CNT_DROP_FULL = 12'h024;
  localparam logic [11:0] REG_EVENTS = 12'h028;

  localparam int STATE_OFFSET = 2;
  localparam int STATE_ACTIVE = 5;
  localparam int TOWARD_FAR = 0;
  localparam int TOWARD_NEAR = 1;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.709;
  bit clocks_started = 1'b0;
  bit core_held = 1'b0;

  // checks
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 12) $display("[%0.3f ns] CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s, first: %s", failures, test_name, first_failure);
      $error("BENCH FAIL %s", first_failure);
      $finish;
    end
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  // random numbers, independent of the simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32() % 100000) / 100000.0;
  endfunction

  // clocks
  logic core_clk = 1'b0;
  logic far_clk = 1'b0;
  wire [3:0] tx_clk;
  wire [3:0] rx_clk;
  real tx_phase [4];
  real rx_phase [4];
  real tx_stretch [4];
  real rx_stretch [4];
  realtime last_core_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.709;
    wait (clocks_started);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (!core_clk) wait (!core_held);
    end
  end

  initial begin
    wait (clocks_started);
    forever #0.25 far_clk = ~far_clk;
  end

  for (genvar k = 0; k < 4; k++) begin : g_clock
    logic tx_clock = 1'b0;
    logic rx_clock = 1'b0;
    assign tx_clk[k] = tx_clock;
    assign rx_clk[k] = rx_clock;

    initial begin
      wait (clocks_started);
      #(tx_phase[k]);
      forever begin
        tx_clock = 1'b1;
        #0.5;
        tx_clock = 1'b0;
        #0.5;
        if (tx_stretch[k] > 0.0) begin
          #(tx_stretch[k]);
          tx_stretch[k] = 0.0;
        end
      end
    end

    initial begin
      wait (clocks_started);
      #(rx_phase[k]);
      forever begin
        rx_clock = 1'b1;
        #0.5;
        rx_clock = 1'b0;
        #0.5;
        if (rx_stretch[k] > 0.0) begin
          #(rx_stretch[k]);
          rx_stretch[k] = 0.0;
        end
      end
    end
  end

  // resets
  logic core_rst_n;
  logic tx_rst_n;
  logic [3:0] rx_rst_n;

  // fabric and register port
  logic fab_tx_valid = 1'b0;
  logic fab_tx_ready;
  logic [2015:0] fab_tx_data = '0;
  logic fab_rx_valid;
  logic fab_rx_ready = 1'b1;
  logic [2015:0] fab_rx_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // lanes
  logic [2047:0] tx_lane_data;
  logic [255:0] tx_lane_dbi;
  logic [63:0] tx_lane_par;
  logic [2047:0] rx_lane_data;
  logic [255:0] rx_lane_dbi;
  logic [63:0] rx_lane_par;
  logic [63:0] scan_out;

  hackberry_d2d dut (
    .core_clk     (core_clk),
    .tx_clk0      (tx_clk[0]),
    .tx_clk1      (tx_clk[1]),
    .tx_clk2      (tx_clk[2]),
    .tx_clk3      (tx_clk[3]),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .core_rst_n   (core_rst_n),
    .tx_rst_n     (tx_rst_n),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_data  (fab_tx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_ready (fab_rx_ready),
    .fab_rx_data  (fab_rx_data),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .tx_lane_data (tx_lane_data),
    .tx_lane_dbi  (tx_lane_dbi),
    .tx_lane_par  (tx_lane_par),
    .rx_lane_data (rx_lane_data),
    .rx_lane_dbi  (rx_lane_dbi),
    .rx_lane_par  (rx_lane_par),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (64'h0),
    .scan_out     (scan_out)
  );

  // far die and channel
  line_t far_line [4];
  int far_slot [4];
  logic [3:0] far_marker;
  logic [511:0] channel_data [4];
  logic [63:0] channel_dbi [4];
  logic [15:0] channel_par [4];

  d2d_far_die u_far (
    .far_clk      (far_clk),
    .tx_clk       (tx_clk),
    .rx_clk       (rx_clk),
    .tx_lane_data (tx_lane_data),
    .tx_lane_dbi  (tx_lane_dbi),
    .tx_lane_par  (tx_lane_par),
    .line_out     (far_line),
    .slot_out     (far_slot),
    .marker_out   (far_marker)
  );

  d2d_channel u_channel (
    .rx_clk    (rx_clk),
    .line_in   (far_line),
    .slot_in   (far_slot),
    .marker_in (far_marker),
    .lane_data (channel_data),
    .lane_dbi  (channel_dbi),
    .lane_par  (channel_par)
  );

  assign rx_lane_data = {channel_data[3], channel_data[2], channel_data[1], channel_data[0]};
  assign rx_lane_dbi = {channel_dbi[3], channel_dbi[2], channel_dbi[1], channel_dbi[0]};
  assign rx_lane_par = {channel_par[3], channel_par[2], channel_par[1], channel_par[0]};

  // scoreboard
  typedef struct {
    logic [31:0] serial;
    bit lossable;
  } expect_t;

  expect_t expected [2][$];
  int delivered [2];
  int lost [2];
  string direction_name [2] = '{"near to far", "far to near"};

  function automatic void deliver(input int direction, input logic [2015:0] payload);
    logic [31:0] serial;
    int position;
    serial = payload[31:0];
    if (payload != payload_of(serial)) begin
      fail($sformatf("%s: corrupted payload delivered (serial %h)", direction_name[direction], serial));
      return;
    end
    while (expected[direction].size() > 0 && expected[direction][0].serial != serial
           && expected[direction][0].lossable) begin
      void'(expected[direction].pop_front());
      lost[direction]++;
    end
    if (expected[direction].size() > 0 && expected[direction][0].serial == serial) begin
      void'(expected[direction].pop_front());
      delivered[direction]++;
      return;
    end
    position = -1;
    foreach (expected[direction][i]) if (position < 0 && expected[direction][i].serial == serial) position = i;
    if (position < 0) begin
      fail($sformatf("%s: payload %h delivered twice or never sent", direction_name[direction], serial));
    end else begin
      fail($sformatf("%s: payload %h delivered ahead of %h (%0d skipped)", direction_name[direction], serial,
                     expected[direction][0].serial, position));
      for (int i = 0; i <= position; i++) void'(expected[direction].pop_front());
    end
  endfunction

  // the far die's latest sends are taken first, because a reset can land between its send and the next far_clk fall
  function automatic void take_far_sends();
    while (u_far.sent_serials.size() > 0) expected[TOWARD_NEAR].push_back('{u_far.sent_serials.pop_front(), 1'b0});
  endfunction

  function automatic void mark_lossable(input int direction);
    if (direction == TOWARD_NEAR) take_far_sends();
    foreach (expected[direction][i]) expected[direction][i].lossable = 1'b1;
  endfunction

  function automatic int drop_lossable(input int direction);
    int dropped;
    dropped = 0;
    while (expected[direction].size() > 0 && expected[direction][0].lossable) begin
      void'(expected[direction].pop_front());
      dropped++;
    end
    lost[direction] += dropped;
    return dropped;
  endfunction

  function automatic int pending(input int direction);
    int count;
    count = 0;
    foreach (expected[direction][i]) if (!expected[direction][i].lossable) count++;
    return count;
  endfunction

  // far die traffic into the scoreboard
  int far_restarts_seen = 0;
  bit far_restarting = 1'b0;
  int far_deliveries [$];
  realtime far_delivery_time [$];

  always @(negedge far_clk) begin
    // the near die has taken the far restart once the far die hears an IDLE or DATA flit from it
    if (far_restarting && !u_far.restart) mark_lossable(TOWARD_FAR);
    far_restarting = u_far.restart;
    take_far_sends();
    while (u_far.delivered.size() > 0) begin
      deliver(TOWARD_FAR, u_far.delivered.pop_front());
      far_delivery_time.push_back($realtime);
      if (far_delivery_time.size() > 256) void'(far_delivery_time.pop_front());
    end
    if (u_far.restart_inits != far_restarts_seen) begin
      far_restarts_seen = u_far.restart_inits;
      void'(drop_lossable(TOWARD_FAR));
      mark_lossable(TOWARD_NEAR);
    end
  end

  function automatic int far_deliveries_since(input realtime since);
    int count;
    count = 0;
    foreach (far_delivery_time[i]) if (far_delivery_time[i] >= since) count++;
    return count;
  endfunction

  // ports refuse transfers while the core domain is in reset, judged once the reset has seen an edge
  int core_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges < 2) begin
    end else if (!core_rst_n) begin
      if (fab_tx_ready !== 1'b0) fail("fab_tx_ready not 0 during core reset");
      if (fab_rx_valid !== 1'b0) fail("fab_rx_valid not 0 during core reset");
      if (reg_ack !== 1'b0) fail("reg_ack not 0 during core reset");
    end else if ($realtime > 20.0) begin
      if ($isunknown({fab_tx_ready, fab_rx_valid, reg_ack})) fail("unknown value on a fabric or register handshake");
    end
  end

  // fabric transmit source
  bit source_on = 1'b0;
  int source_percent = 100;
  logic [31:0] next_serial = 32'h0;
  logic [31:0] offered_serial = 32'h0;
  int accepted_near = 0;
  int tx_ready_low_cycles = 0;

  always @(posedge core_clk) begin
    bit taken;
    taken = fab_tx_valid && fab_tx_ready === 1'b1;
    if (taken) begin
      expected[TOWARD_FAR].push_back('{offered_serial, 1'b0});
      accepted_near++;
    end
    if (fab_tx_valid && fab_tx_ready !== 1'b1) tx_ready_low_cycles++;
    if (!fab_tx_valid || taken) begin
      if (source_on && random_range(1, 100) <= source_percent) begin
        fab_tx_valid <= 1'b1;
        fab_tx_data <= payload_of(next_serial);
        offered_serial <= next_serial;
        next_serial = next_serial + 1;
      end else begin
        fab_tx_valid <= 1'b0;
      end
    end
  end

  // fabric receive sink with ready stalls
  bit stalls_on = 1'b0;
  int stall_left = 0;
  int ready_run = 0;
  bit previous_valid = 1'b0;
  bit previous_taken = 1'b0;
  logic [2015:0] previous_data;
  bit rate_on = 1'b0;
  int rate_count = 0;
  bit latency_on = 1'b0;
  real latency_max_ps = 0.0;
  real latency_min_ps = 1.0e9;
  int latency_samples = 0;

  real slice_spread_ns = 0.0;

  function automatic real arrival_of(input logic [31:0] serial);
    int slot;
    realtime latest;
    realtime earliest;
    if (u_far.serial_sends[serial[11:0]] != 1) return -1.0;
    slot = u_far.serial_slot[serial[11:0]];
    if (slot < 0) return -1.0;
    latest = 0;
    earliest = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      if (u_channel.arrival[k][slot % 4096] <= 0.0) return -1.0;
      if (u_channel.arrival[k][slot % 4096] > latest) latest = u_channel.arrival[k][slot % 4096];
      if (u_channel.arrival[k][slot % 4096] < earliest) earliest = u_channel.arrival[k][slot % 4096];
    end
    if (latest - earliest > slice_spread_ns) slice_spread_ns = latest - earliest;
    return latest;
  endfunction

  always @(posedge core_clk) begin
    bit taken;
    real arrival;
    real latency;
    taken = fab_rx_valid === 1'b1 && fab_rx_ready;
    if (core_rst_n) begin
      if (previous_valid && !previous_taken && (fab_rx_valid !== 1'b1 || fab_rx_data !== previous_data))
        fail("fab_rx payload withdrawn or changed before it was taken");
      if (latency_on && fab_rx_valid === 1'b1 && !previous_valid && fab_rx_data[31]) begin
        arrival = arrival_of(fab_rx_data[31:0]);
        if (arrival > 0.0) begin
          latency = (last_core_edge - arrival) * 1000.0;
          if (latency > latency_max_ps) latency_max_ps = latency;
          if (latency < latency_min_ps) latency_min_ps = latency;
          latency_samples++;
        end
      end
      if (taken) begin
        deliver(TOWARD_NEAR, fab_rx_data);
        if (rate_on) rate_count++;
      end
    end
    previous_valid = core_rst_n && fab_rx_valid === 1'b1;
    previous_taken = taken;
    previous_data = fab_rx_data;
    last_core_edge = $realtime;

    if (stall_left > 0) begin
      fab_rx_ready <= 1'b0;
      stall_left--;
      ready_run = 0;
    end else if (stalls_on && ready_run >= 12 && random_range(1, 100) <= 5) begin
      fab_rx_ready <= 1'b0;
      stall_left = random_range(1, 4) - 1;
      ready_run = 0;
    end else begin
      fab_rx_ready <= 1'b1;
      ready_run++;
    end
  end

  // register port: address and data settle two core cycles ahead of the request
  int register_timeouts = 0;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #(2.0 * core_period + random_real(0.05, 0.5));
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      #0.1;
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %h not acknowledged", address));
      register_timeouts++;
    end
    read_data = reg_rdata;
    #(random_real(0.0, 0.8));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      #0.1;
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack for %h stays high after the request fell", address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    register_access(1'b1, address, value, unused);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    register_read(address, seen);
    if (seen !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, seen, value));
  endtask

  // link helpers
  task automatic link_state(output int state);
    logic [31:0] status;
    register_read(REG_STATUS, status);
    state = int'(status[2:0]);
  endtask

  task automatic wait_link(input real timeout_ns, output bit up);
    realtime limit;
    int state;
    limit = $realtime + timeout_ns;
    up = 1'b0;
    while (!up && $realtime < limit) begin
      #10;
      if (u_far.active && u_far.got_init) begin
        link_state(state);
        up = (state == STATE_ACTIVE);
      end
    end
  endtask

  task automatic require_link(input real timeout_ns, input string what);
    bit up;
    logic [31:0] status;
    wait_link(timeout_ns, up);
    if (!up) begin
      register_read(REG_STATUS, status);
      abort_run($sformatf("%s: link not active after %0.0f ns (STATUS %h, far die active %0d aligned %0d init %0d, markers seen %0d %0d %0d %0d, far locked %0d%0d%0d%0d)",
                          what, timeout_ns, status, u_far.active, u_far.aligned, u_far.got_init,
                          u_far.rx_markers[0], u_far.rx_markers[1], u_far.rx_markers[2], u_far.rx_markers[3],
                          u_far.far_locked[0], u_far.far_locked[1], u_far.far_locked[2], u_far.far_locked[3]));
    end
  endtask

  // a link that stays down fails the check and is brought back by a retraining
  task automatic recover_link(input real timeout_ns, input string what);
    bit up;
    int near_before;
    int far_before;
    wait_link(timeout_ns, up);
    if (up) begin
      near_before = delivered[TOWARD_NEAR];
      far_before = delivered[TOWARD_FAR];
      #300;
      up = (delivered[TOWARD_NEAR] > near_before + 50 && delivered[TOWARD_FAR] > far_before + 50);
    end
    if (!up) begin
      fail($sformatf("%s: link does not recover by itself", what));
      start_retrain($sformatf("%s, recovery", what));
      require_link(5000.0, $sformatf("%s, recovery", what));
    end
  endtask

  task automatic traffic(input bit on);
    source_on = on;
    u_far.source_on = on;
  endtask

  // every payload still owed must arrive once the sources stop
  task automatic drain(input string what);
    realtime limit;
    traffic(1'b0);
    limit = $realtime + 3000.0;
    while ((pending(TOWARD_FAR) > 0 || pending(TOWARD_NEAR) > 0 || fab_tx_valid) && $realtime < limit) #20;
    if (pending(TOWARD_FAR) > 0)
      fail($sformatf("%s: %0d payloads toward the far die never delivered", what, pending(TOWARD_FAR)));
    if (pending(TOWARD_NEAR) > 0)
      fail($sformatf("%s: %0d payloads from the far die never delivered", what, pending(TOWARD_NEAR)));
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    for (int a = 'h10; a <= 'h24; a += 4) register_read(12'(a), value);
    register_write(REG_EVENTS, 32'hFFFF_FFFF);
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] raw;
    register_read(address, raw);
    value = int'(raw);
  endtask

  // channel set-up
  function automatic void set_skew(input int low, input int high);
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < LINE_LANES; n++) u_channel.delay_ui[k][n] = random_range(low, high);
  endfunction

  function automatic void set_launch();
    for (int k = 0; k < 4; k++) u_channel.launch_ps[k] = random_range(50, 400);
  endfunction

  real rx_phase_now [4];
  real rx_paused [4];

  // Earlier slices are paused by whole extra cycles so that the far die's slices stay less than
  // a word apart. Fractional pauses alone add up over many retrainings until the skew passes the
  // three words that slice offsets cover, and the near die then never leaves training.
  task automatic shift_phases();
    real start [4];
    real latest;
    latest = 0.0;
    for (int k = 0; k < 4; k++) begin
      rx_stretch[k] = random_real(0.0, 0.99);
      start[k] = rx_phase[k] + rx_paused[k] + rx_stretch[k];
      if (start[k] > latest) latest = start[k];
    end
    for (int k = 0; k < 4; k++) begin
      while (start[k] + 1.0 <= latest) begin
        rx_stretch[k] += 1.0;
        start[k] += 1.0;
      end
      rx_paused[k] += rx_stretch[k];
      rx_phase_now[k] = start[k] - $floor(start[k]);
    end
    set_launch();
    #3;
  endtask

  function automatic void inject_far(input int slice, input int lane, input int ui, input int count);
    u_far.inject_slice = slice;
    u_far.inject_bit = 16 * lane + ui;
    u_far.inject_count = count;
  endfunction

  task automatic wait_injected(input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ((u_far.inject_count > 0 || u_far.inject_marker_count > 0 || u_far.inject_nak || u_far.inject_init
            || u_far.receive_inject_count > 0) && $realtime < limit) #2;
    if (u_far.inject_count > 0 || u_far.receive_inject_count > 0 || u_far.inject_marker_count > 0
        || u_far.inject_nak || u_far.inject_init)
      fail("an error injection found no flit to corrupt");
  endtask

  // power-up: every reset low for the minimum of nine slowest-clock cycles
  bit equal_phases = 1'b0;
  bit same_slices = 1'b0;

  task automatic power_up();
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    for (int k = 0; k < 4; k++) begin
      tx_phase[k] = same_slices ? 0.7 : random_real(0.0, 0.99);
      rx_phase[k] = (equal_phases || same_slices) ? 0.4 : random_real(0.0, 0.99);
      rx_phase_now[k] = rx_phase[k];
      rx_paused[k] = 0.0;
      tx_stretch[k] = 0.0;
      rx_stretch[k] = 0.0;
    end
    set_launch();
    clocks_started = 1'b1;
    #9.0;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    #5;
  endtask

  task automatic bring_up(input string what);
    logic [31:0] id;
    read_expect(REG_ID, 32'hD2D0_0100, "identifier");
    register_write(REG_CTRL, 32'h1);
    u_far.enabled = 1'b1;
    require_link(4000.0, what);
  endtask

  // runs
  real workload_ns = 3000.0;

  task automatic measure_rate(input real window_ns, output int per_kslot);
    realtime start;
    rate_count = 0;
    start = $realtime;
    rate_on = 1'b1;
    #(window_ns);
    rate_on = 1'b0;
    per_kslot = int'($floor(real'(rate_count) * 1000.0 / ($realtime - start)));
  endtask

  task automatic expect_counter(input logic [11:0] address, input int low, input int high, input string what);
    int value;
    read_counter(address, value);
    if (value < low || value > high)
      fail($sformatf("%s: counter %h reads %0d, expected %0d to %0d", what, address, value, low, high));
  endtask

  task automatic test_workload();
    int per_kslot;
    logic [31:0] events;
    void'($value$plusargs("workload_ns=%f", workload_ns));
    bring_up("workload");
    clear_counters();
    traffic(1'b1);
    stalls_on = 1'b1;
    #300;
    latency_max_ps = 0.0;
    latency_samples = 0;
    latency_on = 1'b1;
    measure_rate(workload_ns, per_kslot);
    latency_on = 1'b0;
    $display("FIGURE flits_per_kslot %0d", per_kslot);
    $display("FIGURE rx_latency_ps %0d", int'($ceil(latency_max_ps)));
    check(per_kslot >= 990, $sformatf("workload: %0d flits per 1,000 slots, below 990", per_kslot));
    check(latency_max_ps <= 11000.0, $sformatf("workload: receive latency %0.0f ps above 11,000", latency_max_ps));
    check(latency_samples >= 100, $sformatf("workload: only %0d latency samples", latency_samples));
    stalls_on = 1'b0;
    drain("workload");
    expect_counter(REG_CNT_PARITY, 0, 0, "workload parity errors");
    expect_counter(REG_CNT_NAK, 0, 0, "workload NAKs");
    expect_counter(REG_CNT_REPLAY, 0, 0, "workload replays");
    expect_counter(REG_CNT_RETRAIN, 0, 0, "workload retrainings");
    expect_counter(REG_CNT_DROP_FULL, 0, 0, "workload drops with the receive buffer full");
    register_read(REG_EVENTS, events);
    check(events[11:0] == 12'h0, $sformatf("workload: EVENTS reads %h", events));
    check(u_far.bad_flits == 0, $sformatf("workload: far die saw %0d bad flits", u_far.bad_flits));
    check(u_far.loss_of_alignment == 0, "workload: far die lost alignment");
  endtask

  task automatic wait_far_training(input string what);
    realtime limit;
    limit = $realtime + 600.0;
    while (u_far.active && $realtime < limit) #2;
    if (u_far.active) abort_run($sformatf("%s: far die never saw the retraining", what));
  endtask

  task automatic start_retrain(input string what);
    register_write(REG_CTRL, 32'h3);
    wait_far_training(what);
  endtask

  task automatic test_retrain();
    real worst [20];
    real spread;
    real low;
    real high;
    real spread_limit_ps = 709.0;
    int retrains;
    void'($value$plusargs("spread_limit_ps=%f", spread_limit_ps));
    bring_up("retrain");
    traffic(1'b1);
    #200;
    clear_counters();
    for (int i = 0; i < 20; i++) begin
      register_write(REG_CTRL, 32'h3);
      shift_phases();
      wait_far_training($sformatf("retraining %0d", i));
      $display("retraining %0d: rx_clk phases %0.3f %0.3f %0.3f %0.3f ns, launch %0d %0d %0d %0d ps", i,
               rx_phase_now[0], rx_phase_now[1], rx_phase_now[2], rx_phase_now[3], u_channel.launch_ps[0],
               u_channel.launch_ps[1], u_channel.launch_ps[2], u_channel.launch_ps[3]);
      require_link(4000.0, $sformatf("retraining %0d", i));
      #100;
      latency_max_ps = 0.0;
      latency_samples = 0;
      slice_spread_ns = 0.0;
      latency_on = 1'b1;
      #150;
      latency_on = 1'b0;
      worst[i] = latency_max_ps;
      check(latency_samples >= 20, $sformatf("retraining %0d: only %0d latency samples", i, latency_samples));
      check(slice_spread_ns < 3.0, $sformatf("retraining %0d: far die slices arrive %0.2f ns apart, beyond the slice offsets",
                                            i, slice_spread_ns));
      $display("retraining %0d: latency %0.0f ps, rx_clk phases %0.3f %0.3f %0.3f %0.3f ns, launch %0d %0d %0d %0d ps", i,
               worst[i], rx_phase_now[0], rx_phase_now[1], rx_phase_now[2], rx_phase_now[3], u_channel.launch_ps[0],
               u_channel.launch_ps[1], u_channel.launch_ps[2], u_channel.launch_ps[3]);
    end
    low = worst[0];
    high = worst[0];
    foreach (worst[i]) begin
      if (worst[i] < low) low = worst[i];
      if (worst[i] > high) high = worst[i];
    end
    spread = high - low;
    $display("FIGURE rx_latency_spread_ps %0d", int'($ceil(spread)));
    check(spread <= spread_limit_ps, $sformatf("retrain: latency spread %0.0f ps above %0.0f", spread, spread_limit_ps));
    read_counter(REG_CNT_RETRAIN, retrains);
    check(retrains == 20, $sformatf("retrain: CNT_RETRAIN reads %0d after 20 retrainings", retrains));

    // Sign-off runs neither offsets run, so one far slice a marker interval late is tried here
    // as well. The training must restart, and only the tags tell 13 words late from 3 early.
    offset_case(3, 13.0);
    drain("retrain");
  endtask

  task automatic test_errors();
    int sites [][3] = '{'{0, 0, 0}, '{0, 7, 15}, '{0, 32, 3}, '{0, 33, 9}, '{0, 34, 0}, '{0, 35, 15},
                        '{0, 36, 5}, '{1, 20, 7}, '{1, 35, 2}, '{2, 36, 14}, '{2, 8, 8}, '{3, 33, 1},
                        '{3, 31, 15}, '{3, 36, 0}};
    int replays;
    int bad;
    int per_kslot;
    string where;
    bring_up("errors");
    traffic(1'b1);
    #200;
    clear_counters();

    // single errors toward the near die
    foreach (sites[i]) begin
      where = $sformatf("error on slice %0d lane %0d UI %0d", sites[i][0], sites[i][1], sites[i][2]);
      replays = u_far.replays;
      inject_far(sites[i][0], sites[i][1], sites[i][2], 1);
      wait_injected(200.0);
      #150;
      expect_counter(REG_CNT_PARITY, 1, 1, where);
      expect_counter(REG_CNT_NAK, 1, 1, where);
      check(u_far.replays - replays == 1, $sformatf("%s: far die replayed %0d times", where, u_far.replays - replays));
    end

    // back-to-back errors
    inject_far(0, 12, 6, 2);
    wait_injected(200.0);
    #150;
    expect_counter(REG_CNT_PARITY, 2, 2, "two back-to-back errors");
    expect_counter(REG_CNT_NAK, 1, 1, "two back-to-back errors");
    inject_far(2, 34, 11, 6);
    wait_injected(200.0);
    #300;
    expect_counter(REG_CNT_PARITY, 6, 6, "six back-to-back errors");
    expect_counter(REG_CNT_NAK, 1, 1, "six back-to-back errors");
    measure_rate(1000.0, per_kslot);
    $display("FIGURE recovered_flits_per_kslot %0d", per_kslot);
    check(per_kslot >= 990, $sformatf("errors: %0d flits per 1,000 slots after recovery", per_kslot));

    // single errors toward the far die
    for (int i = 0; i < 4; i++) begin
      bad = u_far.bad_flits;
      u_far.receive_inject_slice = i;
      u_far.receive_inject_bit = (i == 0) ? 16 * 33 + 4 : 16 * (i * 11) + i;
      u_far.receive_inject_count = 1;
      wait_injected(200.0);
      #150;
      check(u_far.bad_flits - bad == 1, $sformatf("far side error %0d: far die saw %0d bad flits", i,
                                                  u_far.bad_flits - bad));
      expect_counter(REG_CNT_REPLAY, 1, 1, $sformatf("far side error %0d", i));
    end

    // lost NAK, recovered by the replay timer
    register_write(REG_REPLAY_TIMEOUT, 32'd80);
    clear_counters();
    u_far.inject_slice = 1;
    u_far.inject_bit = 16 * 5 + 5;
    u_far.inject_nak = 1'b1;
    bad = u_far.drop_full;
    u_far.sink_full = 1'b1;
    while (u_far.drop_full == bad) #1;
    u_far.sink_full = 1'b0;
    wait_injected(200.0);
    #400;
    expect_counter(REG_CNT_REPLAY, 1, 64, "lost NAK");
    register_write(REG_REPLAY_TIMEOUT, 32'h100);
    drain("errors");
  endtask

  // lanes trained at slips 0 and 15 and deskew 0 and 3, each drifting one UI both ways
  task automatic drift_lanes(input int slice, input int lane_a, input int lane_b, input string what);
    int steps [4][2] = '{'{1, -1}, '{-1, 1}, '{-1, 1}, '{1, -1}};
    int done;
    realtime limit;
    foreach (steps[i]) begin
      done = u_channel.drifts_done;
      u_channel.drift_request[slice][lane_a] = steps[i][0];
      u_channel.drift_request[slice][lane_b] = steps[i][1];
      limit = $realtime + 700.0;
      while (u_channel.drifts_done < done + 2 && $realtime < limit) #5;
      if (u_channel.drifts_done < done + 2) fail($sformatf("%s: drift step %0d not applied", what, i));
      #100;
    end
  endtask

  task automatic test_drift();
    logic [31:0] events;
    int retrains;

    // lane 0 at slip 15 and deskew 3, lane 1 at slip 0 and deskew 0
    set_skew(20, 40);
    for (int n = 0; n < LINE_LANES; n++) u_channel.delay_ui[0][n] = random_range(16, 45);
    u_channel.delay_ui[0][0] = 14;
    u_channel.delay_ui[0][1] = 47;
    for (int k = 0; k < 4; k++) rx_stretch[k] = 0.0;
    bring_up("drift");
    traffic(1'b1);
    #200;
    clear_counters();
    drift_lanes(0, 0, 1, "slip 15 deskew 3 and slip 0 deskew 0");
    expect_counter(REG_CNT_RETRAIN, 0, 0, "drift, first training");
    expect_counter(REG_CNT_PARITY, 0, 4, "drift, first training");
    register_read(REG_EVENTS, events);
    check(events[3:0] == 4'h0, $sformatf("drift: loss of alignment reported (EVENTS %h)", events));

    // lane 2 at slip 15 and deskew 0, lane 3 at slip 0 and deskew 1
    register_write(REG_CTRL, 32'h3);
    for (int n = 0; n < LINE_LANES; n++) u_channel.delay_ui[0][n] = random_range(16, 45);
    u_channel.delay_ui[0][2] = 46;
    u_channel.delay_ui[0][3] = 15;
    wait_far_training("drift, second training");
    require_link(4000.0, "drift, second training");
    #200;
    clear_counters();
    drift_lanes(0, 2, 3, "slip 15 deskew 0 and slip 0 deskew 1");
    expect_counter(REG_CNT_RETRAIN, 0, 0, "drift, second training");
    expect_counter(REG_CNT_PARITY, 0, 4, "drift, second training");
    register_read(REG_EVENTS, events);
    check(events[3:0] == 4'h0, $sformatf("drift: loss of alignment reported (EVENTS %h)", events));

    // two UI away from the trained slip is a loss of alignment
    u_channel.drift_request[1][9] = 1;
    while (u_channel.drift_request[1][9] != 0) #5;
    #300;
    u_channel.drift_request[1][9] = 1;
    while (u_channel.drift_request[1][9] != 0) #5;
    #50;
    require_link(4000.0, "drift beyond one UI");
    read_counter(REG_CNT_RETRAIN, retrains);
    check(retrains >= 1, "drift beyond one UI: no retraining");
    register_read(REG_EVENTS, events);
    check(events[1], $sformatf("drift beyond one UI: EVENTS %h lacks slice 1 loss of alignment", events));
    drain("drift");
  endtask

  // resets in mid-traffic
  string reset_name [7] = '{"core_rst_n", "tx_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "all"};

  task automatic apply_reset(input int which, input real length);
    bit core;
    core = (which == 0 || which == 6);

    // a register write waits at the port across a core reset, or starts as another reset ends
    reg_write = 1'b1;
    reg_addr = REG_CTRL;
    reg_wdata = 32'h1;
    #(2.0 * core_period + 0.1);
    if (core) begin
      mark_lossable(TOWARD_FAR);
      mark_lossable(TOWARD_NEAR);
    end
    case (which)
      0: core_rst_n = 1'b0;
      1: tx_rst_n = 1'b0;
      6: begin
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        rx_rst_n = 4'h0;
      end
      default: rx_rst_n[which-2] = 1'b0;
    endcase
    if (core) reg_req = 1'b1;
    #(length);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(posedge core_clk);
    #0.1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge core_clk);
  endtask

  task automatic check_core_reset_losses(input int far_lost_before, input int lost_near_before,
                                         input int recent, input string what);
    int far_dropped;
    int skipped;
    far_dropped = u_far.lost - far_lost_before;
    skipped = lost[TOWARD_NEAR] - lost_near_before;
    check(skipped <= far_dropped + 8,
          $sformatf("%s: %0d payloads lost toward the near die, far die dropped %0d", what, skipped, far_dropped));
    check(far_dropped <= skipped + recent + 8,
          $sformatf("%s: far die dropped %0d, only %0d lost", what, far_dropped, skipped));
  endtask

  task automatic reset_in_traffic(input int which, input real length, input string what);
    int far_lost;
    int lost_near;
    int recent;
    far_lost = u_far.lost;
    lost_near = lost[TOWARD_NEAR];
    recent = delivered[TOWARD_NEAR];
    apply_reset(which, length);
    require_link(5000.0, what);
    #200;
    if (which == 0 || which == 6) check_core_reset_losses(far_lost, lost_near, 64, what);
  endtask

  task automatic test_resets();
    bring_up("resets");
    traffic(1'b1);
    stalls_on = 1'b1;
    for (int which = 0; which < 6; which++) begin
      #(random_real(100.0, 400.0));
      reset_in_traffic(which, random_real(9.0, 15.0), $sformatf("%s in traffic", reset_name[which]));
    end
    stalls_on = 1'b0;
    drain("resets");
  endtask

  // minimum resets, swept over the cycles of a crossing
  int sweep_steps = 3;

  task automatic test_reset_sweep();
    int steps;
    real period;
    void'($value$plusargs("sweep=%d", sweep_steps));
    bring_up("reset sweep");
    traffic(1'b1);
    for (int which = 0; which < 7; which++) begin
      steps = (which >= 3 && which <= 5) ? 1 : sweep_steps;
      for (int step = 0; step < steps; step++) begin
        #(random_real(50.0, 150.0));
        if (which == 0 || which == 1 || which == 6) begin
          @(posedge core_clk iff (fab_tx_valid && fab_tx_ready === 1'b1));
          period = (which == 0) ? core_period : 1.0;
        end else begin
          @(posedge rx_clk[which-2]);
          period = 1.0;
        end
        #(step * period + random_real(0.0, period));
        reset_in_traffic(which, 9.0, $sformatf("minimum %s, step %0d", reset_name[which], step));
      end
    end
    drain("reset sweep");
  endtask

  // register port rules
  task automatic test_registers();
    logic [31:0] value;
    int state;
    int retrains;
    int issued;
    int caught;
    int total;
    int count;
    bit errors_done;
    realtime limit;

    read_expect(REG_ID, 32'hD2D0_0100, "identifier");
    read_expect(REG_CTRL, 32'h0, "CTRL after reset");
    register_read(REG_STATUS, value);
    check(value[2:0] == 3'd0, $sformatf("STATUS after reset reads %h, expected DISABLED", value));
    read_expect(REG_REPLAY_TIMEOUT, 32'h100, "REPLAY_TIMEOUT after reset");
    for (int a = 'h10; a <= 'h28; a += 4) read_expect(12'(a), 32'h0, "counter after reset");
    register_write(REG_REPLAY_TIMEOUT, 32'hABCD_1234);
    register_read(REG_REPLAY_TIMEOUT, value);
    check(value[15:0] == 16'h1234, $sformatf("REPLAY_TIMEOUT reads %h after writing 1234", value));
    register_write(REG_REPLAY_TIMEOUT, 32'h100);
    register_write(12'hFFC, 32'hFFFF_FFFF);
    register_write(12'h02C, 32'hFFFF_FFFF);
    read_expect(12'hFFC, 32'h0, "unused address");
    read_expect(12'h02C, 32'h0, "unused address");
    read_expect(12'h800, 32'h0, "unused address");
    read_expect(REG_ID, 32'hD2D0_0100, "identifier after writes elsewhere");

    // retrain while training, in each training state that can be caught
    u_far.enabled = 1'b1;
    register_write(REG_CTRL, 32'h1);
    read_expect(REG_CTRL, 32'h1, "CTRL enable");
    issued = 0;
    caught = 0;
    for (int target = 1; target <= 4; target++) begin
      limit = $realtime + 3000.0;
      state = 0;
      while (state != target && state != STATE_ACTIVE && $realtime < limit) link_state(state);
      register_write(REG_CTRL, 32'h3);
      issued++;
      if (state == target) begin
        caught++;
        link_state(state);
        check(state >= 1 && state <= 4, $sformatf("retrain in state %0d: state %0d afterwards", target, state));
        read_expect(REG_CTRL, 32'h1, "CTRL after a retrain write");
      end else begin
        $display("training state %0d not caught by a register read (state %0d)", target, state);
      end
    end
    check(caught >= 2, $sformatf("only %0d training states caught", caught));
    require_link(5000.0, "retrain while training");
    read_counter(REG_CNT_RETRAIN, retrains);
    check(retrains == issued, $sformatf("CNT_RETRAIN reads %0d after %0d retrains while training", retrains, issued));

    // counter read while counting: the reads add up to the events
    traffic(1'b1);
    #200;
    clear_counters();
    errors_done = 1'b0;
    total = 0;
    fork
      begin
        for (int i = 0; i < 50; i++) begin
          inject_far(i % 4, (i * 7) % 37, i % 16, 1);
          wait_injected(300.0);
          #(random_real(1.0, 12.0));
        end
        errors_done = 1'b1;
      end
      begin
        while (!errors_done) begin
          read_counter(REG_CNT_PARITY, count);
          total += count;
        end
      end
    join
    #150;
    read_counter(REG_CNT_PARITY, count);
    total += count;
    check(total == 50, $sformatf("CNT_PARITY reads add up to %0d for 50 errors", total));

    // EVENTS is sticky and clears only where 1 is written
    u_far.inject_slice = 2;
    u_far.inject_bit = 16 * 5 + 3;
    u_far.inject_marker_count = 1;
    wait_injected(600.0);
    require_link(5000.0, "loss of alignment by a marker error");
    register_read(REG_EVENTS, value);
    check(value[2], $sformatf("EVENTS %h lacks the loss of alignment of slice 2", value));
    register_write(REG_EVENTS, 32'h0);
    register_read(REG_EVENTS, value);
    check(value[2], "EVENTS bit cleared by writing 0");
    register_write(REG_EVENTS, 32'h4);
    register_read(REG_EVENTS, value);
    check(!value[2], "EVENTS bit not cleared by writing 1");

    // W1C against a new event: writes swept across the event
    for (int i = 0; i < 6; i++) begin
      u_far.inject_marker_count = 1;
      while (u_far.inject_marker_count > 0) #0.5;
      #(12.0 + 2.0 * i + random_real(0.0, 1.0));
      register_write(REG_EVENTS, 32'h4);
      require_link(5000.0, "W1C sweep");
      register_read(REG_EVENTS, value);
      $display("W1C write %0d: EVENTS %h", i, value);
    end
    register_write(REG_EVENTS, 32'hFFF);
    read_expect(REG_EVENTS, 32'h0, "EVENTS after clearing all");

    // clearing link enable stops the flits at once
    register_write(REG_CTRL, 32'h0);
    link_state(state);
    check(state == 0, $sformatf("state %0d after clearing link enable", state));
    #30;
    count = delivered[TOWARD_FAR] + delivered[TOWARD_NEAR];
    #300;
    check(delivered[TOWARD_FAR] + delivered[TOWARD_NEAR] == count, "flits delivered while the link was disabled");
    register_write(REG_CTRL, 32'h1);
    require_link(5000.0, "enable again");
    drain("registers");
  endtask

  // a slow core clock starves the TX FIFOs and overruns the elastic buffers
  task automatic slow_core_clock();
    logic [31:0] events;
    int retrains;
    real period;
    clear_counters();
    period = core_period;
    core_period = 1.3;
    #400;
    core_period = period;
    require_link(4000.0, "core clock back at its period");
    register_read(REG_EVENTS, events);
    check(events[11:8] == 4'hF, $sformatf("slow core clock: EVENTS %h, expected an underrun in every slice", events));
    check(events[7:4] == 4'hF, $sformatf("slow core clock: EVENTS %h, expected an overrun in every slice", events));
    read_counter(REG_CNT_RETRAIN, retrains);
    check(retrains >= 1, "slow core clock: no retraining");
  endtask

  task automatic test_stall();
    int drops;
    int low_before;
    bring_up("stall");
    traffic(1'b1);
    #200;
    clear_counters();

    // long fab_rx_ready stall: flits dropped, NAKed and replayed
    stall_left = 300;
    #(300.0 * core_period + 400.0);
    read_counter(REG_CNT_DROP_FULL, drops);
    check(drops > 0, "long stall: no flit dropped with the receive buffer full");
    expect_counter(REG_CNT_NAK, 1, 1000, "long stall");
    check(u_far.replays > 0, "long stall: far die never replayed");

    // far die buffer full: the near die replays and its window fills
    low_before = tx_ready_low_cycles;
    u_far.sink_full = 1'b1;
    #200;
    u_far.sink_full = 1'b0;
    #300;
    expect_counter(REG_CNT_REPLAY, 1, 1000, "far die buffer full");
    check(tx_ready_low_cycles > low_before, "far die buffer full: fab_tx_ready never fell");
    slow_core_clock();
    drain("stall");
  endtask

  task automatic check_lost_count(input int lost_far, input int recent, input string what);
    int dropped;
    int skipped;
    skipped = lost[TOWARD_FAR] - lost_far;
    read_counter(REG_CNT_LOST, dropped);
    $display("%s: CNT_LOST %0d, %0d payloads lost toward the far die", what, dropped, skipped);
    check(dropped >= skipped && dropped <= skipped + recent,
          $sformatf("%s: CNT_LOST reads %0d for %0d payloads lost and %0d in flight", what, dropped, skipped, recent));
  endtask

  task automatic far_reset(input real length, input string what);
    int lost_far;
    int recent;
    clear_counters();
    recent = far_deliveries_since($realtime - 100.0);
    lost_far = lost[TOWARD_FAR];
    mark_lossable(TOWARD_FAR);
    mark_lossable(TOWARD_NEAR);
    u_far.core_reset(length);
    require_link(5000.0, what);
    #300;
    check_lost_count(lost_far, recent, what);
  endtask

  // The far tag sequence starts again at the reset, and with the slices equal the tags still
  // agree, so only the late window can restart the training.
  task automatic far_reset_in_offset(input real length, input string what);
    int lost_far;
    int recent;
    int retrains;
    int state;
    int read_state;
    int near_before;
    int far_before;
    string states;
    realtime start;
    realtime limit;

    clear_counters();
    start = $realtime;
    lost_far = lost[TOWARD_FAR];
    start_retrain(what);

    // The far reset must fall between two measuring windows of the OFFSET state. They start
    // within one marker interval of entering it and take about four, so the reset follows the
    // first STATUS read of OFFSET by a fixed delay.
    limit = $realtime + 2000.0;
    read_state = -1;
    while (read_state != STATE_OFFSET && $realtime < limit) link_state(read_state);
    if (read_state != STATE_OFFSET) abort_run($sformatf("%s: STATUS never read OFFSET", what));
    #20;
    $display("[%0.3f ns] %s: far core reset of %0.0f ns, 20 ns after STATUS read OFFSET",
             $realtime, what, length);

    recent = far_deliveries_since(start - 100.0);
    mark_lossable(TOWARD_FAR);
    mark_lossable(TOWARD_NEAR);
    u_far.core_reset(length);

    // link states through STATUS until active
    states = "";
    state = -1;
    limit = $realtime + 5000.0;
    while (state != STATE_ACTIVE && $realtime < limit) begin
      link_state(read_state);
      if (read_state != state) states = {states, $sformatf(" %0d", read_state)};
      state = read_state;
    end
    require_link(5000.0, what);
    $display("%s: link states read after the reset:%s", what, states);

    // traffic both ways once active
    near_before = delivered[TOWARD_NEAR];
    far_before = delivered[TOWARD_FAR];
    #300;
    check(delivered[TOWARD_NEAR] > near_before + 50 && delivered[TOWARD_FAR] > far_before + 50,
          $sformatf("%s: %0d payloads toward the far die and %0d toward the near die in 300 ns once active", what,
                    delivered[TOWARD_FAR] - far_before, delivered[TOWARD_NEAR] - near_before));
    check_lost_count(lost_far, recent, what);

    // the retrain write counts one
    read_counter(REG_CNT_RETRAIN, retrains);
    $display("%s: CNT_RETRAIN %0d", what, retrains);
    check(retrains >= 2, $sformatf("%s: CNT_RETRAIN reads %0d, the training did not restart after the reset",
                                   what, retrains));
  endtask

  task automatic test_far_restart();
    bring_up("far restart");
    traffic(1'b1);
    #300;
    far_reset(700.0, "far core reset beyond the marker timeout");
    #300;
    far_reset(40.0, "short far core reset");
    #300;
    far_reset_in_offset(40.0, "far core reset between measuring windows");
    drain("far restart");
  endtask

  // cases from the protocol model
  task automatic test_protocol();
    int replays;
    int per_kslot;
    realtime limit;
    bring_up("protocol");
    traffic(1'b1);
    #300;

    // NAK with an acknowledgment outside the window is ignored
    #200;
    clear_counters();
    replays = u_far.replays;
    u_far.bogus_nak = 1'b1;
    #300;
    expect_counter(REG_CNT_REPLAY, 0, 0, "NAK outside the window");

    // a replay of flits already taken is discarded without a NAK
    clear_counters();
    u_far.start_replay(u_far.ack_base);
    #300;
    expect_counter(REG_CNT_NAK, 0, 0, "duplicates from a far replay");

    // acknowledgments held back: the timer replays, then the held acknowledgments overtake the replay
    register_write(REG_REPLAY_TIMEOUT, 32'd60);
    clear_counters();
    u_far.ack_hold = 1'b1;
    #250;
    u_far.ack_hold = 1'b0;
    #300;
    expect_counter(REG_CNT_REPLAY, 1, 1000, "acknowledgments held");
    register_write(REG_REPLAY_TIMEOUT, 32'h100);
    measure_rate(1000.0, per_kslot);
    $display("FIGURE rate_after_held_acks_per_kslot %0d", per_kslot);
    check(per_kslot >= 990, $sformatf("held acknowledgments: %0d flits per 1,000 slots afterwards", per_kslot));

    // the far die retrains on its own
    u_far.retrain();
    recover_link(3000.0, "far die retrains alone");

    // a lost INIT
    u_far.inject_slice = 0;
    u_far.inject_bit = 16 * 36 + 2;
    u_far.inject_init = 1'b1;
    start_retrain("lost INIT");
    limit = $realtime + 3000.0;
    while (u_far.inject_init && $realtime < limit) #5;
    recover_link(3000.0, "lost INIT");
    drain("protocol");
  endtask

  // every lane of every slice at a random slip and deskew, all drifting one UI at the same marker
  task automatic drift_all(input int step [4][LINE_LANES], input string what);
    int done;
    realtime limit;
    done = u_channel.drifts_done;
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < LINE_LANES; n++) u_channel.drift_request[k][n] = step[k][n];
    limit = $realtime + 700.0;
    while (u_channel.drifts_done < done + 4 * LINE_LANES && $realtime < limit) #5;
    if (u_channel.drifts_done < done + 4 * LINE_LANES) fail($sformatf("%s: drift not applied on every lane", what));
    #200;
  endtask

  task automatic test_lanes();
    int step [4][LINE_LANES];
    int back [4][LINE_LANES];
    int lane [4];
    logic [31:0] events;
    bring_up("lanes");
    traffic(1'b1);
    for (int round = 0; round < 2; round++) begin
      register_write(REG_CTRL, 32'h3);
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < LINE_LANES; n++) begin
          u_channel.delay_ui[k][n] = random_range(1, 45);
          step[k][n] = random_range(0, 1) ? 1 : -1;
          back[k][n] = -step[k][n];
        end
      end
      wait_far_training($sformatf("lanes, training %0d", round));
      require_link(4000.0, $sformatf("lanes, training %0d", round));
      #200;
      clear_counters();
      drift_all(step, $sformatf("lanes, training %0d, drift", round));
      drift_all(back, $sformatf("lanes, training %0d, drift back", round));
      expect_counter(REG_CNT_RETRAIN, 0, 0, $sformatf("lanes, training %0d", round));
      register_read(REG_EVENTS, events);
      check(events[3:0] == 4'h0, $sformatf("lanes, training %0d: loss of alignment reported (EVENTS %h)", round, events));
    end

    // one lane of each slice two UI from its trained slip
    for (int k = 0; k < 4; k++) begin
      lane[k] = random_range(0, LINE_LANES - 1);
      for (int n = 0; n < LINE_LANES; n++) step[k][n] = 0;
      step[k][lane[k]] = step[k][lane[k]] + ((u_channel.delay_ui[k][lane[k]] > 23) ? -1 : 1);
    end
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 4; k++) u_channel.drift_request[k][lane[k]] = step[k][lane[k]];
      while (u_channel.drift_request[0][lane[0]] != 0 || u_channel.drift_request[1][lane[1]] != 0
             || u_channel.drift_request[2][lane[2]] != 0 || u_channel.drift_request[3][lane[3]] != 0) #5;
      #150;
    end
    require_link(4000.0, "lanes two UI away");
    register_read(REG_EVENTS, events);
    check(events[3:0] == 4'hF, $sformatf("lanes two UI away: EVENTS %h, expected a loss of alignment in every slice", events));
    drain("lanes");
  endtask

  `include "tb/hackberry_d2d_offsets.svh"
  `include "tb/d2d_directed.svh"
  `include "tb/d2d_symmetry.svh"
  `include "tb/d2d_exchange.svh"
  `include "tb/d2d_tx_race.svh"

  // watchdog, in simulated time: about twice the longest passing run of each test
  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    watchdog_ns = (test_name == "retrain") ? 40000.0 : (test_name == "reset_sweep") ? 20000.0 :
                  (test_name.substr(0, 6) == "offsets") ? 30000.0 : (test_name == "directed") ? 30000.0 :
                  (test_name == "far_reset_late") ? 30000.0 : (test_name == "exchange_far_retrain") ? 40000.0 :
                  (test_name == "init_after_exchange" || test_name == "tx_reset_race") ? 20000.0 : 12000.0;
    #(watchdog_ns);
    abort_run($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9E37_79B9 ^ seed, 32'h7F4A_7C15 + seed};
    for (int i = 0; i < 8; i++) void'(random32());
    for (int d = 0; d < 2; d++) begin
      delivered[d] = 0;
      lost[d] = 0;
    end
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    set_skew(0, 10);
    equal_phases = (test_name == "drift");
    same_slices = (test_name == "symmetry" || test_name == "directed");
    power_up();
    case (test_name)
      "workload": test_workload();
      "retrain": test_retrain();
      "errors": test_errors();
      "drift": test_drift();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "stall": test_stall();
      "far_restart": test_far_restart();
      "protocol": test_protocol();
      "lanes": test_lanes();
      "offsets", "offsets_wrap": test_offsets();
      "far_reset_late": test_far_reset_late();
      "directed": begin
        // sign-off allows twelve runs, so the symmetry cases close this one
        test_directed();
        test_symmetry();
      end
      "symmetry": test_symmetry();
      "init_after_exchange": test_init_after_exchange();
      "exchange_far_retrain": test_exchange_far_retrain();
      "tx_reset_race": test_tx_reset_race();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    $display("delivered near to far %0d, far to near %0d, lost %0d and %0d", delivered[TOWARD_FAR],
             delivered[TOWARD_NEAR], lost[TOWARD_FAR], lost[TOWARD_NEAR]);
    finish_run();
  end

endmodule
