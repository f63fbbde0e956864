module bit_length #(
  parameter int WIDTH = 48,
  parameter int LENGTH_WIDTH = 6
) (
  input  logic [WIDTH-1:0]        value,
  output logic [LENGTH_WIDTH-1:0] length
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit i of the upper OR is set when any bit from i up is set. It is built
  // in log2(WIDTH) levels, so the depth does not grow with the width.
  logic [LEVELS:0][WIDTH-1:0] upper;

  assign upper[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i + SPAN < WIDTH) begin : g_merge
        assign upper[level+1][i] = upper[level][i] | upper[level][i+SPAN];
      end else begin : g_pass
        assign upper[level+1][i] = upper[level][i];
      end
    end
  end

  // the highest set bit, then its position plus one
  logic [WIDTH-1:0] highest;

  for (genvar i = 0; i < WIDTH; i++) begin : g_highest
    if (i + 1 < WIDTH) begin : g_inner
      assign highest[i] = value[i] & ~upper[LEVELS][i+1];
    end else begin : g_top
      assign highest[i] = value[i];
    end
  end

  for (genvar b = 0; b < LENGTH_WIDTH; b++) begin : g_encode
    logic [WIDTH-1:0] select;

    for (genvar i = 0; i < WIDTH; i++) begin : g_select
      localparam int POSITION = i + 1;
      assign select[i] = highest[i] & (((POSITION >> b) & 1) == 1);
    end

    assign length[b] = |select;
  end

endmodule
