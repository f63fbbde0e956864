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

  // stage 1: magnitude of the larger part
  logic [WIDTH-1:0] magnitude_re;
  logic [WIDTH-1:0] magnitude_im;
  logic [WIDTH-1:0] re_s1_q;
  logic [WIDTH-1:0] im_s1_q;
  logic [WIDTH-1:0] magnitude_s1_q;
  logic [10:0]      offset_s1_q;

  assign magnitude_re = in_re[WIDTH-1] ? WIDTH'(-in_re) : in_re;
  assign magnitude_im = in_im[WIDTH-1] ? WIDTH'(-in_im) : in_im;

  always_ff @(posedge clk) begin
    re_s1_q <= in_re;
    im_s1_q <= in_im;
    magnitude_s1_q <= magnitude_re | magnitude_im;
    offset_s1_q <= in_offset;
  end

  // stage 2: sh = blen - 15
  logic [6:0]       bits;
  logic [WIDTH-1:0] re_s2_q;
  logic [WIDTH-1:0] im_s2_q;
  logic [6:0]       shift_s2_q;
  logic             zero_s2_q;
  logic [10:0]      offset_s2_q;

  always_comb begin
    bits = 7'd0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude_s1_q[i]) begin
        bits = 7'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    re_s2_q <= re_s1_q;
    im_s2_q <= im_s1_q;
    shift_s2_q <= bits - 7'd15;
    zero_s2_q <= (magnitude_s1_q == '0);
    offset_s2_q <= offset_s1_q;
  end

  // stage 3: round at sh, or at sh + 1 when a part reaches 32768
  logic             shift_positive;
  logic [5:0]       shift_near;
  logic [5:0]       shift_far;
  logic [WIDTH-1:0] near_re;
  logic [WIDTH-1:0] near_im;
  logic [WIDTH-1:0] far_re;
  logic [WIDTH-1:0] far_im;
  logic [WIDTH-1:0] left_re;
  logic [WIDTH-1:0] left_im;
  logic [WIDTH-1:0] first_re;
  logic [WIDTH-1:0] first_im;
  logic             overflow;

  assign shift_positive = ~shift_s2_q[6] & (shift_s2_q != 7'd0);
  assign shift_near = shift_positive ? shift_s2_q[5:0] : 6'd0;
  assign shift_far = shift_near + 6'd1;
  assign left_re = re_s2_q << (-shift_s2_q);
  assign left_im = im_s2_q << (-shift_s2_q);

  round_nearest_even #(.WIDTH(WIDTH), .SHIFT_WIDTH(6)) u_near_re (
    .value  (re_s2_q),
    .shift  (shift_near),
    .result (near_re)
  );

  round_nearest_even #(.WIDTH(WIDTH), .SHIFT_WIDTH(6)) u_near_im (
    .value  (im_s2_q),
    .shift  (shift_near),
    .result (near_im)
  );

  round_nearest_even #(.WIDTH(WIDTH), .SHIFT_WIDTH(6)) u_far_re (
    .value  (re_s2_q),
    .shift  (shift_far),
    .result (far_re)
  );

  round_nearest_even #(.WIDTH(WIDTH), .SHIFT_WIDTH(6)) u_far_im (
    .value  (im_s2_q),
    .shift  (shift_far),
    .result (far_im)
  );

  assign first_re = shift_positive ? near_re : left_re;
  assign first_im = shift_positive ? near_im : left_im;
  assign overflow = ~fits15(first_re) | ~fits15(first_im);

  function automatic logic fits15(input logic [WIDTH-1:0] value);
    logic signed [WIDTH-1:0] signed_value;
    signed_value = value;
    fits15 = (signed_value <= 32767) && (signed_value >= -32767);
  endfunction

  logic [15:0]        chosen_re;
  logic [15:0]        chosen_im;
  logic signed [11:0] exponent;

  assign chosen_re = overflow ? far_re[15:0] : first_re[15:0];
  assign chosen_im = overflow ? far_im[15:0] : first_im[15:0];
  assign exponent = $signed({offset_s2_q[10], offset_s2_q}) + $signed({{5{shift_s2_q[6]}}, shift_s2_q}) + (overflow ? 12'sd1 : 12'sd0);

  always_ff @(posedge clk) begin
    if (zero_s2_q) begin
      out_re <= 16'd0;
      out_im <= 16'd0;
      out_exponent <= 8'h80;
      out_saturated <= 1'b0;
    end else if (exponent > 12'sd127) begin
      out_re <= chosen_re;
      out_im <= chosen_im;
      out_exponent <= 8'h7f;
      out_saturated <= 1'b1;
    end else if (exponent < -12'sd128) begin
      out_re <= 16'd0;
      out_im <= 16'd0;
      out_exponent <= 8'h80;
      out_saturated <= 1'b1;
    end else begin
      out_re <= chosen_re;
      out_im <= chosen_im;
      out_exponent <= exponent[7:0];
      out_saturated <= 1'b0;
    end
  end

endmodule
