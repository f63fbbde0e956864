module pivot_registers (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              diagonal_write,
  input  logic [3:0]        diagonal_index,
  input  logic [15:0]       diagonal_value,

  input  logic              pivot_write,
  input  logic [3:0]        pivot_index,
  input  logic [15:0]       pivot_value,

  input  logic              reciprocal_write,
  input  logic [3:0]        reciprocal_index,
  input  logic [23:0]       reciprocal_mantissa,
  input  logic [5:0]        reciprocal_shift,

  output logic [15:0][15:0] diagonals,
  output logic [15:0][15:0] pivots,
  output logic [15:0][23:0] mantissas,
  output logic [15:0][5:0]  shifts
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (diagonal_write | pivot_write | reciprocal_write),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (diagonal_write) begin
      diagonals[diagonal_index] <= diagonal_value;
    end
    if (pivot_write) begin
      pivots[pivot_index] <= pivot_value;
    end
    if (reciprocal_write) begin
      mantissas[reciprocal_index] <= reciprocal_mantissa;
      shifts[reciprocal_index] <= reciprocal_shift;
    end
  end

endmodule
