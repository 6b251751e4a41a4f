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
