module d2d_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Test mode hands the reset pin straight to the domain. The bypass is a kit
  // cell, because synthesis otherwise adds a redundant term that keeps the pin
  // wired to the domain in functional mode.
  logic functional;

  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (reset_out_n),
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (functional),
    .B2 (released)
  );

endmodule
