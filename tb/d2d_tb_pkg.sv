package d2d_tb_pkg;

  // lanes of one slice word: 32 data, 4 dbi, 1 parity, 16 UI each
  localparam int LINE_LANES = 37;
  localparam int LINE_BITS = 16 * LINE_LANES;
  localparam int PARITY_LANE = 36;

  localparam logic [15:0] MARKER_PATTERN = 16'hF628;
  localparam logic [15:0] LOCKED_PATTERN = 16'h09D7;
  localparam logic [7:0] CHECK_BYTE = 8'hA5;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_TRAIN = 2'd2;
  localparam logic [1:0] KIND_LOCKED = 2'd3;

  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_DATA = 2'd1;
  localparam logic [1:0] FLIT_INIT = 2'd2;
  localparam logic [1:0] FLIT_TAG = 2'd3;

  // bit n is the training tag of marker interval n, so the sequence 0000 1001 1010 1111 reads from the right
  localparam logic [15:0] TAG_SEQUENCE = 16'b1111_0101_1001_0000;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [22:0] lfsr_t;

  // a word as the receiver decodes it: its kind, the header bits of a DATA word and its parity
  typedef struct {
    realtime at;
    logic [1:0] kind;
    logic [31:0] header;
    bit error;
  } word_note_t;

  // scrambler
  function automatic lfsr_t lane_seed(input int lane);
    logic [5:0] number;
    number = 6'(lane);
    return {number, 17'h1ACE5};
  endfunction

  function automatic lfsr_t lfsr_step16(input lfsr_t state);
    lfsr_t s;
    s = state;
    for (int u = 0; u < 16; u++) s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    return s;
  endfunction

  // the first 16 output bits are the state's top bits, UI 0 first
  function automatic logic [15:0] lfsr_bits(input lfsr_t state);
    logic [15:0] bits;
    for (int u = 0; u < 16; u++) bits[u] = state[22-u];
    return bits;
  endfunction

  // training word: every lane's own PRBS, the parity lane inverted so that it never passes parity
  function automatic line_t train_line(input line_t prbs);
    line_t line;
    line = prbs;
    line[16*PARITY_LANE +: 16] = ~prbs[16*PARITY_LANE +: 16];
    return line;
  endfunction

  function automatic line_t marker_line(input logic [15:0] pattern);
    line_t line;
    for (int n = 0; n < LINE_LANES; n++) line[16*n +: 16] = pattern;
    return line;
  endfunction

  // transmit encoding of a data word
  function automatic line_t encode_data(input logic [511:0] word, input line_t prbs);
    logic [15:0] scrambled [32];
    logic [15:0] dbi [4];
    logic [15:0] parity;
    line_t line;
    int ones;
    parity = '0;
    for (int l = 0; l < 32; l++) begin
      parity ^= word[16*l +: 16];
      scrambled[l] = word[16*l +: 16] ^ prbs[16*l +: 16];
    end
    for (int g = 0; g < 4; g++) begin
      for (int u = 0; u < 16; u++) begin
        ones = 0;
        for (int l = 8*g; l < 8*g + 8; l++) ones += int'(scrambled[l][u]);
        dbi[g][u] = (ones > 4);
      end
    end
    for (int l = 0; l < 32; l++) line[16*l +: 16] = scrambled[l] ^ dbi[l/8];
    for (int g = 0; g < 4; g++) line[16*(32+g) +: 16] = dbi[g];
    line[16*PARITY_LANE +: 16] = parity ^ prbs[16*PARITY_LANE +: 16] ^ dbi[0] ^ dbi[1] ^ dbi[2] ^ dbi[3];
    return line;
  endfunction

  // receive decoding, returns the per-UI parity mismatch
  function automatic logic [15:0] decode_data(input line_t line, input line_t prbs, output logic [511:0] word);
    logic [15:0] dbi [4];
    logic [15:0] parity;
    logic [15:0] lane;
    for (int g = 0; g < 4; g++) dbi[g] = line[16*(32+g) +: 16];
    parity = line[16*PARITY_LANE +: 16] ^ prbs[16*PARITY_LANE +: 16] ^ dbi[0] ^ dbi[1] ^ dbi[2] ^ dbi[3];
    for (int l = 0; l < 32; l++) begin
      lane = line[16*l +: 16] ^ dbi[l/8] ^ prbs[16*l +: 16];
      word[16*l +: 16] = lane;
      parity ^= lane;
    end
    return parity;
  endfunction

  function automatic int count_lanes(input line_t line, input logic [15:0] pattern);
    int count;
    count = 0;
    for (int n = 0; n < LINE_LANES; n++) count += int'(line[16*n +: 16] == pattern);
    return count;
  endfunction

  // payloads carry their serial in bits 31:0, the rest follows from it
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7FEB352D;
    x ^= x >> 15;
    x *= 32'h846CA68B;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [2015:0] payload_of(input logic [31:0] serial);
    logic [2015:0] payload;
    payload[31:0] = serial;
    for (int i = 1; i < 63; i++) payload[32*i +: 32] = mix32(serial * 32'd63 + 32'(i));
    return payload;
  endfunction

  function automatic logic [31:0] flit_header(input logic [1:0] kind, input logic nak, input logic restart,
                                              input logic [7:0] seq, input logic [7:0] ack);
    return {CHECK_BYTE, ack, seq, 4'h0, restart, nak, kind};
  endfunction

  function automatic logic [7:0] seq_distance(input logic [7:0] from, input logic [7:0] to);
    return to - from;
  endfunction

endpackage
