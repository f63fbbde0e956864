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
    logic [3:0][1:0] own_slot;
    logic [3:0][4:0] store_index;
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

  localparam int GROUPS = 34;
  localparam int COVARIANCE_WORDS = 60;

  localparam logic [1:0] DIAGONAL = 2'd0;
  localparam logic [1:0] LOWER = 2'd1;
  localparam logic [1:0] UPPER = 2'd2;

  // covariance group table: row channel, four column channels, two words
  function automatic logic [3:0] group_row(input int g);
    case (g)
      0, 1, 2, 3, 4, 5, 6, 7: group_row = 4'(g);
      8: group_row = 4'd7;
      9, 10, 11, 12, 13, 14, 15, 16: group_row = 4'(g - 1);
      17: group_row = 4'd15;
      default: group_row = 4'(8 + (g - 18) % 8);
    endcase
  endfunction

  function automatic logic [3:0] group_column(input int g, input int l);
    int c;
    case (g)
      0, 1, 2, 3: c = g + l;
      4: c = (l < 3) ? 4 + l : 0;
      5: c = (l < 2) ? 5 + l : l - 2;
      6: c = (l < 1) ? 6 : l - 1;
      7: c = (l < 1) ? 7 : l - 1;
      8: c = 3 + l;
      9, 10, 11, 12: c = g - 1 + l;
      13: c = (l < 3) ? 12 + l : 8;
      14: c = (l < 2) ? 13 + l : 6 + l;
      15: c = (l < 1) ? 14 : 7 + l;
      16: c = (l < 1) ? 15 : 7 + l;
      17: c = 11 + l;
      default: c = (g < 26) ? l : 4 + l;
    endcase
    group_column = 4'(c);
  endfunction

  function automatic logic [1:0] group_first_word(input int g);
    if (g < 9) begin
      group_first_word = 2'd0;
    end else if (g < 18) begin
      group_first_word = 2'd2;
    end else if (g < 26) begin
      group_first_word = 2'd0;
    end else begin
      group_first_word = 2'd1;
    end
  endfunction

  function automatic logic [1:0] group_second_word(input int g);
    if (g == 0) begin
      group_second_word = 2'd0;
    end else if (g < 9) begin
      group_second_word = 2'd1;
    end else if (g == 9) begin
      group_second_word = 2'd2;
    end else if (g < 18) begin
      group_second_word = 2'd3;
    end else if (g < 22 || (g >= 26 && g < 30)) begin
      group_second_word = 2'd2;
    end else begin
      group_second_word = 2'd3;
    end
  endfunction

  function automatic logic [1:0] group_orientation(input int g, input int l);
    int r;
    int c;
    r = int'(group_row(g));
    c = int'(group_column(g, l));
    if (r == c) begin
      group_orientation = DIAGONAL;
    end else if (r > c) begin
      group_orientation = LOWER;
    end else begin
      group_orientation = UPPER;
    end
  endfunction

  function automatic logic group_has_diagonal(input int g);
    group_has_diagonal = group_orientation(g, 0) == DIAGONAL;
  endfunction

  // Words of u_cov. A group without a diagonal fills two words, lanes 0 and 1
  // then lanes 2 and 3. A group with a diagonal fills one word from lanes 1
  // and 2, and its lane 3 entry waits for the next such group to share a word.
  function automatic int group_word_address(input int g);
    int address;
    int waiting;
    address = 0;
    waiting = 0;
    for (int h = 0; h < g; h++) begin
      if (group_has_diagonal(h)) begin
        address = address + 1 + waiting;
        waiting = 1 - waiting;
      end else begin
        address = address + 2;
      end
    end
    group_word_address = address;
  endfunction

  function automatic logic group_pairs_leftover(input int g);
    int waiting;
    waiting = 0;
    for (int h = 0; h < g; h++) begin
      if (group_has_diagonal(h)) begin
        waiting = 1 - waiting;
      end
    end
    group_pairs_leftover = (waiting == 1);
  endfunction

  // stored lower entry (i, j) of lane l in group g
  function automatic logic [7:0] group_entry(input int g, input int l);
    int r;
    int c;
    r = int'(group_row(g));
    c = int'(group_column(g, l));
    group_entry = (r > c) ? {4'(r), 4'(c)} : {4'(c), 4'(r)};
  endfunction

  // word and half of every stored lower entry, indexed by {i, j}
  typedef logic [255:0][6:0] entry_word_table;
  typedef logic [255:0]      entry_half_table;

  function automatic entry_word_table build_entry_words();
    entry_word_table table_value;
    table_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      int address;
      address = group_word_address(g);
      if (group_has_diagonal(g)) begin
        table_value[group_entry(g, 1)] = 7'(address);
        table_value[group_entry(g, 2)] = 7'(address);
        if (group_pairs_leftover(g)) begin
          table_value[group_entry(g, 3)] = 7'(address + 1);
        end else begin
          table_value[group_entry(g, 3)] = 7'(address + 2);
        end
      end else begin
        for (int l = 0; l < 4; l++) begin
          table_value[group_entry(g, l)] = 7'(address + l / 2);
        end
      end
    end
    return table_value;
  endfunction

  function automatic entry_half_table build_entry_halves();
    entry_half_table table_value;
    table_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_has_diagonal(g)) begin
        table_value[group_entry(g, 1)] = 1'b0;
        table_value[group_entry(g, 2)] = 1'b1;
        table_value[group_entry(g, 3)] = group_pairs_leftover(g);
      end else begin
        for (int l = 0; l < 4; l++) begin
          table_value[group_entry(g, l)] = 1'(l % 2);
        end
      end
    end
    return table_value;
  endfunction

  // tables indexed by a 6-bit group number, zero past the last group
  typedef logic [63:0][6:0] group_address_table;

  function automatic group_address_table build_group_addresses();
    group_address_table table_value;
    table_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      table_value[g] = 7'(group_word_address(g));
    end
    return table_value;
  endfunction

  function automatic logic [63:0] build_group_diagonals();
    logic [63:0] table_value;
    table_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      table_value[g] = group_has_diagonal(g);
    end
    return table_value;
  endfunction

  function automatic logic [63:0] build_group_leftovers();
    logic [63:0] table_value;
    table_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      table_value[g] = group_pairs_leftover(g);
    end
    return table_value;
  endfunction

  localparam group_address_table GROUP_ADDRESS = build_group_addresses();
  localparam logic [63:0] GROUP_DIAGONAL = build_group_diagonals();
  localparam logic [63:0] GROUP_LEFTOVER = build_group_leftovers();

  localparam entry_word_table ENTRY_WORD = build_entry_words();
  localparam entry_half_table ENTRY_HALF = build_entry_halves();

  // factor rows: lane l owns rows l, 7 - l, 8 + l and 15 - l
  function automatic logic [1:0] row_lane(input logic [3:0] i);
    row_lane = i[2] ? ~i[1:0] : i[1:0];
  endfunction

  function automatic logic [3:0] lane_row(input int l, input int position);
    case (position)
      0: lane_row = 4'(l);
      1: lane_row = 4'(7 - l);
      2: lane_row = 4'(8 + l);
      default: lane_row = 4'(15 - l);
    endcase
  endfunction

  // first substitution store slot of row i, rows of one lane packed in order
  function automatic logic [4:0] row_base(input logic [3:0] i);
    logic [1:0] l;
    l = row_lane(i);
    case (i[3:2])
      2'd0: row_base = 5'd0;
      2'd1: row_base = 5'(l);
      2'd2: row_base = 5'd7;
      default: row_base = 5'(15 + l);
    endcase
  endfunction

  // rows of lane l above which column j lies, so its first row in the column
  function automatic logic [2:0] rows_below(input logic [1:0] l, input logic [3:0] j);
    rows_below = 3'({2'd0, {2'd0, l} < j} + {2'd0, (4'd7 - {2'd0, l}) < j} + {2'd0, (4'd8 + {2'd0, l}) < j} + {2'd0, (4'd15 - {2'd0, l}) < j});
  endfunction

  // round of column j in which row i is formed
  function automatic logic [1:0] row_round(input logic [3:0] i, input logic [3:0] j);
    row_round = 2'({1'b0, i[3:2]} - rows_below(row_lane(i), j));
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
