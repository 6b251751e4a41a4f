module d2d_popcount #(
  parameter int WIDTH       = 37,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE   = 1 << LEVELS;

  // balanced adder tree, each level one bit wider
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [level:0] sum [SIZE >> level];

    for (genvar i = 0; i < (SIZE >> level); i++) begin : g_node
      if (level > 0) begin : g_add
        assign sum[i] = g_level[level-1].sum[2*i] + g_level[level-1].sum[2*i+1];
      end else if (i < WIDTH) begin : g_bit
        assign sum[i] = bits[i];
      end else begin : g_pad
        assign sum[i] = 1'b0;
      end
    end
  end

  assign count = COUNT_WIDTH'(g_level[LEVELS].sum[0]);

endmodule
