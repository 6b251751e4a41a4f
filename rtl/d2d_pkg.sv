package d2d_pkg;

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_TRAIN  = 2'd2;
  localparam logic [1:0] KIND_LOCKED = 2'd3;

  localparam logic [15:0] MARKER_PATTERN = 16'hF628;
  localparam logic [15:0] LOCKED_PATTERN = 16'h09D7;

  function automatic logic [22:0] lfsr_seed(input logic [5:0] lane);
    return {lane, 17'h1ACE5};
  endfunction

  // state after 16 steps: bit j is the xor of the old state bits set in row j
  function automatic logic [22:0][22:0] lfsr_rows();
    logic [22:0][22:0] rows;
    logic [22:0][22:0] moved;
    for (int j = 0; j < 23; j++) rows[j] = 23'(1) << j;
    for (int step = 0; step < 16; step++) begin
      for (int j = 1; j < 23; j++) moved[j] = rows[j-1];
      moved[0] = rows[22] ^ rows[20] ^ rows[15] ^ rows[7] ^ rows[4] ^ rows[1];
      rows = moved;
    end
    return rows;
  endfunction

  localparam logic [22:0][22:0] LFSR_ROWS = lfsr_rows();

  function automatic logic [22:0] lfsr_advance(input logic [22:0] state);
    for (int j = 0; j < 23; j++) lfsr_advance[j] = ^(state & LFSR_ROWS[j]);
  endfunction

  // output bits of the next 16 unit intervals, UI 0 in bit 0
  function automatic logic [15:0] lfsr_word(input logic [22:0] state);
    for (int u = 0; u < 16; u++) lfsr_word[u] = state[22-u];
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) gray_to_binary[i] = ^(gray >> i);
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

endpackage
