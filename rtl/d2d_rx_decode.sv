module d2d_rx_decode
  import d2d_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                              clk,
  input  logic [16*(LANES+LANES/8+1)-1:0]   aligned_words,
  input  logic                              reseed,
  output logic [16*LANES-1:0]               data,
  output logic                              parity_error
);

  localparam int GROUPS = LANES / 8;
  localparam int TOTAL  = LANES + GROUPS + 1;
  localparam int PARITY = TOTAL - 1;

  // descramblers of the data lanes and the parity lane; the word after a
  // marker uses the seed directly, so the vote need not reach these registers
  // in its own cycle
  logic [22:0] state [LANES+1];
  logic [15:0] mask [LANES+1];

  always_comb begin
    for (int l = 0; l <= LANES; l++) begin
      mask[l] = reseed ? lfsr_word(lfsr_seed(6'(l == LANES ? PARITY : l))) : lfsr_word(state[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l <= LANES; l++) begin
      state[l] <= lfsr_advance(reseed ? lfsr_seed(6'(l == LANES ? PARITY : l)) : state[l]);
    end
  end

  // undo inversion, descramble, check parity of each UI
  logic [15:0]         dbi [GROUPS];
  logic [15:0]         plain [LANES];
  logic [LANES+GROUPS:0] column [16];
  logic [15:0]         check;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) dbi[g] = aligned_words[16*(LANES+g) +: 16];
    for (int l = 0; l < LANES; l++) plain[l] = aligned_words[16*l +: 16] ^ dbi[l / 8] ^ mask[l];
    for (int u = 0; u < 16; u++) begin
      for (int l = 0; l < LANES; l++) column[u][l] = plain[l][u];
      for (int g = 0; g < GROUPS; g++) column[u][LANES+g] = dbi[g][u];
      column[u][LANES+GROUPS] = aligned_words[16*PARITY + u] ^ mask[LANES][u];
      check[u] = ^column[u];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) data[16*l +: 16] <= plain[l];
    parity_error <= |check;
  end

endmodule
