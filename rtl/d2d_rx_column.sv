module d2d_rx_column #(
  parameter int LOW = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             read_next,
  output logic             rxf_read,
  input  logic [511-LOW:0] rxf_data,

  input  logic [3:0]       entry_write,
  input  logic [3:0]       entry_select,
  input  logic [1:0]       output_load,
  input  logic             output_from_buffer,

  input  logic             fab_rx_valid,
  input  logic             fab_rx_ready,
  output logic [511-LOW:0] fab_rx_data
);

  localparam int WIDTH = 512 - LOW;

  logic [WIDTH-1:0] word;
  logic [WIDTH-1:0] selected [4];
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] next_output;
  logic [WIDTH-1:0] output_word [2];
  logic             output_select;

  // this column's copy of the read, next to the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxf_read <= 1'b0;
    end else begin
      rxf_read <= read_next;
    end
  end

  // capture of the common read
  always_ff @(posedge clk) begin
    word <= rxf_data;
  end

  // receive buffer entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    d2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word;
    end

    assign selected[i] = value & {WIDTH{entry_select[i]}};
  end

  assign head = selected[0] | selected[1] | selected[2] | selected[3];

  assign next_output = output_from_buffer ? head : word;

  // output registers
  for (genvar j = 0; j < 2; j++) begin : g_output
    logic             output_clk;
    logic [WIDTH-1:0] value;

    d2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (output_load[j]),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      value <= next_output;
    end

    assign output_word[j] = value;
  end

  // this column's own copy of the output select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_select <= 1'b0;
    end else begin
      output_select <= output_select ^ (fab_rx_valid & fab_rx_ready);
    end
  end

  assign fab_rx_data = output_select ? output_word[1] : output_word[0];

endmodule
