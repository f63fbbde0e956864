module amplitude_normalizer #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  input  logic [10:0]      in_offset,
  output logic [15:0]      out_re,
  output logic [15:0]      out_im,
  output logic [7:0]       out_exponent,
  output logic             out_saturated
);

  // Stage 1: sh = blen - 15 from the one's complement of each negative part,
  // which is one short only for a part of -2^k. That part then rounds to
  // -32768, which takes the second rounding at sh + 1 below, as the arithmetic
  // section asks for sh itself, so the result is the same.
  logic [WIDTH-1:0] folded;
  logic [6:0]       bits;
  logic [WIDTH-1:0] re_s2_q;
  logic [WIDTH-1:0] im_s2_q;
  logic [6:0]       shift_s2_q;
  logic             zero_s2_q;
  logic [10:0]      offset_s2_q;

  assign folded = (in_re ^ {WIDTH{in_re[WIDTH-1]}}) | (in_im ^ {WIDTH{in_im[WIDTH-1]}});
  assign bits = 7'(core_tables::bit_length(64'(folded)));

  always_ff @(posedge clk) begin
    re_s2_q <= in_re;
    im_s2_q <= in_im;
    shift_s2_q <= bits - 7'd15;
    zero_s2_q <= (in_re == '0) & (in_im == '0);
    offset_s2_q <= in_offset;
  end

  // stage 2: shift at sh, keeping guard and sticky for sh and sh + 1
  logic             shift_positive;
  logic [5:0]       shift_near;
  logic [WIDTH-1:0] near_re;
  logic [WIDTH-1:0] near_im;
  logic             guard_re;
  logic             guard_im;
  logic             sticky_re;
  logic             sticky_im;
  logic             unused_re;
  logic             unused_im;
  logic [WIDTH-1:0] left_re;
  logic [WIDTH-1:0] left_im;

  assign shift_positive = ~shift_s2_q[6] & (shift_s2_q != 7'd0);
  assign shift_near = shift_positive ? shift_s2_q[5:0] : 6'd0;
  assign left_re = re_s2_q << (-shift_s2_q);
  assign left_im = im_s2_q << (-shift_s2_q);

  round_nearest_even #(.WIDTH(WIDTH), .SHIFT_WIDTH(6)) u_shift_re (
    .value     (re_s2_q),
    .shift     (shift_near),
    .truncated (near_re),
    .guard     (guard_re),
    .sticky    (sticky_re),
    .round_up  (unused_re)
  );

  round_nearest_even #(.WIDTH(WIDTH), .SHIFT_WIDTH(6)) u_shift_im (
    .value     (im_s2_q),
    .shift     (shift_near),
    .truncated (near_im),
    .guard     (guard_im),
    .sticky    (sticky_im),
    .round_up  (unused_im)
  );

  // the shifted value fits 17 bits
  logic [16:0]        near_re_q;
  logic [16:0]        near_im_q;
  logic               guard_re_q;
  logic               guard_im_q;
  logic               sticky_re_q;
  logic               sticky_im_q;
  logic               zero_s3_q;
  logic signed [11:0] exponent_s3_q;

  always_ff @(posedge clk) begin
    near_re_q <= shift_positive ? near_re[16:0] : left_re[16:0];
    near_im_q <= shift_positive ? near_im[16:0] : left_im[16:0];
    guard_re_q <= shift_positive & guard_re;
    guard_im_q <= shift_positive & guard_im;
    sticky_re_q <= shift_positive & sticky_re;
    sticky_im_q <= shift_positive & sticky_im;
    zero_s3_q <= zero_s2_q;
    exponent_s3_q <= $signed({offset_s2_q[10], offset_s2_q}) + $signed({{5{shift_s2_q[6]}}, shift_s2_q});
  end

  // stage 3: round at sh, or at sh + 1 when a part reaches 32768 in magnitude
  logic [16:0]        first_re;
  logic [16:0]        first_im;
  logic [16:0]        second_re;
  logic [16:0]        second_im;
  logic               overflow;
  logic [15:0]        chosen_re;
  logic [15:0]        chosen_im;
  logic signed [11:0] exponent;

  assign first_re = near_re_q + {16'd0, guard_re_q & (sticky_re_q | near_re_q[0])};
  assign first_im = near_im_q + {16'd0, guard_im_q & (sticky_im_q | near_im_q[0])};
  assign second_re = {near_re_q[16], near_re_q[16:1]} + {16'd0, near_re_q[0] & (guard_re_q | sticky_re_q | near_re_q[1])};
  assign second_im = {near_im_q[16], near_im_q[16:1]} + {16'd0, near_im_q[0] & (guard_im_q | sticky_im_q | near_im_q[1])};
  assign overflow = ~fits15(first_re) | ~fits15(first_im);

  function automatic logic fits15(input logic [16:0] value);
    logic signed [16:0] signed_value;
    signed_value = value;
    fits15 = (signed_value <= 17'sd32767) && (signed_value >= -17'sd32767);
  endfunction

  assign chosen_re = overflow ? second_re[15:0] : first_re[15:0];
  assign chosen_im = overflow ? second_im[15:0] : first_im[15:0];
  assign exponent = exponent_s3_q + (overflow ? 12'sd1 : 12'sd0);

  // the result is held inverted, because the next stage copies it into flops
  logic [15:0] out_re_n;
  logic [15:0] out_im_n;
  logic [7:0]  out_exponent_n;

  always_ff @(posedge clk) begin
    if (zero_s3_q) begin
      out_re_n <= ~16'd0;
      out_im_n <= ~16'd0;
      out_exponent_n <= ~8'h80;
      out_saturated <= 1'b0;
    end else if (exponent > 12'sd127) begin
      out_re_n <= ~chosen_re;
      out_im_n <= ~chosen_im;
      out_exponent_n <= ~8'h7f;
      out_saturated <= 1'b1;
    end else if (exponent < -12'sd128) begin
      out_re_n <= ~16'd0;
      out_im_n <= ~16'd0;
      out_exponent_n <= ~8'h80;
      out_saturated <= 1'b1;
    end else begin
      out_re_n <= ~chosen_re;
      out_im_n <= ~chosen_im;
      out_exponent_n <= ~exponent[7:0];
      out_saturated <= 1'b0;
    end
  end

  assign out_re = ~out_re_n;
  assign out_im = ~out_im_n;
  assign out_exponent = ~out_exponent_n;

endmodule
