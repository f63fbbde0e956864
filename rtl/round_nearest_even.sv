module round_nearest_even #(
  parameter int WIDTH = 40,
  parameter int SHIFT_WIDTH = 6
) (
  input  logic [WIDTH-1:0]       value,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [WIDTH-1:0]       truncated,
  output logic                   guard,
  output logic                   sticky,
  output logic                   round_up
);

  // the guard bit rides below the value through the shifter
  logic signed [WIDTH:0] extended;
  logic signed [WIDTH:0] shifted;

  assign extended = {value, 1'b0};
  assign shifted = extended >>> shift;
  assign guard = shifted[0];
  assign truncated = shifted[WIDTH:1];

  // sticky bits below the guard
  logic [WIDTH-1:0] below_guard;

  for (genvar i = 0; i < WIDTH; i++) begin : g_mask
    assign below_guard[i] = value[i] & (int'(shift) > i + 1);
  end

  assign sticky = |below_guard;
  assign round_up = guard & (sticky | truncated[0]);

endmodule
