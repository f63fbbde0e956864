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
  logic [2:0]                valid_q;
  logic [2:0][TAG_WIDTH-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[1:0], in_tag};
  end

  assign out_valid = valid_q[2];
  assign out_tag = tag_q[2];
  assign busy = |valid_q;

  // covariance operand shift t' and lane shift L of the bin
  logic [4:0]         power_bits;
  logic signed [11:0] trim;
  logic signed [11:0] kept;
  logic signed [11:0] power_exponent;
  logic signed [11:0] total;
  logic signed [11:0] raised;
  logic signed [11:0] base;
  logic [5:0]         operand_shift;
  logic [3:0]         lane_shift;

  always_comb begin
    power_bits = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (in_multiplier[i]) begin
        power_bits = 5'(i + 1);
      end
    end
  end

  assign base = $signed(operand_base);
  assign trim = $signed({7'd0, power_bits}) + $signed({7'd0, dict_bits}) - 12'sd15;
  assign kept = (trim > 12'sd0) ? trim : 12'sd0;
  assign power_exponent = $signed({{3{in_exponent[7]}}, in_exponent, 1'b0}) + 12'sd7;
  assign total = power_exponent + kept;
  assign raised = base - power_exponent;

  always_comb begin
    if (total >= base) begin
      operand_shift = 6'(kept);
      lane_shift = 4'(total - base);
    end else begin
      operand_shift = (raised > 12'sd41) ? 6'd41 : 6'(raised);
      lane_shift = 4'd0;
    end
  end

  // stage 1: two 24 x 8 partial products a part
  logic [5:0]  shift_s1_q;
  logic [3:0]  lane_shift_s1_q;
  logic signed [24:0] multiplier;
  logic signed [31:0] high_re;
  logic signed [31:0] high_im;
  logic [31:0]        low_re_q;
  logic [31:0]        high_re_q;
  logic [31:0]        low_im_q;
  logic [31:0]        high_im_q;

  assign multiplier = $signed({1'b0, in_multiplier});
  assign high_re = multiplier * $signed(in_re[15:8]);
  assign high_im = multiplier * $signed(in_im[15:8]);

  always_ff @(posedge clk) begin
    shift_s1_q <= in_operand_scale ? operand_shift : in_shift;
    lane_shift_s1_q <= in_operand_scale ? lane_shift : 4'd0;
    low_re_q <= in_multiplier * in_re[7:0];
    high_re_q <= high_re;
    low_im_q <= in_multiplier * in_im[7:0];
    high_im_q <= high_im;
  end

  // stage 2: exact product
  logic [5:0]  shift_s2_q;
  logic [3:0]  lane_shift_s2_q;
  logic [39:0] product_re_q;
  logic [39:0] product_im_q;

  always_ff @(posedge clk) begin
    shift_s2_q <= shift_s1_q;
    lane_shift_s2_q <= lane_shift_s1_q;
    product_re_q <= {high_re_q[31:0], 8'd0} + {8'd0, low_re_q};
    product_im_q <= {high_im_q[31:0], 8'd0} + {8'd0, low_im_q};
  end

  // stage 3: round to nearest even and saturate
  logic [39:0] rounded_re;
  logic [39:0] rounded_im;
  logic [15:0] result_re;
  logic [15:0] result_im;
  logic        saturated_re;
  logic        saturated_im;

  round_nearest_even #(.WIDTH(40), .SHIFT_WIDTH(6)) u_round_re (
    .value  (product_re_q),
    .shift  (shift_s2_q),
    .result (rounded_re)
  );

  round_nearest_even #(.WIDTH(40), .SHIFT_WIDTH(6)) u_round_im (
    .value  (product_im_q),
    .shift  (shift_s2_q),
    .result (rounded_im)
  );

  saturate16 #(.WIDTH(40)) u_saturate_re (
    .value     (rounded_re),
    .result    (result_re),
    .saturated (saturated_re)
  );

  saturate16 #(.WIDTH(40)) u_saturate_im (
    .value     (rounded_im),
    .result    (result_im),
    .saturated (saturated_im)
  );

  always_ff @(posedge clk) begin
    out_re <= result_re;
    out_im <= result_im;
    out_saturated <= saturated_re | saturated_im;
    out_lane_shift <= lane_shift_s2_q;
    out_product_re <= product_re_q;
    out_product_im <= product_im_q;
  end

endmodule
