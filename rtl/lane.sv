module lane (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] own_re,
  input  logic [15:0] own_im,
  input  logic [23:0] shared_re_digits,
  input  logic [23:0] shared_im_digits,
  input  logic        in_conj_own,
  input  logic        in_negate,
  input  logic [3:0]  in_shift,
  input  logic [5:0]  in_round_shift,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        out_sat,
  output logic [47:0] acc_re,
  output logic [47:0] acc_im
);

  // operands, two product stages, accumulator, rounding
  localparam int LATENCY = 5;

  // control pipeline
  logic       valid_s0_q;
  logic       first_s0_q;
  logic       last_s0_q;
  logic       valid_s1a_q;
  logic       first_s1a_q;
  logic       last_s1a_q;
  logic       valid_s1b_q;
  logic       first_s1b_q;
  logic       last_s1b_q;
  logic       total_ready_q;
  logic       out_valid_q;
  logic       out_sat_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_s0_q <= 1'b0;
      first_s0_q <= 1'b0;
      last_s0_q <= 1'b0;
      valid_s1a_q <= 1'b0;
      first_s1a_q <= 1'b0;
      last_s1a_q <= 1'b0;
      valid_s1b_q <= 1'b0;
      first_s1b_q <= 1'b0;
      last_s1b_q <= 1'b0;
      total_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      valid_s0_q <= in_valid;
      first_s0_q <= in_first;
      last_s0_q <= in_last;
      valid_s1a_q <= valid_s0_q;
      first_s1a_q <= first_s0_q;
      last_s1a_q <= last_s0_q;
      valid_s1b_q <= valid_s1a_q;
      first_s1b_q <= first_s1a_q;
      last_s1b_q <= last_s1a_q;
      total_ready_q <= valid_s1b_q & last_s1b_q;
      out_valid_q <= total_ready_q;
    end
  end

  // term modifiers, qualified by the valid pipeline
  logic       conj_s0_q;
  logic       negate_s0_q;
  logic [3:0] shift_s0_n;
  logic [3:0] shift_s1a_q;
  logic [5:0] round_shift_s0_n;
  logic [5:0] round_shift_s1a_q;
  logic [5:0] round_shift_s1b_n;
  logic [5:0] round_shift_total_q;

  // every other stage holds the complement, so that no stage needs an inverter
  always_ff @(posedge clk) begin
    conj_s0_q <= in_conj_own;
    negate_s0_q <= in_negate;
    shift_s0_n <= ~in_shift;
    shift_s1a_q <= ~shift_s0_n;
    round_shift_s0_n <= ~in_round_shift;
    round_shift_s1a_q <= ~round_shift_s0_n;
    round_shift_s1b_n <= ~round_shift_s1a_q;
  end

  // S0 operands
  logic [15:0] own_re_q;
  logic [15:0] own_im_q;
  logic [23:0] shared_re_q;
  logic [23:0] shared_im_q;

  always_ff @(posedge clk) begin
    own_re_q <= own_re;
    own_im_q <= own_im;
    shared_re_q <= shared_re_digits;
    shared_im_q <= shared_im_digits;
  end

  // S1 products
  // re = sr*a - si*b and im = sr*b + si*a, with b negated by conj
  logic        negate_re_re;
  logic        negate_im_im;
  logic        negate_re_im;
  logic        negate_im_re;
  logic [32:0] product_re_sum;
  logic [32:5] product_re_carry;
  logic [32:0] product_im_sum;
  logic [32:5] product_im_carry;

  assign negate_re_re = negate_s0_q;
  assign negate_im_im = negate_s0_q ^ ~conj_s0_q;
  assign negate_re_im = negate_s0_q ^ conj_s0_q;
  assign negate_im_re = negate_s0_q;

  lane_product u_product_re (
    .clk            (clk),
    .digits_a       (shared_re_q),
    .multiplicand_a (own_re_q),
    .negate_a       (negate_re_re),
    .digits_b       (shared_im_q),
    .multiplicand_b (own_im_q),
    .negate_b       (negate_im_im),
    .sum            (product_re_sum),
    .carry          (product_re_carry)
  );

  lane_product u_product_im (
    .clk            (clk),
    .digits_a       (shared_re_q),
    .multiplicand_a (own_im_q),
    .negate_a       (negate_re_im),
    .digits_b       (shared_im_q),
    .multiplicand_b (own_re_q),
    .negate_b       (negate_im_re),
    .sum            (product_im_sum),
    .carry          (product_im_carry)
  );

  // product shift, closing S1b
  logic [47:0] aligned_re_sum;
  logic [47:5] aligned_re_carry;
  logic [47:0] aligned_im_sum;
  logic [47:5] aligned_im_carry;
  logic [47:0] term_re_sum_q;
  logic [47:5] term_re_carry_q;
  logic [47:0] term_im_sum_q;
  logic [47:5] term_im_carry_q;

  lane_align u_align_re (
    .sum           (product_re_sum),
    .carry         (product_re_carry),
    .shift         (shift_s1a_q),
    .aligned_sum   (aligned_re_sum),
    .aligned_carry (aligned_re_carry)
  );

  lane_align u_align_im (
    .sum           (product_im_sum),
    .carry         (product_im_carry),
    .shift         (shift_s1a_q),
    .aligned_sum   (aligned_im_sum),
    .aligned_carry (aligned_im_carry)
  );

  always_ff @(posedge clk) begin
    term_re_sum_q <= aligned_re_sum;
    term_re_carry_q <= aligned_re_carry;
    term_im_sum_q <= aligned_im_sum;
    term_im_carry_q <= aligned_im_carry;
  end

  // S2 accumulate
  logic [47:0] acc_re_q;
  logic [47:0] acc_im_q;

  lane_accumulator u_accumulator (
    .clk           (clk),
    .scan_en       (scan_en),
    .term_valid    (valid_s1b_q),
    .term_first    (first_s1b_q),
    .term_re_sum   (term_re_sum_q),
    .term_re_carry ({term_re_carry_q, 5'b0}),
    .term_im_sum   (term_im_sum_q),
    .term_im_carry ({term_im_carry_q, 5'b0}),
    .acc_re_q      (acc_re_q),
    .acc_im_q      (acc_im_q)
  );

  // loaded every cycle, since only the cycle after a last term reads it
  always_ff @(posedge clk) begin
    round_shift_total_q <= ~round_shift_s1b_n;
  end

  // S3 round and saturate
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;
  logic        saturated_re;
  logic        saturated_im;
  logic [15:0] out_re_q;
  logic [15:0] out_im_q;
  logic [47:0] total_re_q;
  logic [47:0] total_im_q;

  round_saturate u_round_re (
    .value     (acc_re_q),
    .shift     (round_shift_total_q),
    .result    (rounded_re),
    .saturated (saturated_re)
  );

  round_saturate u_round_im (
    .value     (acc_im_q),
    .shift     (round_shift_total_q),
    .result    (rounded_im),
    .saturated (saturated_im)
  );

  // result registers, held by their own clock gate
  logic total_clk;

  clock_gate u_total_clock_gate (
    .clk         (clk),
    .enable      (total_ready_q),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk) begin
    out_re_q <= rounded_re;
    out_im_q <= rounded_im;
    total_re_q <= acc_re_q;
    total_im_q <= acc_im_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_sat_q <= 1'b0;
    end else if (total_ready_q) begin
      out_sat_q <= saturated_re | saturated_im;
    end
  end

  assign out_valid = out_valid_q;
  assign out_re = out_re_q;
  assign out_im = out_im_q;
  assign out_sat = out_sat_q;
  assign acc_re = total_re_q;
  assign acc_im = total_im_q;

endmodule
