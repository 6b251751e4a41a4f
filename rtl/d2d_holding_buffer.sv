module d2d_holding_buffer #(
  parameter int WIDTH = 514
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             entry_ready,
  input  logic [WIDTH-1:0] entry,
  output logic             take,
  input  logic             read,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  logic             middle_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] middle;
  logic [WIDTH-1:0] tail;
  logic             pop;
  logic             load_head;
  logic             load_middle;
  logic             load_tail;
  logic             shift;

  // the copy decision ignores the late read, so the buffer takes only while not full
  assign take = entry_ready && !tail_valid;
  assign pop  = read && valid;

  // the head is a fixed register, so clearing the valid flags never disturbs it
  assign shift       = pop;
  assign load_head   = take && (!valid || (pop && !middle_valid));
  assign load_middle = take && (pop ? (middle_valid && !tail_valid) : (valid && !middle_valid));
  assign load_tail   = take && !pop && middle_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid        <= 1'b0;
      middle_valid <= 1'b0;
      tail_valid   <= 1'b0;
    end else begin
      valid        <= load_head || (pop ? middle_valid : valid);
      middle_valid <= load_middle || (pop ? tail_valid : middle_valid);
      tail_valid   <= load_tail || (!pop && tail_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= entry;
    end else if (shift && middle_valid) begin
      head <= middle;
    end
    if (load_middle) begin
      middle <= entry;
    end else if (shift && tail_valid) begin
      middle <= tail;
    end
    if (load_tail) begin
      tail <= entry;
    end
  end

  a_middle_behind_head: assert property (
    @(posedge clk) disable iff (!reset_n) !middle_valid || valid);

  a_tail_behind_middle: assert property (
    @(posedge clk) disable iff (!reset_n) !tail_valid || middle_valid);

  a_read_only_valid: assert property (
    @(posedge clk) disable iff (!reset_n) !read || valid);

endmodule
