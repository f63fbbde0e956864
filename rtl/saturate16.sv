module saturate16 #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      result,
  output logic             saturated
);

  logic sign;
  logic fits;

  assign sign = value[WIDTH-1];
  assign fits = (&value[WIDTH-1:15]) | ~(|value[WIDTH-1:15]);
  assign result = fits ? value[15:0] : {sign, {15{~sign}}};
  assign saturated = ~fits;

endmodule
