module d2d_tx_column #(
  parameter int LOW = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [511-LOW:0] fab_tx_data,
  input  logic             ready_next,
  input  logic [1:0]       entry_write,
  input  logic             head_next,

  input  logic             replay_next,
  input  logic [511-LOW:0] replay_data,
  input  logic             payload_next,

  input  logic             write_next,
  input  logic [1:0]       kind_next,

  output logic             txf_write,
  output logic [1:0]       txf_kind,
  output logic [511-LOW:0] txf_data
);

  localparam int WIDTH = 512 - LOW;

  logic             capture_enable;
  logic             head_select;
  logic             replay_select;
  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] entry [2];
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] payload;
  logic [WIDTH-1:0] word;
  logic             payload_valid;
  logic             capture_clk;
  logic             word_clk;

  // this column's copies of the common controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      head_select    <= 1'b0;
      replay_select  <= 1'b0;
      txf_write      <= 1'b0;
      txf_kind       <= 2'd2;
    end else begin
      capture_enable <= ready_next;
      head_select    <= head_next;
      replay_select  <= replay_next;
      txf_write      <= write_next;
      if (txf_write) begin
        txf_kind <= kind_next;
      end
    end
  end

  // fabric capture register
  d2d_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= fab_tx_data;
  end

  // skid buffer entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    d2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= capture;
    end

    assign entry[i] = value;
  end

  assign head    = head_select ? entry[1] : entry[0];
  assign payload = replay_select ? replay_data : head;

  // word for the slice, reloaded after every write
  d2d_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (txf_write),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= payload;
  end

  // IDLE and INIT flits and the words of the slice's own kinds carry a zero
  // payload. The flag is taken with the word, so the skid entries and the
  // read register, which are not reset, never reach the lanes unless sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
    end else if (txf_write) begin
      payload_valid <= payload_next;
    end
  end

  assign txf_data = word & {WIDTH{payload_valid}};

endmodule
