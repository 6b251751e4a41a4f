module d2d_tx_encoder
  import d2d_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [1:0]          kind,
  input  logic [16*LANES-1:0] data,
  output logic [16*LANES-1:0] lane_data,
  output logic [2*LANES-1:0]  lane_dbi,
  output logic [15:0]         lane_parity
);

  localparam int GROUPS = LANES / 8;
  localparam int TOTAL  = LANES + GROUPS + 1;
  localparam int PARITY = TOTAL - 1;

  // T2: parity, scrambling, training and marker words
  logic [22:0] state [TOTAL];
  logic [15:0] prbs [TOTAL];
  logic [15:0] parity;
  logic [LANES-1:0] column [16];
  logic [15:0] encoded [TOTAL];
  logic        encoded_data;
  logic        reseed;

  assign reseed = kind == KIND_MARKER || kind == KIND_LOCKED;

  always_comb begin
    for (int l = 0; l < TOTAL; l++) prbs[l] = lfsr_word(state[l]);
    for (int u = 0; u < 16; u++) begin
      for (int l = 0; l < LANES; l++) column[u][l] = data[16*l + u];
      parity[u] = ^column[u];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < TOTAL; l++) begin
      if (!reset_n || reseed) begin
        state[l] <= lfsr_seed(6'(l));
      end else begin
        state[l] <= lfsr_advance(state[l]);
      end
    end
  end

  // a word taken while the read pointer was being cleared leaves with bad parity
  always_ff @(posedge clk) begin
    encoded_data <= kind == KIND_DATA;
    for (int l = 0; l < TOTAL; l++) begin
      case (kind)
        KIND_DATA: begin
          if (l < LANES) begin
            encoded[l] <= data[16*l +: 16] ^ prbs[l];
          end else if (l == PARITY) begin
            encoded[l] <= parity ^ prbs[l] ^ {16{!reset_n}};
          end else begin
            encoded[l] <= 16'd0;
          end
        end
        KIND_MARKER: encoded[l] <= MARKER_PATTERN;
        KIND_LOCKED: encoded[l] <= LOCKED_PATTERN;
        default:     encoded[l] <= (l == PARITY) ? ~prbs[l] : prbs[l];
      endcase
    end
  end

  // T3: bus inversion per byte group and UI, parity lane takes the dbi bits
  logic [15:0] invert [GROUPS];
  logic [15:0] line [TOTAL];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int u = 0; u < 16; u++) begin
        logic [3:0] bit_count [8];
        logic [3:0] ones;
        for (int b = 0; b < 8; b++) bit_count[b] = 4'(encoded[8*g + b][u]);
        ones = ((bit_count[0] + bit_count[1]) + (bit_count[2] + bit_count[3]))
             + ((bit_count[4] + bit_count[5]) + (bit_count[6] + bit_count[7]));
        invert[g][u] = encoded_data && ones > 4'd4;
      end
    end
    for (int l = 0; l < LANES; l++) line[l] = encoded[l] ^ invert[l / 8];
    for (int g = 0; g < GROUPS; g++) line[LANES + g] = encoded_data ? invert[g] : encoded[LANES + g];
    line[PARITY] = encoded[PARITY];
    for (int g = 0; g < GROUPS; g++) line[PARITY] = line[PARITY] ^ invert[g];
  end

  logic [15:0] staged [TOTAL];

  always_ff @(posedge clk) begin
    staged <= line;
  end

  // T4: launch registers
  always_ff @(posedge clk) begin
    for (int l = 0; l < TOTAL; l++) begin
      if (l < LANES) begin
        lane_data[16*l +: 16] <= staged[l];
      end else if (l < PARITY) begin
        lane_dbi[16*(l-LANES) +: 16] <= staged[l];
      end else begin
        lane_parity <= staged[l];
      end
    end
  end

endmodule
