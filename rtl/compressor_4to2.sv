module compressor_4to2 #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;
  logic [WIDTH-1:0] transfer;
  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] select;

  // column carry to the left neighbour, independent of its own carry in
  assign majority = (a & b) | (a & c) | (b & c);
  assign transfer = {majority[WIDTH-2:0], 1'b0};

  assign parity = (a ^ b) ^ (c ^ d);
  assign sum = parity ^ transfer;
  assign select = (parity & transfer) | (~parity & d);
  assign carry = {select[WIDTH-2:0], 1'b0};

endmodule
