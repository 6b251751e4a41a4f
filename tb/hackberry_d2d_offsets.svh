  // far slice offsets against the limit of three words

  localparam real OFFSET_LIMIT_WORDS = 3.0;

  task automatic pause_rx(input real pause [4]);
    for (int k = 0; k < 4; k++) begin
      rx_stretch[k] = pause[k];
      rx_paused[k] += pause[k];
    end
    while (rx_stretch[0] > 0.0 || rx_stretch[1] > 0.0 || rx_stretch[2] > 0.0 || rx_stretch[3] > 0.0) #0.5;
  endtask

  // time at which each slice's copy of eight slots finishes at the lane pins, relative to slice 0
  task automatic pin_arrival(output real relative [4]);
    int first;
    realtime since;
    realtime limit;
    real spread;
    bit complete;
    since = $realtime;
    first = u_far.slot_id + 4;
    limit = $realtime + 200.0;
    complete = 1'b0;
    while ($realtime < limit && !complete) begin
      #1;
      complete = 1'b1;
      for (int k = 0; k < 4; k++) if (!(u_channel.arrival[k][(first + 7) % 4096] > since)) complete = 1'b0;
    end
    for (int k = 0; k < 4; k++) relative[k] = 0.0;
    if (!complete) begin
      fail("offsets: eight slots never reached the pins of every slice");
      return;
    end
    for (int k = 1; k < 4; k++) begin
      relative[k] = u_channel.arrival[k][first % 4096] - u_channel.arrival[0][first % 4096];
      for (int s = first + 1; s < first + 8; s++) begin
        spread = u_channel.arrival[k][s % 4096] - u_channel.arrival[0][s % 4096] - relative[k];
        check(spread < 0.001 && spread > -0.001,
              $sformatf("offsets: slice %0d moves by %0.3f ns against slice 0 at slot %0d", k, spread, s));
      end
    end
  endtask

  // A pause moves a slice only from where it stood, and the far die's slices stand up to about a
  // word apart, so the pauses are set from the lag measured at the pins.
  task automatic place_slices(input int late, input real late_words, output real lag);
    real relative [4];
    real target [4];
    real pause [4];
    real most;
    real earliest;
    for (int k = 0; k < 4; k++) u_channel.launch_ps[k] = 200;
    pin_arrival(relative);
    most = 0.0;
    for (int k = 0; k < 4; k++) begin
      target[k] = (k == late) ? late_words : 0.0;
      if (relative[k] - target[k] > most) most = relative[k] - target[k];
    end
    for (int k = 0; k < 4; k++) begin
      pause[k] = most + target[k] - relative[k];
      if (pause[k] < 0.0005) pause[k] = 0.0;
    end
    pause_rx(pause);
    #40;
    pin_arrival(relative);
    earliest = 1.0e9;
    for (int k = 0; k < 4; k++) if (k != late && relative[k] < earliest) earliest = relative[k];
    lag = relative[late] - earliest;
  endtask

  // A lag within half a word of one word past the limit gets no verdict, because the four marker
  // intervals that the offset is summed over can each be a core cycle off.
  task automatic offset_case(input int late, input real late_words);
    real lag;
    string what;
    int retrains;
    int highest;
    int state;
    bit far_active;
    realtime limit;
    what = $sformatf("offsets, slice %0d late by %0.2f words", late, late_words);

    place_slices(late, late_words, lag);
    $display("%s: lag at the pins %0.3f ns", what, lag);
    check(lag > late_words - 0.01 && lag < late_words + 0.01,
          $sformatf("%s: lag at the pins is %0.3f ns", what, lag));
    start_retrain(what);
    clear_counters();

    if (lag <= OFFSET_LIMIT_WORDS + 0.5) begin
      require_link(4000.0, what);
      read_counter(REG_CNT_RETRAIN, retrains);
      #500;
      expect_counter(REG_CNT_RETRAIN, 0, 0, $sformatf("%s, once active", what));
      link_state(state);
      check(state == STATE_ACTIVE, $sformatf("%s: link left the active state (state %0d)", what, state));
      $display("%s: link active after %0d retrainings", what, retrains);
    end else if (lag >= OFFSET_LIMIT_WORDS + 1.5) begin
      highest = 0;
      far_active = 1'b0;
      limit = $realtime + 4000.0;
      while ($realtime < limit) begin
        link_state(state);
        if (state > highest) highest = state;
        if (u_far.active) far_active = 1'b1;
      end
      read_counter(REG_CNT_RETRAIN, retrains);
      $display("%s: %0d retrainings in 4000 ns, highest link state %0d", what, retrains, highest);
      check(highest <= 2, $sformatf("%s: link reached state %0d past OFFSET", what, highest));
      check(!far_active, $sformatf("%s: far die went active", what));
      check(retrains >= 3, $sformatf("%s: only %0d retrainings in 4000 ns", what, retrains));
    end else begin
      fail($sformatf("%s: lag %0.3f ns is too near the limit for a verdict", what, lag));
    end

    place_slices(late, 0.0, lag);
    start_retrain($sformatf("%s, slices equal again", what));
    require_link(4000.0, $sformatf("%s, slices equal again", what));
  endtask

  task automatic test_offsets();
    real sweep [$] = {2.5, 3.2, 3.5, 4.7, 5.0};
    real late_words;
    int late;
    late = 3;
    void'($value$plusargs("late_slice=%d", late));
    if (test_name == "offsets_wrap") sweep = {13.0, 16.0};
    if ($value$plusargs("late_words=%f", late_words)) sweep = {late_words};

    bring_up("offsets");
    traffic(1'b1);
    foreach (sweep[i]) offset_case(late, sweep[i]);
    drain("offsets");
  endtask

  // far core resets inside the measuring windows of a late slice

  typedef struct {
    realtime at;
    int slice;
    int interval;
  } follow_t;

  localparam real RECEIVE_LATENCY_BOUND = 12.0;

  // the first marker-follow slot that reaches the pins of every slice but the late one after a time
  function automatic int early_follow(input int late, input realtime after, output realtime at);
    realtime latest;
    bit shown;
    at = 0;
    for (int s = u_far.slot_id - 48; s < u_far.slot_id; s++) begin
      if (s < 0 || u_far.follow_interval[s % 4096] < 0) continue;
      shown = 1'b1;
      latest = 0;
      for (int k = 0; k < 4; k++) begin
        if (k == late) continue;
        if (!(u_channel.arrival[k][s % 4096] > after)) shown = 1'b0;
        else if (u_channel.arrival[k][s % 4096] > latest) latest = u_channel.arrival[k][s % 4096];
      end
      if (shown) begin
        at = latest;
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int early_follows_between(input int late, input realtime from, input realtime to);
    int count;
    realtime latest;
    count = 0;
    for (int s = u_far.slot_id - 400; s < u_far.slot_id; s++) begin
      if (s < 0 || u_far.follow_interval[s % 4096] < 0) continue;
      latest = 0;
      for (int k = 0; k < 4; k++)
        if (k != late && u_channel.arrival[k][s % 4096] > latest) latest = u_channel.arrival[k][s % 4096];
      if (latest >= from && latest < to) count++;
    end
    return count;
  endfunction

  // The windows are replayed on the marker-follow words at the pins. The near die sees the same
  // pattern one receive latency later, give or take a core cycle per slice.
  task automatic print_windows(input realtime from, input realtime to, input realtime reset_at, input string what);
    follow_t events [$];
    follow_t item;
    int position;
    int intervals [4];
    logic [3:0] seen;
    realtime opened;
    realtime last_opened;
    real spacing;
    bit agree;
    string when;

    for (int s = u_far.slot_id - 1000; s < u_far.slot_id; s++) begin
      if (s < 0 || u_far.follow_interval[s % 4096] < 0) continue;
      for (int k = 0; k < 4; k++) begin
        item.at = u_channel.arrival[k][s % 4096];
        item.slice = k;
        item.interval = u_far.follow_interval[s % 4096];
        if (item.at >= from && item.at <= to) begin
          position = events.size();
          while (position > 0 && events[position - 1].at > item.at) position--;
          events.insert(position, item);
        end
      end
    end

    opened = -1.0;
    last_opened = -1.0;
    seen = '0;
    foreach (events[i]) begin
      if (opened >= 0.0 && events[i].at - opened > 12.0 * core_period) begin
        $display("%s: window at %0.3f ns timed out with slices %b", what, opened, seen);
        opened = -1.0;
      end
      if (opened < 0.0) begin
        opened = events[i].at;
        spacing = (last_opened < 0.0) ? 0.0 : (opened - last_opened) / core_period;
        last_opened = opened;
        seen = '0;
        when = (opened < reset_at) ? "before the reset" : "after the reset";
        $display("%s: window opens at %0.3f ns, %0.1f cycles after the last, %s", what, opened, spacing, when);
      end
      if (!seen[events[i].slice]) begin
        seen[events[i].slice] = 1'b1;
        intervals[events[i].slice] = events[i].interval;
        if (&seen) begin
          agree = 1'b1;
          for (int k = 1; k < 4; k++)
            if (TAG_SEQUENCE[4'(intervals[k])] != TAG_SEQUENCE[4'(intervals[0])]) agree = 1'b0;
          when = agree ? "agree" : "differ";
          $display("%s: window at %0.3f ns complete at %0.3f ns, intervals %0d %0d %0d %0d, tags %s", what, opened,
                   events[i].at, intervals[0], intervals[1], intervals[2], intervals[3], when);
          opened = -1.0;
        end
      end
    end
  endtask

  // The reset follows the first marker-follow word of the early slices that reaches the pins after
  // STATUS reads OFFSET. That word opens or joins a window measured after the state was entered,
  // and the window that the reset takes away is at most the fourth. With tag_15 set, only a word of
  // interval 15 is taken, so that the three windows before the reset (intervals 13 to 15 against 12
  // to 14) and the two after it (2 and 3 against 1 and 2) all carry equal tags, and only the window
  // spacing check can restart the training.
  task automatic reset_in_windows(input int late, input bit tag_15, input real length, input real delay,
                                  input string what);
    int read_state;
    int state;
    int highest;
    int slot;
    int interval;
    int retrains;
    int earlier;
    bit found;
    bit restarted;
    bit far_active;
    realtime asked;
    realtime previous_asked;
    realtime read_at;
    realtime at;
    realtime reset_at;
    realtime restart_at;
    realtime limit;
    string states;

    found = 1'b0;
    slot = -1;
    limit = $realtime + 4000.0;
    while (!found && $realtime < limit) begin
      read_state = STATE_OFFSET;
      while (read_state == STATE_OFFSET && $realtime < limit) link_state(read_state);
      read_counter(REG_CNT_RETRAIN, retrains);
      read_state = -1;
      asked = $realtime;
      while (read_state != STATE_OFFSET && $realtime < limit) begin
        previous_asked = asked;
        asked = $realtime;
        link_state(read_state);
      end
      if (read_state != STATE_OFFSET) break;
      read_at = $realtime;
      slot = -1;
      while (slot < 0 && $realtime < read_at + 40.0) begin
        #0.05;
        slot = early_follow(late, read_at, at);
      end
      if (slot < 0) begin
        fail($sformatf("%s: no marker-follow word at the pins within 40 ns of reading OFFSET", what));
        return;
      end
      interval = u_far.follow_interval[slot % 4096];
      found = !tag_15 || interval == 15;
    end
    if (!found) begin
      fail($sformatf("%s: no OFFSET state %sin 4000 ns", what, tag_15 ? "with windows at interval 15 " : ""));
      return;
    end

    // at most two earlier windows can have opened since the state was entered
    earlier = early_follows_between(late, previous_asked - RECEIVE_LATENCY_BOUND, at);
    check(earlier <= 2, $sformatf("%s: %0d marker-follow words at the pins since OFFSET may have been entered",
                                  what, earlier));

    #(delay);
    mark_lossable(TOWARD_FAR);
    mark_lossable(TOWARD_NEAR);
    reset_at = $realtime;
    fork
      u_far.core_reset(length);
    join_none
    $display("[%0.3f ns] %s: far core reset of %0.0f ns, %0.3f ns after the early slices' marker-follow word of interval %0d reached the pins",
             reset_at, what, length, reset_at - at, interval);
    $display("%s: STATUS read before OFFSET started at %0.3f ns, OFFSET read at %0.3f ns, window of that word at most number %0d",
             what, previous_asked, read_at, earlier + 1);

    // the training must restart and never pass OFFSET while the slice is late
    states = "";
    state = STATE_OFFSET;
    highest = STATE_OFFSET;
    restarted = 1'b0;
    far_active = 1'b0;
    restart_at = 0;
    limit = $realtime + 400.0;
    while ($realtime < limit) begin
      link_state(read_state);
      if (read_state != state) states = {states, $sformatf(" %0d", read_state)};
      if (read_state > highest) highest = read_state;
      if (!restarted && state == STATE_OFFSET && read_state == 1) begin
        restarted = 1'b1;
        restart_at = $realtime;
      end
      state = read_state;
      if (u_far.active) far_active = 1'b1;
    end
    read_counter(REG_CNT_RETRAIN, retrains);
    $display("%s: link states read after the reset: 2%s; TRAIN read at %0.3f ns; CNT_RETRAIN %0d", what, states,
             restart_at, retrains);
    print_windows(previous_asked - 40.0, restarted ? restart_at : $realtime, reset_at, what);
    check(restarted, $sformatf("%s: training did not restart within 400 ns of the reset", what));
    check(retrains >= 1, $sformatf("%s: CNT_RETRAIN reads %0d after the reset", what, retrains));
    check(highest <= STATE_OFFSET, $sformatf("%s: link reached state %0d past OFFSET", what, highest));
    check(!far_active, $sformatf("%s: far die went active", what));
  endtask

  real far_reset_ns = 40.0;
  real short_reset_ns = 9.0;
  real short_delay_ns = 3.0;

  task automatic far_reset_late_case(input int late, input real late_words);
    real lag;
    string what;
    int lost_far;
    int recent;
    int near_before;
    int far_before;
    int state;
    realtime start;
    what = $sformatf("far reset, slice %0d late by %0.0f words", late, late_words);

    start = $realtime;
    place_slices(late, late_words, lag);
    $display("%s: lag at the pins %0.3f ns", what, lag);
    check(lag > late_words - 0.01 && lag < late_words + 0.01,
          $sformatf("%s: lag at the pins is %0.3f ns", what, lag));
    start_retrain(what);
    clear_counters();
    lost_far = lost[TOWARD_FAR];
    recent = far_deliveries_since(start - 100.0);

    reset_in_windows(late, 1'b0, far_reset_ns, 0.0, $sformatf("%s, first OFFSET", what));
    reset_in_windows(late, 1'b1, far_reset_ns, 0.0, $sformatf("%s, windows at interval 15", what));

    // A minimum reset 3 ns after the word makes the early slices' first window after it open
    // about one interval after the late slice's last window before it.
    reset_in_windows(late, 1'b1, short_reset_ns, short_delay_ns,
                     $sformatf("%s, minimum reset at interval 15", what));

    // slices equal again: the link comes up once and stays up
    place_slices(late, 0.0, lag);
    start_retrain($sformatf("%s, slices equal again", what));
    require_link(5000.0, $sformatf("%s, slices equal again", what));
    near_before = delivered[TOWARD_NEAR];
    far_before = delivered[TOWARD_FAR];
    #300;
    check(delivered[TOWARD_NEAR] > near_before + 50 && delivered[TOWARD_FAR] > far_before + 50,
          $sformatf("%s: %0d payloads toward the far die and %0d toward the near die in 300 ns once active", what,
                    delivered[TOWARD_FAR] - far_before, delivered[TOWARD_NEAR] - near_before));
    check_lost_count(lost_far, recent, what);
    clear_counters();
    #500;
    expect_counter(REG_CNT_RETRAIN, 0, 0, $sformatf("%s, once active", what));
    expect_counter(REG_CNT_PARITY, 0, 0, $sformatf("%s, once active", what));
    link_state(state);
    check(state == STATE_ACTIVE, $sformatf("%s: link left the active state (state %0d)", what, state));
  endtask

  task automatic test_far_reset_late();
    real sweep [$] = {13.0, 18.0};
    real late_words;
    int late;
    late = 3;
    void'($value$plusargs("late_slice=%d", late));
    if ($value$plusargs("late_words=%f", late_words)) sweep = {late_words};
    void'($value$plusargs("far_reset_ns=%f", far_reset_ns));
    void'($value$plusargs("short_reset_ns=%f", short_reset_ns));
    void'($value$plusargs("short_delay_ns=%f", short_delay_ns));
    bring_up("far reset late");
    traffic(1'b1);
    #300;
    foreach (sweep[i]) far_reset_late_case(late, sweep[i]);
    drain("far reset late");
    $display("far reset late: %0.0f ns simulated", $realtime);
  endtask
