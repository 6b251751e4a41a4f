module d2d_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_value,
  input  logic             target_clk,
  input  logic             target_reset_n,
  output logic [WIDTH-1:0] target_value
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             send;

  // source: hold a changed value and flip the request while none is open
  assign send = request == acknowledge_sync && source_value != held;

  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      held <= '0;
    end else if (send) begin
      held <= source_value;
    end
  end

  d2d_sync #(.WIDTH(1)) u_request_sync (
    .clk     (target_clk),
    .clear_n (target_reset_n),
    .d       (request),
    .q       (request_sync)
  );

  // target: take the held value and answer with the acknowledge toggle
  always_ff @(posedge target_clk or negedge target_reset_n) begin
    if (!target_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge target_clk) begin
    if (!target_reset_n) begin
      target_value <= '0;
    end else if (request_sync != acknowledge) begin
      target_value <= held;
    end
  end

  d2d_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk     (source_clk),
    .clear_n (source_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

endmodule
