module pivot_registers (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              diagonal_write,
  input  logic [3:0]        diagonal_index,
  input  logic [15:0]       diagonal_value,

  input  logic              reciprocal_write,
  input  logic [3:0]        reciprocal_index,
  input  logic [23:0]       reciprocal_mantissa,
  input  logic [5:0]        reciprocal_shift,

  output logic [15:0][15:0] diagonals,
  output logic [15:0][23:0] mantissas,
  output logic [15:0][5:0]  shifts
);

  // The pivots themselves go straight to the reciprocal unit and the minimum,
  // so only the diagonals and the reciprocals are kept, one clock gate each.
  for (genvar i = 0; i < 16; i++) begin : g_channel
    logic diagonal_clk;
    logic reciprocal_clk;

    clock_gate u_diagonal_gate (
      .clk         (clk),
      .enable      (diagonal_write && diagonal_index == 4'(i)),
      .test_enable (scan_en),
      .gclk        (diagonal_clk)
    );

    clock_gate u_reciprocal_gate (
      .clk         (clk),
      .enable      (reciprocal_write && reciprocal_index == 4'(i)),
      .test_enable (scan_en),
      .gclk        (reciprocal_clk)
    );

    always_ff @(posedge diagonal_clk) begin
      diagonals[i] <= diagonal_value;
    end

    // a reciprocal mantissa has bit 23 set exactly when bit 22 is clear, so bit 23 is not stored
    logic [22:0] mantissa_q;

    always_ff @(posedge reciprocal_clk) begin
      mantissa_q <= reciprocal_mantissa[22:0];
      shifts[i] <= reciprocal_shift;
    end

    assign mantissas[i] = {~mantissa_q[22], mantissa_q};
  end

endmodule
