module d2d_holding_buffer #(
  parameter int WIDTH = 514
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             side_active,
  input  logic             entry_ready,
  input  logic [WIDTH-1:0] entry,
  output logic             take,
  input  logic             read,
  output logic             valid,
  output logic             more,
  output logic [WIDTH-1:0] head
);

  logic             middle_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] middle;
  logic [WIDTH-1:0] tail;

  // the copy decision ignores the late read, so the buffer takes only while not full
  assign take = entry_ready && !tail_valid && side_active;

  // next state with and without a read, from registered state alone
  // With the buffer empty both sets agree, so the read selects them directly
  // and reaches each register through a single 2:1 mux.
  logic             valid_hold;
  logic             middle_valid_hold;
  logic             tail_valid_hold;
  logic             valid_pop;
  logic             middle_valid_pop;
  logic             tail_valid_pop;
  logic [WIDTH-1:0] head_hold;
  logic [WIDTH-1:0] middle_hold;
  logic [WIDTH-1:0] tail_hold;
  logic [WIDTH-1:0] head_pop;
  logic [WIDTH-1:0] middle_pop;

  always_comb begin
    valid_hold        = valid || take;
    middle_valid_hold = middle_valid || (take && valid);
    tail_valid_hold   = tail_valid || (take && middle_valid);
    valid_pop         = middle_valid || take;
    middle_valid_pop  = tail_valid || (take && middle_valid);
    tail_valid_pop    = 1'b0;

    head_hold   = (take && !valid) ? entry : head;
    middle_hold = (take && valid && !middle_valid) ? entry : middle;
    tail_hold   = (take && middle_valid) ? entry : tail;
    head_pop    = middle_valid ? middle : (take ? entry : head);
    middle_pop  = tail_valid ? tail : ((take && middle_valid) ? entry : middle);
  end

  // An RX reset clears the flags at the edge after the active flag falls,
  // so the flit layer sees them change only at an edge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid        <= 1'b0;
      middle_valid <= 1'b0;
      tail_valid   <= 1'b0;
    end else if (!side_active) begin
      valid        <= 1'b0;
      middle_valid <= 1'b0;
      tail_valid   <= 1'b0;
    end else begin
      valid        <= read ? valid_pop : valid_hold;
      middle_valid <= read ? middle_valid_pop : middle_valid_hold;
      tail_valid   <= read ? tail_valid_pop : tail_valid_hold;
    end
  end

  assign more = middle_valid;

  // the head is a fixed register, so clearing the valid flags never disturbs it
  always_ff @(posedge clk) begin
    head   <= read ? head_pop : head_hold;
    middle <= read ? middle_pop : middle_hold;
    tail   <= tail_hold;
  end

`ifndef SYNTHESIS
  // checks wait for the first reset, because the state is random until then
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  a_middle_behind_head: assert property (
    @(posedge clk) disable iff (!reset_n || !side_active || !reset_seen) !middle_valid || valid);

  a_tail_behind_middle: assert property (
    @(posedge clk) disable iff (!reset_n || !side_active || !reset_seen) !tail_valid || middle_valid);

  a_read_only_valid: assert property (
    @(posedge clk) disable iff (!reset_n || !side_active || !reset_seen) !read || valid);
`endif

endmodule
