module booth_partial_products (
  input  logic [23:0]      digits,
  input  logic [15:0]      multiplicand,
  input  logic             negate,
  output logic [7:0][16:0] rows,
  output logic [7:0]       signs
);

  logic [16:0] single;
  logic [16:0] double;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  // each row is biased by 2^16 so that it is never negative
  for (genvar d = 0; d < 8; d++) begin : g_row
    logic one;
    logic two;
    logic sign;
    logic [16:0] selected;
    logic [16:0] inverted;

    assign one = digits[3*d];
    assign two = digits[3*d+1];
    assign sign = digits[3*d+2] ^ negate;

    assign selected = ({17{one}} & single) | ({17{two}} & double);
    assign inverted = selected ^ {17{sign}};

    assign rows[d] = {~inverted[16], inverted[15:0]};
    assign signs[d] = sign;
  end

endmodule
