module round_saturate (
  input  logic [47:0] value,
  input  logic [5:0]  shift,
  output logic [15:0] result,
  output logic        saturated
);

  logic               sign;
  logic signed [48:0] extended;
  logic signed [48:0] shifted;
  logic               guard;
  logic [15:0]        truncated;
  logic               fits;

  // the guard bit rides below the value through the shifter
  assign sign = value[47];
  assign extended = {value, 1'b0};
  assign shifted = extended >>> shift;
  assign guard = shifted[0];
  assign truncated = shifted[16:1];
  assign fits = (&shifted[48:16]) | ~(|shifted[48:16]);

  // sticky bits below the guard
  logic [47:0] below_guard;
  logic        sticky;

  for (genvar i = 0; i < 48; i++) begin : g_mask
    assign below_guard[i] = value[i] & (shift > 6'(i + 1));
  end

  assign sticky = |below_guard;

  // round to nearest even
  logic        round_up;
  logic        maximum;
  logic [15:0] incremented;

  assign round_up = guard & (sticky | truncated[0]);
  assign maximum = truncated == 16'h7fff;
  assign incremented = truncated + 16'd1;

  // saturate
  always_comb begin
    if (!fits) begin
      result = {sign, {15{~sign}}};
    end else if (round_up && !maximum) begin
      result = incremented;
    end else begin
      result = truncated;
    end
  end

  assign saturated = !fits || (round_up && maximum);

endmodule
