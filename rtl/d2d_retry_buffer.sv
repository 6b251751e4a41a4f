module d2d_retry_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          enable_next,
  input  logic          write_next,
  input  logic [5:0]    address_next,
  input  logic [2047:0] write_data,

  input  logic          read_load,
  output logic [2047:0] read_data
);

  for (genvar k = 0; k < 4; k++) begin : g_column
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [511:0] macro_data;
    logic         read_clk;
    logic [511:0] read_word;

    // this column's copy of the SRAM controls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= enable_next;
        write  <= write_next;
      end
    end

    always_ff @(posedge clk) begin
      address <= address_next;
    end

    for (genvar h = 0; h < 2; h++) begin : g_sram
      d2d_sram_64x256 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[512*k+256*h +: 256]),
        .read_data  (macro_data[256*h +: 256])
      );
    end

    // read register ahead of the transmit multiplexer
    d2d_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= macro_data;
    end

    assign read_data[512*k +: 512] = read_word;
  end

endmodule
