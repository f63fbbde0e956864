module lane_align (
  input  logic [32:0] sum,
  input  logic [32:5] carry,
  input  logic [3:0]  shift,
  output logic [47:0] aligned_sum,
  output logic [47:5] aligned_carry
);

  logic        top;
  logic        extension;
  logic [47:0] signed_sum;
  logic [47:0] plain_carry;
  logic [47:0] shifted_carry;

  // The pair holds the product plus 2^32. Bits 32 of both words are
  // recoded into a signed top that takes the 2^32 back out.
  assign top = ~(sum[32] ^ carry[32]);
  assign extension = ~(sum[32] | carry[32]);
  assign signed_sum = {{15{extension}}, top, sum[31:0]};
  assign plain_carry = {16'b0, carry[31:5], 5'b0};

  // a 33-bit term shifted by up to 15 fits 48 bits
  assign aligned_sum = signed_sum << shift;
  assign shifted_carry = plain_carry << shift;
  assign aligned_carry = shifted_carry[47:5];

endmodule
