module scale_unit #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic                 in_valid,
  input  logic                 in_operand_scale,
  input  logic [15:0]          in_re,
  input  logic [15:0]          in_im,
  input  logic [23:0]          in_multiplier,
  input  logic [5:0]           in_shift,
  input  logic [7:0]           in_exponent,
  input  logic [TAG_WIDTH-1:0] in_tag,

  input  logic [4:0]           dict_bits,
  input  logic [11:0]          operand_base,

  output logic                 out_valid,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im,
  output logic                 out_saturated,
  output logic [3:0]           out_lane_shift,
  output logic [39:0]          out_product_re,
  output logic [39:0]          out_product_im,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  // valid and tag
  localparam int LATENCY = core_tables::SCALE_LATENCY;

  logic [LATENCY-1:0]                valid_q;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[LATENCY-2:0], in_tag};
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_tag = tag_q[LATENCY-1];
  assign busy = |valid_q;

  // covariance operand shift t' and lane shift L of the bin, over two stages
  logic [4:0]         power_bits;
  logic signed [11:0] trim;
  logic signed [11:0] kept;
  logic signed [11:0] power_exponent;
  logic signed [11:0] raised;
  logic signed [11:0] base;

  assign power_bits = 5'(core_tables::bit_length(64'(in_multiplier)));

  assign base = $signed(operand_base);
  assign trim = $signed({7'd0, power_bits}) + $signed({7'd0, dict_bits}) - 12'sd15;
  assign kept = (trim > 12'sd0) ? trim : 12'sd0;
  assign power_exponent = $signed({{3{in_exponent[7]}}, in_exponent, 1'b0}) + 12'sd7;
  assign raised = base - power_exponent;

  // Kept is at most 24 + 31 - 15 and the exponent term is odd and within
  // 10 bits, so only their varying bits are stored.
  logic               operand_scale_s1_q;
  logic [5:0]         kept_s1_q;
  logic signed [9:1]  power_exponent_s1_q;
  logic signed [11:0] raised_s1_q;
  logic [5:0]         direct_shift_s1_q;

  always_ff @(posedge clk) begin
    operand_scale_s1_q <= in_operand_scale;
    kept_s1_q <= kept[5:0];
    power_exponent_s1_q <= power_exponent[9:1];
    raised_s1_q <= raised;
    direct_shift_s1_q <= in_shift;
  end

  logic signed [11:0] power_exponent_s1;
  logic signed [11:0] total;
  logic [5:0]         operand_shift;
  logic [3:0]         lane_shift;

  assign power_exponent_s1 = {{2{power_exponent_s1_q[9]}}, power_exponent_s1_q, 1'b1};
  assign total = power_exponent_s1 + $signed({6'd0, kept_s1_q});

  always_comb begin
    if (total >= base) begin
      operand_shift = kept_s1_q;
      lane_shift = 4'(total - base);
    end else begin
      operand_shift = (raised_s1_q > 12'sd41) ? 6'd41 : 6'(raised_s1_q);
      lane_shift = 4'd0;
    end
  end

  // Stage 1: four 24 x 4 partial products a part, the top one signed. Only
  // bits 27:0 are stored: bit 28 of an unsigned one is 0, and the sum reads
  // bits 27:0 of the top one.
  logic [3:0][27:0]        partial_re_q;
  logic [3:0][27:0]        partial_im_q;

  for (genvar n = 0; n < 4; n++) begin : g_partial
    logic signed [28:0] digit_re;
    logic signed [28:0] digit_im;

    if (n == 3) begin : g_signed
      assign digit_re = $signed({1'b0, in_multiplier}) * $signed(in_re[15:12]);
      assign digit_im = $signed({1'b0, in_multiplier}) * $signed(in_im[15:12]);
    end else begin : g_unsigned
      assign digit_re = $signed({1'b0, in_multiplier}) * $signed({1'b0, in_re[4*n+3:4*n]});
      assign digit_im = $signed({1'b0, in_multiplier}) * $signed({1'b0, in_im[4*n+3:4*n]});
    end

    always_ff @(posedge clk) begin
      partial_re_q[n] <= digit_re[27:0];
      partial_im_q[n] <= digit_im[27:0];
    end
  end

  // stage 2: exact product
  logic [5:0]  shift_s2_q;
  logic [3:0]  lane_shift_s2_q;
  logic [39:0] product_re_q;
  logic [39:0] product_im_q;

  function automatic logic [39:0] combine(input logic [3:0][27:0] partial);
    combine = 40'(partial[0]) + (40'(partial[1]) << 4) + (40'(partial[2]) << 8) + (40'(partial[3]) << 12);
  endfunction

  always_ff @(posedge clk) begin
    shift_s2_q <= operand_scale_s1_q ? operand_shift : direct_shift_s1_q;
    lane_shift_s2_q <= operand_scale_s1_q ? lane_shift : 4'd0;
    product_re_q <= combine(partial_re_q);
    product_im_q <= combine(partial_im_q);
  end

  // stage 3: shift with guard and sticky bits
  logic [39:0] truncated_re;
  logic [39:0] truncated_im;
  logic        round_up_re;
  logic        round_up_im;
  logic [39:0] truncated_re_q;
  logic [39:0] truncated_im_q;
  logic        round_up_re_q;
  logic        round_up_im_q;
  logic [3:0]  lane_shift_s3_q;

  round_nearest_even #(.WIDTH(40), .SHIFT_WIDTH(6)) u_round_re (
    .value     (product_re_q),
    .shift     (shift_s2_q),
    .truncated (truncated_re),
    .guard     (),
    .sticky    (),
    .round_up  (round_up_re)
  );

  round_nearest_even #(.WIDTH(40), .SHIFT_WIDTH(6)) u_round_im (
    .value     (product_im_q),
    .shift     (shift_s2_q),
    .truncated (truncated_im),
    .guard     (),
    .sticky    (),
    .round_up  (round_up_im)
  );

  always_ff @(posedge clk) begin
    truncated_re_q <= truncated_re;
    truncated_im_q <= truncated_im;
    round_up_re_q <= round_up_re;
    round_up_im_q <= round_up_im;
    lane_shift_s3_q <= lane_shift_s2_q;
  end

  // Stage 4: round to nearest even and saturate. A bin product enters with a
  // shift of 0, so its truncated value is the exact product.
  logic [15:0] result_re;
  logic [15:0] result_im;
  logic        saturated_re;
  logic        saturated_im;

  saturate16 #(.WIDTH(40)) u_saturate_re (
    .value     (truncated_re_q + {39'd0, round_up_re_q}),
    .result    (result_re),
    .saturated (saturated_re)
  );

  saturate16 #(.WIDTH(40)) u_saturate_im (
    .value     (truncated_im_q + {39'd0, round_up_im_q}),
    .result    (result_im),
    .saturated (saturated_im)
  );

  always_ff @(posedge clk) begin
    out_re <= result_re;
    out_im <= result_im;
    out_saturated <= saturated_re | saturated_im;
    out_lane_shift <= lane_shift_s3_q;
    out_product_re <= truncated_re_q;
    out_product_im <= truncated_im_q;
  end

endmodule
