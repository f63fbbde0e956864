module lane_accumulator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        term_valid,
  input  logic        term_first,
  input  logic [47:0] term_re_sum,
  input  logic [47:0] term_re_carry,
  input  logic [47:0] term_im_sum,
  input  logic [47:0] term_im_carry,
  output logic [47:0] acc_re_q,
  output logic [47:0] acc_im_q
);

  logic [47:0] keep;
  logic [47:0] held_re;
  logic [47:0] held_im;

  // a first term replaces the total
  assign keep = {48{~term_first}};
  assign held_re = acc_re_q & keep;
  assign held_im = acc_im_q & keep;

  // real part
  logic [47:0] compressed_re_sum;
  logic [47:0] compressed_re_carry;
  logic [47:0] total_re;

  compressor_3to2 #(.WIDTH(48)) u_compressor_re (
    .a     (held_re),
    .b     (term_re_sum),
    .c     (term_re_carry),
    .sum   (compressed_re_sum),
    .carry (compressed_re_carry)
  );

  prefix_adder #(.WIDTH(48)) u_adder_re (
    .a   (compressed_re_sum),
    .b   (compressed_re_carry),
    .sum (total_re)
  );

  // imaginary part
  logic [47:0] compressed_im_sum;
  logic [47:0] compressed_im_carry;
  logic [47:0] total_im;

  compressor_3to2 #(.WIDTH(48)) u_compressor_im (
    .a     (held_im),
    .b     (term_im_sum),
    .c     (term_im_carry),
    .sum   (compressed_im_sum),
    .carry (compressed_im_carry)
  );

  prefix_adder #(.WIDTH(48)) u_adder_im (
    .a   (compressed_im_sum),
    .b   (compressed_im_carry),
    .sum (total_im)
  );

  // A clock gate holds the totals between terms, which keeps the hold
  // multiplexer out of the one-cycle add loop.
  logic acc_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re_q <= total_re;
    acc_im_q <= total_im;
  end

endmodule
