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

  logic             tail_valid;
  logic [WIDTH-1:0] tail;
  logic             pop;
  logic             load_head;
  logic             shift_head;
  logic             load_tail;

  // the head is a fixed register, so clearing the valid flags never disturbs it
  assign pop        = read && valid;
  assign take       = entry_ready && (!(valid && tail_valid) || pop);
  assign load_head  = take && (!valid || (pop && !tail_valid));
  assign shift_head = pop && tail_valid;
  assign load_tail  = take && valid && (tail_valid == pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid      <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      valid      <= load_head || shift_head || (valid && !pop);
      tail_valid <= load_tail || (tail_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= entry;
    end else if (shift_head) begin
      head <= tail;
    end
    if (load_tail) begin
      tail <= entry;
    end
  end

  a_tail_behind_head: assert property (
    @(posedge clk) disable iff (!reset_n) !tail_valid || valid);

  a_read_only_valid: assert property (
    @(posedge clk) disable iff (!reset_n) !read || valid);

endmodule
