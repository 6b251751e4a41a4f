// included inside hackberry_d2d_tb

localparam int STATE_EXCHANGE = 4;

// flit layer view, filled by the probe where the build has one (tb/hackberry_d2d_probe.sv)
bit probe_present = 1'b0;

typedef struct {
  realtime at;
  logic [7:0] next_seq;
  logic [7:0] expected;
  bit restart;
} exchange_end_t;

exchange_end_t exchange_ends [$];
int view_state = -1;
logic [3:0] view_far_locked = '0;
bit view_got_init = 1'b0;
int exchanges_ended = 0;
int exchanges_after_far_init = 0;

// LOCKED loads of an exchange counted from the cycle after every slice reports far locked
bit far_up = 1'b0;
bit far_dropped = 1'b0;
bit marker_since_drop = 1'b0;
int locked_after = 0;
int far_rises = 0;
realtime first_locked_at = 0;
int far_retrain_cases = 0;
int far_retrain_near = 0;

function automatic void flit_layer_cycle(input int state, input logic [3:0] far_locked, input bit locked_load,
                                         input bit marker_read, input bit got_init, input logic [7:0] next_seq,
                                         input logic [7:0] expected, input bit restart_flag);
  // the state sampled here changed at the last edge, so the far-locked bits of the cycle before
  // are the ones of the load that ended the exchange
  if (view_state == STATE_EXCHANGE && state == STATE_ACTIVE) begin
    exchanges_ended++;
    if (view_got_init) exchanges_after_far_init++;
    if (view_far_locked != 4'hF)
      fail($sformatf("port went active with slices far locked %b at its fourth LOCKED word", view_far_locked));
    exchange_ends.push_back('{$realtime, next_seq, expected, restart_flag});
  end

  if (state != STATE_EXCHANGE) begin
    far_up = 1'b0;
    far_dropped = 1'b0;
    locked_after = 0;
  end else if (far_locked == 4'hF) begin
    if (far_up && locked_load) begin
      locked_after++;
      if (locked_after == 1) first_locked_at = $realtime;
    end
    if (!far_up) begin
      far_up = 1'b1;
      far_dropped = 1'b0;
      locked_after = 0;
      far_rises++;
    end
  end else begin
    if (far_up) begin
      far_up = 1'b0;
      far_dropped = 1'b1;
      marker_since_drop = 1'b0;
    end
    if (marker_read) marker_since_drop = 1'b1;
    if (far_dropped && locked_load) begin
      locked_after++;
      if (locked_after == 4) begin
        far_retrain_near++;
        if (!marker_since_drop) far_retrain_cases++;
      end
    end
  end

  view_state = state;
  view_far_locked = far_locked;
  view_got_init = got_init;
endfunction

// every DATA flit written to the retry buffer is one fabric payload, whole
int retry_writes = 0;

function automatic void retry_entry_written(input logic [7:0] columns, input logic [47:0] addresses,
                                            input logic [2047:0] entry);
  logic [2015:0] payload;
  retry_writes++;
  payload = entry[2047:32];
  if (columns != 8'hFF || addresses != {8{addresses[5:0]}}) begin
    fail($sformatf("retry buffer written in macros %b at addresses %h", columns, addresses));
  end else if (entry[1:0] != FLIT_DATA || entry[31:24] != CHECK_BYTE || entry[13:8] != addresses[5:0]) begin
    fail($sformatf("retry entry %0d written with header %h", addresses[5:0], entry[31:0]));
  end else if (payload != payload_of(payload[31:0])) begin
    fail($sformatf("retry entry %0d (seq %0d) holds a torn payload: serial %h, quarters whole %b", addresses[5:0],
                   entry[15:8], payload[31:0], quarters_whole(entry)));
  end
endfunction

function automatic logic [3:0] quarters_whole(input logic [2047:0] entry);
  logic [2047:0] model;
  logic [3:0] whole;
  model = {payload_of(entry[63:32]), entry[31:0]};
  for (int k = 0; k < 4; k++) whole[k] = (model[512*k +: 512] == entry[512*k +: 512]);
  return whole;
endfunction

// The near die's words at slice 0, as the far die decodes them. A flit right after a LOCKED word
// ends the exchange and must be the INIT, and no INIT carries a NAK. With the slot check on,
// markers and tags follow the running slot count of the transmitter.
bit after_locked = 1'b0;
bit slot_check = 1'b0;
realtime sync_from = 0;
realtime tags_from = 1.0e9;
int tx_slot = -1;
bit tx_active = 1'b0;
bit tags_lost = 1'b0;
int slot_faults = 0;
int init_faults = 0;

function automatic string word_name(input logic [1:0] kind, input logic [31:0] header, input bit error);
  if (kind == KIND_MARKER) return "MARKER";
  if (kind == KIND_LOCKED) return "LOCKED";
  if (kind == KIND_TRAIN) return "TRAIN";
  if (error) return "a word with bad parity";
  return $sformatf("a flit of type %0d", header[1:0]);
endfunction

// tags are checked again once the port goes active and its slot count restarts
function automatic void slot_fault(input string message);
  slot_faults++;
  tags_lost = 1'b1;
  fail(message);
endfunction

function automatic void check_exchange_end(input realtime at, input bit flit, input logic [1:0] kind,
                                           input logic [31:0] header, input bit error);
  exchange_end_t record;
  bit found;
  found = 1'b0;
  while (exchange_ends.size() > 0 && exchange_ends[0].at < at - 30.0) void'(exchange_ends.pop_front());
  if (exchange_ends.size() > 0 && exchange_ends[0].at < at - 2.0) begin
    record = exchange_ends.pop_front();
    found = 1'b1;
  end
  if (flit && header[1:0] != FLIT_INIT) begin
    init_faults++;
    fail($sformatf("%s after the LOCKED word that ends the exchange, where the INIT goes",
                   word_name(kind, header, error)));
  end else if (flit && found) begin
    if (header[15:8] != record.next_seq || header[23:16] != record.expected || header[3] != record.restart) begin
      init_faults++;
      fail($sformatf("INIT after the fourth LOCKED word carries seq %0d ack %0d restart %0d, the port has next_seq %0d, expected %0d, restart flag %0d",
                     header[15:8], header[23:16], header[3], record.next_seq, record.expected, record.restart));
    end
  end else if (!flit && found) begin
    init_faults++;
    fail($sformatf("port went active at %0.3f ns, but its fourth LOCKED word is followed by %s, no INIT", record.at,
                   word_name(kind, header, error)));
  end
endfunction

function automatic void track_slots(input realtime at, input bit flit, input logic [1:0] kind, input bit tag_one);
  int slot;
  bit marker;
  marker = (kind == KIND_MARKER || kind == KIND_LOCKED);
  if (tx_slot < 0) begin
    if (marker && at >= sync_from) begin
      tx_slot = 15;
      tx_active = 1'b0;
    end
    return;
  end
  slot = (tx_slot + 1) % 256;
  if (!tx_active && after_locked && flit) begin
    tx_active = 1'b1;
    tags_lost = 1'b0;
    slot = 1;
  end else if (tx_active && !flit && !(marker && slot == 0)) begin
    tx_active = 1'b0;
  end
  tx_slot = slot;

  // after a misplaced marker the count follows the port again, so that one fault is reported once
  if (tx_active) begin
    if (marker != (slot == 0)) slot_fault($sformatf("%s at active slot %0d", word_name(kind, '0, 1'b1), slot));
  end else if (marker != (slot % 16 == 15)) begin
    slot_fault($sformatf("%s at training slot %0d, markers go at slot 15 of every 16", word_name(kind, '0, 1'b1), slot));
    if (marker) tx_slot = (slot % 16 < 8) ? (slot + 255 - slot % 16) % 256 : slot / 16 * 16 + 15;
  end else if (flit) begin
    slot_fault($sformatf("flit at training slot %0d", slot));
  end else if (slot % 16 == 0 && at >= tags_from && !tags_lost) begin
    if (!(kind == KIND_TRAIN || tag_one))
      slot_fault($sformatf("training slot %0d carries %s, not a tag word", slot, word_name(kind, '0, 1'b1)));
    else if (tag_one != TAG_SEQUENCE[slot / 16 % 16])
      slot_fault($sformatf("tag %0d at training slot %0d, interval %0d has tag %0d", tag_one, slot, slot / 16 % 16,
                           TAG_SEQUENCE[slot / 16 % 16]));
  end
endfunction

function automatic void restart_slot_count();
  tx_slot = -1;
  tx_active = 1'b0;
  tags_lost = 1'b0;
  after_locked = 1'b0;
endfunction

always @(negedge far_clk) begin
  bit flit;
  bit tag_one;
  while (u_far.near_words.size() > 0) begin
    word_note_t note;
    note = u_far.near_words.pop_front();
    flit = note.kind == KIND_DATA && !note.error && note.header[31:24] == CHECK_BYTE && note.header[1:0] != FLIT_TAG;
    tag_one = note.kind == KIND_DATA && !note.error && note.header[31:24] == CHECK_BYTE && note.header[1:0] == FLIT_TAG;
    if (flit && note.header[1:0] == FLIT_INIT && note.header[2]) begin
      init_faults++;
      fail($sformatf("INIT with the nak bit set, ack %0d", note.header[23:16]));
    end
    if (after_locked) check_exchange_end(note.at, flit, note.kind, note.header, note.error);
    if (slot_check) track_slots(note.at, flit, note.kind, tag_one);
    after_locked = (note.kind == KIND_LOCKED);
  end
end

task automatic require_probe();
  #1;
  if (!probe_present)
    abort_run($sformatf("%s reads the flit layer through the probe of tb/hackberry_d2d_probe.sv, which this build lacks",
                        test_name));
endtask

// both dies from reset, the far die's schedule starting a given time after the port's
task automatic reset_both(input real far_delay);
  core_rst_n = 1'b0;
  tx_rst_n = 1'b0;
  rx_rst_n = 4'h0;
  u_far.enabled = 1'b0;
  restart_slot_count();
  sync_from = $realtime + 20.0;
  fork
    u_far.core_reset(9.0 + far_delay);
    begin
      #9.0;
      core_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      rx_rst_n = 4'hF;
    end
  join
  #5;
endtask

task automatic wait_state(input int target, input real timeout_ns, output bit reached);
  realtime limit;
  int state;
  limit = $realtime + timeout_ns;
  state = -1;
  while (state != target && $realtime < limit) link_state(state);
  reached = (state == target);
endtask

task automatic traffic_both_ways(input string what);
  int near_before;
  int far_before;
  traffic(1'b1);
  near_before = delivered[TOWARD_NEAR];
  far_before = delivered[TOWARD_FAR];
  #300;
  check(delivered[TOWARD_NEAR] > near_before + 50 && delivered[TOWARD_FAR] > far_before + 50,
        $sformatf("%s: %0d payloads toward the far die and %0d toward the near die in 300 ns", what,
                  delivered[TOWARD_FAR] - far_before, delivered[TOWARD_NEAR] - near_before));
  drain(what);
endtask

// The port trains on a disabled far die, which sends markers but no LOCKED, and waits in EXCHANGE.
// Once enabled, the far die aligns at once, sees the port's LOCKED words, sends its own four and
// its INIT, which the port can take before its own fourth LOCKED word.
task automatic test_init_after_exchange();
  real far_delay;
  int steps = 8;
  int cases;
  int retrains;
  int far_losses;
  int far_trainings;
  int first_inits;
  bit reached;
  string order;
  string what;
  void'($value$plusargs("steps=%d", steps));
  require_probe();
  slot_check = 1'b1;
  u_far.disabled_markers = 1'b1;
  cases = 0;
  for (int step = 0; step < steps; step++) begin
    far_delay = 16.0 * step / steps + random_real(0.0, 0.5);
    what = $sformatf("far die started %0.2f ns after the port", far_delay);
    reset_both(far_delay);
    tags_from = $realtime + 40.0;
    register_write(REG_CTRL, 32'h1);
    wait_state(STATE_EXCHANGE, 2000.0, reached);
    if (!reached) abort_run($sformatf("%s: port never reached EXCHANGE against the disabled far die", what));
    #(random_real(5.0, 30.0));
    first_inits = exchanges_after_far_init;
    far_losses = u_far.loss_of_alignment;
    far_trainings = u_far.trainings;
    $display("[%0.3f ns] %s: far die enabled", $realtime, what);
    u_far.enabled = 1'b1;
    require_link(1500.0, what);
    read_counter(REG_CNT_RETRAIN, retrains);
    check(retrains == 0, $sformatf("%s: CNT_RETRAIN reads %0d, the first exchange did not bring the link up", what,
                                   retrains));
    check(u_far.loss_of_alignment == far_losses && u_far.trainings == far_trainings,
          $sformatf("%s: far die lost alignment %0d times and trained %0d times", what,
                    u_far.loss_of_alignment - far_losses, u_far.trainings - far_trainings));
    order = "after";
    if (exchanges_after_far_init > first_inits) begin
      cases++;
      order = "before";
    end
    $display("%s: far INIT taken %s the port's fourth LOCKED word", what, order);
    traffic_both_ways(what);
  end
  $display("FIGURE far_init_first %0d", cases);
  $display("%0d exchanges ended, %0d slot count faults and %0d INIT faults at the pins", exchanges_ended, slot_faults,
           init_faults);
  check(cases > 0, $sformatf("the far INIT reached the port before its fourth LOCKED word in none of %0d exchanges", steps));
  check(slot_faults == 0 && init_faults == 0,
        $sformatf("%0d slot count faults and %0d INIT faults at the pins", slot_faults, init_faults));
endtask

// The far die trains again while the port counts its LOCKED words, so that its first MARKER
// reaches the port about when the port loads its fourth LOCKED word. The lead is the time from
// the far die's restart to that load, swept in core cycles.
task automatic test_exchange_far_retrain();
  real lead_low = 4.0;
  real lead;
  int steps = 28;
  int rises;
  realtime target;
  string what;
  void'($value$plusargs("lead_low=%f", lead_low));
  void'($value$plusargs("steps=%d", steps));
  require_probe();
  slot_check = 1'b1;
  tags_from = $realtime + 60.0;
  bring_up("exchange far retrain");
  traffic(1'b1);
  #200;
  for (int step = 0; step < steps; step++) begin
    lead = lead_low + step * core_period;
    what = $sformatf("far restart %0.2f ns ahead of the fourth LOCKED", lead);
    rises = far_rises;
    register_write(REG_CTRL, 32'h3);
    wait (far_rises > rises && locked_after >= 1);
    target = first_locked_at + 48.0 - lead;
    if (target > $realtime) #(target - $realtime);
    $display("[%0.3f ns] %s: far die trains again, %0d LOCKED loaded since far locked", $realtime, what, locked_after);
    u_far.retrain();
    require_link(4000.0, what);
    #100;
  end
  $display("FIGURE far_retrain_cases %0d", far_retrain_cases);
  $display("%0d exchanges ended, %0d slot count faults and %0d INIT faults at the pins", exchanges_ended, slot_faults,
           init_faults);
  $display("far restarts with the fourth LOCKED loaded after the far-locked bits fell: %0d, before the far MARKER was read: %0d",
           far_retrain_near, far_retrain_cases);
  check(far_retrain_cases > 0, $sformatf("no fourth LOCKED word loaded between the fall of the far-locked bits and the far MARKER in %0d restarts",
                                         steps));
  check(slot_faults == 0 && init_faults == 0,
        $sformatf("%0d slot count faults and %0d INIT faults at the pins", slot_faults, init_faults));
  drain("exchange far retrain");
endtask
