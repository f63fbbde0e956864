module lane_product (
  input  logic        clk,
  input  logic [23:0] digits_a,
  input  logic [15:0] multiplicand_a,
  input  logic        negate_a,
  input  logic [23:0] digits_b,
  input  logic [15:0] multiplicand_b,
  input  logic        negate_b,
  output logic [32:0] sum,
  output logic [32:5] carry
);

  localparam int WIDTH = 33;

  // Each row is biased by 2^16 to keep it positive. BIAS adds 2^32 and
  // takes the row biases back out, so the pair is the sum plus 2^32. That
  // total is never negative and stays below 2^33, so no carry leaves the
  // top column.
  localparam logic [WIDTH-1:0] BIAS = 33'h0_5556_0000;

  logic [7:0][16:0] rows_a;
  logic [7:0]       signs_a;
  logic [7:0][16:0] rows_b;
  logic [7:0]       signs_b;

  booth_partial_products u_rows_a (
    .digits       (digits_a),
    .multiplicand (multiplicand_a),
    .negate       (negate_a),
    .rows         (rows_a),
    .signs        (signs_a)
  );

  booth_partial_products u_rows_b (
    .digits       (digits_b),
    .multiplicand (multiplicand_b),
    .negate       (negate_b),
    .rows         (rows_b),
    .signs        (signs_b)
  );

  // row alignment, each sign in the free column of the next row
  logic [15:0][WIDTH-1:0] aligned;

  assign aligned[0] = WIDTH'(rows_a[0]);
  assign aligned[8] = WIDTH'(rows_b[0]);

  for (genvar d = 1; d < 8; d++) begin : g_align
    assign aligned[d] = (WIDTH'(rows_a[d]) << (2 * d)) | (WIDTH'(signs_a[d-1]) << (2 * d - 2));
    assign aligned[d+8] = (WIDTH'(rows_b[d]) << (2 * d)) | (WIDTH'(signs_b[d-1]) << (2 * d - 2));
  end

  // first level, 16 rows to 8
  logic [7:0][WIDTH-1:0] level1;

  for (genvar g = 0; g < 4; g++) begin : g_level1
    compressor_4to2 #(.WIDTH(WIDTH)) u_compressor (
      .a     (aligned[4*g]),
      .b     (aligned[4*g+1]),
      .c     (aligned[4*g+2]),
      .d     (aligned[4*g+3]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end

  // second level, low and high halves of both products, 8 rows to 4
  logic [3:0][WIDTH-1:0] level2;

  compressor_4to2 #(.WIDTH(WIDTH)) u_compressor_low (
    .a     (level1[0]),
    .b     (level1[1]),
    .c     (level1[4]),
    .d     (level1[5]),
    .sum   (level2[0]),
    .carry (level2[1])
  );

  compressor_4to2 #(.WIDTH(WIDTH)) u_compressor_high (
    .a     (level1[2]),
    .b     (level1[3]),
    .c     (level1[6]),
    .d     (level1[7]),
    .sum   (level2[2]),
    .carry (level2[3])
  );

  // registered rows, over the columns that each row can reach
  logic [23:0]  row0_q;
  logic [23:2]  row1_q;
  logic [31:6]  row2_q;
  logic [31:10] row3_q;
  logic [1:0]   top_signs_q;

  always_ff @(posedge clk) begin
    row0_q <= level2[0][23:0];
    row1_q <= level2[1][23:2];
    row2_q <= level2[2][31:6];
    row3_q <= level2[3][31:10];
    top_signs_q <= {signs_b[7], signs_a[7]};
  end

  // the two top signs and the bias share one row
  logic [WIDTH-1:0] extra;

  assign extra = BIAS | (WIDTH'(top_signs_q[0] ^ top_signs_q[1]) << 14) | (WIDTH'(top_signs_q[0] & top_signs_q[1]) << 15);

  // third level, 5 rows to 4
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;

  compressor_3to2 #(.WIDTH(WIDTH)) u_compressor_third (
    .a     (WIDTH'(row0_q)),
    .b     (WIDTH'({row1_q, 2'b0})),
    .c     (WIDTH'({row2_q, 6'b0})),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  // last level, 4 rows to one pair
  logic [WIDTH-1:0] final_carry;

  compressor_4to2 #(.WIDTH(WIDTH)) u_compressor_last (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (WIDTH'({row3_q, 10'b0})),
    .d     (extra),
    .sum   (sum),
    .carry (final_carry)
  );

  assign carry = final_carry[32:5];

endmodule
