package core_tables;

  // cycles from a lane's last term to its output, the localparam LATENCY of lane
  localparam int LANE_LATENCY = 5;

  // cycles from a scale unit input to its registered output
  localparam int SCALE_LATENCY = 4;

  // one term of the lanes, from the pass that owns the cycle
  typedef struct packed {
    logic [3:0]      valid;
    logic            first;
    logic            last;
    logic            conj_own;
    logic            negate;
    logic [3:0]      shift;
    logic [5:0]      round_shift;
    logic [3:0][1:0] own_source;
    logic [3:0][2:0] own_slot;
    logic [3:0][5:0] store_index;
    logic [2:0]      shared_source;
    logic [3:0]      shared_index;
    logic            shared_half;
    logic            shared_conj;
    logic [1:0]      aux_source;
    logic [3:0]      aux_index;
    logic [2:0]      kind;
    logic [11:0]     tag;
  } term_t;

  localparam logic [1:0] OWN_DICTIONARY = 2'd0;
  localparam logic [1:0] OWN_STORE = 2'd1;
  localparam logic [1:0] OWN_AUX = 2'd2;

  localparam logic [2:0] SHARED_SNAPSHOT = 3'd0;
  localparam logic [2:0] SHARED_SCALE = 3'd1;
  localparam logic [2:0] SHARED_FACTOR = 3'd2;
  localparam logic [2:0] SHARED_QUOTIENT = 3'd3;
  localparam logic [2:0] SHARED_CONSTANT = 3'd4;
  localparam logic [2:0] SHARED_LAST = 3'd5;

  localparam logic [1:0] AUX_DIAGONAL = 2'd0;
  localparam logic [1:0] AUX_SNAPSHOT = 2'd1;
  localparam logic [1:0] AUX_QUOTIENT = 2'd2;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_POWER = 3'd1;
  localparam logic [2:0] KIND_COVARIANCE = 3'd2;
  localparam logic [2:0] KIND_FACTOR = 3'd3;
  localparam logic [2:0] KIND_SNAPSHOT = 3'd4;
  localparam logic [2:0] KIND_ROW = 3'd5;
  localparam logic [2:0] KIND_NUMERATOR = 3'd6;

  // L16 of row i and column j in u_fac: rows i and i + 1 share a word
  function automatic logic [6:0] factor_address(input logic [3:0] i, input logic [3:0] j);
    logic [3:0] offset;
    offset = i - j - 4'd1;
    factor_address = {j[2:0], offset[3:1]} + {j[3], 6'd0};
  endfunction

  function automatic logic factor_half(input logic [3:0] i, input logic [3:0] j);
    logic [3:0] offset;
    offset = i - j - 4'd1;
    factor_half = offset[0];
  endfunction

  // Bit length of an unsigned value, zero-extended to 64 bits. Bit i of the
  // upper OR is set when any bit from i up is set, built in six levels, so
  // the depth does not grow with the width of the value.
  function automatic logic [6:0] bit_length(input logic [63:0] value);
    logic [63:0] upper;
    logic [63:0] highest;
    upper = value;
    for (int span = 1; span < 64; span = span * 2) begin
      upper = upper | (upper >> span);
    end
    highest = value & ~(upper >> 1);
    bit_length = 7'd0;
    for (int i = 0; i < 64; i++) begin
      if (highest[i]) begin
        bit_length = bit_length | 7'(i + 1);
      end
    end
  endfunction

  // Square of a signed value. A negative value enters as its one's complement
  // f, because a^2 = f^2 + 2f + 1, and f^2 takes each cross product once at
  // twice its weight, which halves the partial products of a multiplier.
  function automatic logic [31:0] square(input logic [15:0] value);
    logic        negative;
    logic [14:0] folded;
    logic [31:0] row;
    negative = value[15];
    folded = value[14:0] ^ {15{negative}};
    square = {16'd0, negative ? {folded, 1'b1} : 16'd0};
    for (int i = 0; i < 15; i++) begin
      row = '0;
      row[2*i] = folded[i];
      for (int j = i + 1; j < 15; j++) begin
        row[i+j+1] = folded[i] & folded[j];
      end
      square = square + row;
    end
  endfunction

endpackage
