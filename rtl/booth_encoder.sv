module booth_encoder (
  input  logic [15:0] x,
  output logic [23:0] digits
);

  logic [16:0] padded;

  assign padded = {x, 1'b0};

  // digit d looks at x[2d+1], x[2d], x[2d-1]
  for (genvar d = 0; d < 8; d++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*d+2];
    assign middle = padded[2*d+1];
    assign low = padded[2*d];

    assign digits[3*d] = middle ^ low;
    assign digits[3*d+1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3*d+2] = high & ~(middle & low);
  end

endmodule
