module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) open_enable = ENA | SE;
  end

  assign GCLK = CLK & open_enable;

endmodule
