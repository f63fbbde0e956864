module exponent_unit (
  input  logic        clk,

  input  logic [4:0]  dict_bits,
  input  logic [4:0]  snapshot_bits,
  input  logic [15:0] loading,
  input  logic [15:0] pivot_floor,
  input  logic [8:0][7:0] counts,
  input  logic [11:0] bound_maximum,
  input  logic [15:0] diagonal_maximum,
  input  logic [15:0] pivot_minimum,

  // covariance
  output logic [5:0]  covariance_shift,
  output logic [47:0] loading_term,
  output logic [11:0] operand_base,

  // factor
  output logic [15:0] floor,
  output logic [3:0]  factor_bits,

  // substitution, w and z
  output logic [3:0]  w_load_shift,
  output logic [3:0]  w_product_shift,
  output logic [5:0]  w_round_shift,
  output logic [3:0]  z_load_shift,
  output logic [3:0]  z_product_shift,
  output logic [5:0]  z_round_shift,

  // quotients and amplitudes
  output logic [5:0]  quotient_bits,
  output logic [10:0] amplitude_offset
);

  function automatic logic [5:0] bit_length(input logic [47:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // covariance exponent from the bin counts
  logic [15:0] weight;
  logic [5:0]  weight_bits;
  logic [5:0]  exponent_bound;

  always_comb begin
    weight = 16'd0;
    for (int v = 0; v < 9; v++) begin
      weight = weight + (16'(counts[v]) << v);
    end
  end

  assign weight_bits = bit_length({32'd0, weight});
  assign exponent_bound = weight_bits + 6'd16 + {1'b0, dict_bits};

  always_ff @(posedge clk) begin
    covariance_shift <= exponent_bound - 6'd14;
    loading_term <= {32'd0, loading} << (exponent_bound - 6'd16);
    operand_base <= bound_maximum - 12'd8;
  end

  // factor scale F_L = 15 - max(1, ceil2(16 - blen(floor)))
  logic [15:0] floor_value;
  logic [5:0]  floor_bits;
  logic [5:0]  integer_bits;

  assign floor_value = (pivot_floor == 16'd0) ? 16'd1 : pivot_floor;
  assign floor_bits = bit_length({32'd0, floor_value});
  assign integer_bits = (floor_bits >= 6'd15) ? 6'd1 : ((6'd17 - floor_bits) >> 1);

  always_ff @(posedge clk) begin
    floor <= floor_value;
    factor_bits <= 4'(6'd15 - integer_bits);
  end

  // substitution exponents ew and ez
  logic [15:0]       diagonal_bound;
  logic [5:0]        diagonal_bits;
  logic [15:0]       eigen_bound;
  logic [5:0]        eigen_bits;
  logic signed [8:0] w_exponent;
  logic signed [8:0] z_exponent;

  assign diagonal_bound = (diagonal_maximum > floor_value) ? diagonal_maximum : floor_value;
  assign diagonal_bits = bit_length({32'd0, diagonal_bound});
  assign eigen_bound = (loading >= 16'd4) ? (loading >> 2) : floor_value;
  assign eigen_bits = bit_length({32'd0, eigen_bound});
  assign w_exponent = substitution_exponent(dict_bits, diagonal_bits, eigen_bits);
  assign z_exponent = substitution_exponent(snapshot_bits, diagonal_bits, eigen_bits);

  // max(0, ceil2(2 b + 6 + dc - bl) - 15)
  function automatic logic signed [8:0] substitution_exponent(input logic [4:0] value_bits, input logic [5:0] dc, input logic [5:0] bl);
    logic signed [8:0] total;
    logic signed [8:0] half;
    total = $signed({3'd0, value_bits, 1'b0}) + 9'sd6 + $signed({3'd0, dc}) - $signed({3'd0, bl});
    half = (total + 9'sd1) >>> 1;
    substitution_exponent = (half > 9'sd15) ? half - 9'sd15 : 9'sd0;
  endfunction

  // Y = max(0, e - F_L), X = F_L + Y - e, round shift F_L + Y
  logic signed [8:0] fraction;
  logic signed [8:0] w_excess;
  logic signed [8:0] z_excess;
  logic signed [8:0] w_product;
  logic signed [8:0] z_product;

  assign fraction = $signed({5'd0, factor_bits});
  assign w_excess = w_exponent - fraction;
  assign z_excess = z_exponent - fraction;
  assign w_product = (w_excess > 9'sd0) ? w_excess : 9'sd0;
  assign z_product = (z_excess > 9'sd0) ? z_excess : 9'sd0;

  always_ff @(posedge clk) begin
    w_product_shift <= 4'(w_product);
    w_load_shift <= 4'(fraction + w_product - w_exponent);
    w_round_shift <= 6'(fraction + w_product);
    z_product_shift <= 4'(z_product);
    z_load_shift <= 4'(fraction + z_product - z_exponent);
    z_round_shift <= 6'(fraction + z_product);
  end

  // quotient scale bd and the amplitude exponent offset ez - ew - bd - 57
  logic [5:0]         pivot_bits;
  logic signed [10:0] offset;

  assign pivot_bits = bit_length({32'd0, pivot_minimum});
  assign offset = 11'(z_exponent) - 11'(w_exponent) - $signed({5'd0, pivot_bits}) - 11'sd57;

  always_ff @(posedge clk) begin
    quotient_bits <= pivot_bits;
    amplitude_offset <= offset;
  end

endmodule
