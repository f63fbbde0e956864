module exponent_unit (
  input  logic            clk,

  input  logic [4:0]      dict_bits,
  input  logic [4:0]      snapshot_bits,
  input  logic [15:0]     loading,
  input  logic [15:0]     pivot_floor,
  input  logic [8:0][7:0] totals,
  input  logic [11:0]     bound_maximum,
  input  logic [15:0]     diagonal_maximum,
  input  logic [5:0]      quotient_maximum,

  // covariance
  output logic [5:0]      covariance_shift,
  output logic [47:0]     loading_term,
  output logic [11:0]     operand_base,

  // factor
  output logic [15:0]     floor,
  output logic [3:0]      factor_bits,

  // substitution, w and z
  output logic [3:0]      w_load_shift,
  output logic [3:0]      w_product_shift,
  output logic [5:0]      w_round_shift,
  output logic [3:0]      z_load_shift,
  output logic [3:0]      z_product_shift,
  output logic [5:0]      z_round_shift,

  // amplitudes
  output logic [10:0]     amplitude_offset
);

  // Three stages: bit lengths, exponents, shifts. The sequencer waits for
  // them after the last input has settled.

  // stage 1: SUML and the bit lengths
  logic [15:0] weight;
  logic [15:0] floor_value;
  logic [15:0] diagonal_bound;
  logic [15:0] eigen_bound;

  // SUML from the running totals of the bins at L <= v
  always_comb begin
    weight = 16'(totals[8]) << 8;
    for (int v = 0; v < 8; v++) begin
      weight = weight - (16'(totals[v]) << v);
    end
  end

  assign floor_value = (pivot_floor == 16'd0) ? 16'd1 : pivot_floor;
  assign diagonal_bound = (diagonal_maximum > floor_value) ? diagonal_maximum : floor_value;
  assign eigen_bound = (loading >= 16'd4) ? (loading >> 2) : floor_value;

  logic [5:0]  floor_bits;
  logic [5:0]  diagonal_bits;
  logic [5:0]  eigen_bits;

  assign floor_bits = 6'(core_tables::bit_length(64'(floor_value)));

  assign diagonal_bits = 6'(core_tables::bit_length(64'(diagonal_bound)));

  assign eigen_bits = 6'(core_tables::bit_length(64'(eigen_bound)));

  // A bit length of a 16-bit value is at most 16, so bit 5 is not stored.
  // Bit 15 of the floor is set exactly when its bit length is 16.
  logic [15:0] weight_q;
  logic [14:0] floor_q;
  logic [4:0]  floor_bits_q;
  logic [4:0]  diagonal_bits_q;
  logic [4:0]  eigen_bits_q;
  logic [5:0]  quotient_maximum_q;
  logic [11:0] maximum_q;

  always_ff @(posedge clk) begin
    weight_q <= weight;
    floor_q <= floor_value[14:0];
    floor_bits_q <= floor_bits[4:0];
    diagonal_bits_q <= diagonal_bits[4:0];
    eigen_bits_q <= eigen_bits[4:0];
    quotient_maximum_q <= quotient_maximum;
    maximum_q <= bound_maximum;
  end

  // stage 2: bexp, F_L, ew and ez
  function automatic logic signed [8:0] substitution_exponent(input logic [4:0] value_bits, input logic [5:0] dc, input logic [5:0] bl);
    logic signed [8:0] total;
    logic signed [8:0] half;
    total = $signed({3'd0, value_bits, 1'b0}) + 9'sd6 + $signed({3'd0, dc}) - $signed({3'd0, bl});
    half = (total + 9'sd1) >>> 1;
    substitution_exponent = (half > 9'sd15) ? half - 9'sd15 : 9'sd0;
  endfunction

  logic [5:0]        weight_bits;
  logic [5:0]        exponent_bound_q;

  assign weight_bits = 6'(core_tables::bit_length(64'(weight_q)));

  // With both bit lengths from 1 to 16, ew and ez lie from 0 to 27 and are
  // stored without sign. The plain copies of stage-1 registers hold the
  // complement, so that they and stage 3 load a flop output without an inverter.
  logic [3:0]        fraction_q;
  logic [4:0]        w_exponent_q;
  logic [4:0]        z_exponent_q;
  logic [15:0]       floor_s2_n;
  logic [5:0]        quotient_maximum_s2_n;
  logic [11:0]       maximum_s2_n;

  // F_L = 15 - max(1, ceil2(16 - blen(floor)))
  always_ff @(posedge clk) begin
    exponent_bound_q <= weight_bits + 6'd16 + {1'b0, dict_bits};
    fraction_q <= 4'(6'd15 - ((floor_bits_q >= 5'd15) ? 6'd1 : ((6'd17 - {1'b0, floor_bits_q}) >> 1)));
    w_exponent_q <= 5'(substitution_exponent(dict_bits, {1'b0, diagonal_bits_q}, {1'b0, eigen_bits_q}));
    z_exponent_q <= 5'(substitution_exponent(snapshot_bits, {1'b0, diagonal_bits_q}, {1'b0, eigen_bits_q}));
    floor_s2_n <= ~{floor_bits_q[4], floor_q};
    quotient_maximum_s2_n <= ~quotient_maximum_q;
    maximum_s2_n <= ~maximum_q;
  end

  // stage 3: the shifts. Y = max(0, e - F_L), X = F_L + Y - e, round at F_L + Y.
  logic signed [8:0]  fraction;
  logic signed [8:0]  w_exponent;
  logic signed [8:0]  z_exponent;
  logic signed [8:0]  w_excess;
  logic signed [8:0]  z_excess;
  logic signed [8:0]  w_product;
  logic signed [8:0]  z_product;
  logic signed [10:0] offset;

  assign fraction = $signed({5'd0, fraction_q});
  assign w_exponent = $signed({4'd0, w_exponent_q});
  assign z_exponent = $signed({4'd0, z_exponent_q});
  assign w_excess = w_exponent - fraction;
  assign z_excess = z_exponent - fraction;
  assign w_product = (w_excess > 9'sd0) ? w_excess : 9'sd0;
  assign z_product = (z_excess > 9'sd0) ? z_excess : 9'sd0;
  assign offset = 11'(z_exponent) - 11'(w_exponent) + $signed({5'd0, ~quotient_maximum_s2_n}) - 11'sd131;

  // The round shifts max(F_L, e) stay below 32, and the offset lies from
  // -110 to -56, so the top bits of these outputs are constants.
  logic [4:0] w_round_shift_q;
  logic [4:0] z_round_shift_q;
  logic [6:0] amplitude_offset_q;

  always_ff @(posedge clk) begin
    covariance_shift <= exponent_bound_q - 6'd14;
    loading_term <= {32'd0, loading} << (exponent_bound_q - 6'd16);
    operand_base <= ~maximum_s2_n - 12'd8;
    floor <= ~floor_s2_n;
    factor_bits <= fraction_q;
    w_product_shift <= 4'(w_product);
    w_load_shift <= 4'(fraction + w_product - w_exponent);
    w_round_shift_q <= 5'(fraction + w_product);
    z_product_shift <= 4'(z_product);
    z_load_shift <= 4'(fraction + z_product - z_exponent);
    z_round_shift_q <= 5'(fraction + z_product);
    amplitude_offset_q <= offset[6:0];
  end

  assign w_round_shift = {1'b0, w_round_shift_q};
  assign z_round_shift = {1'b0, z_round_shift_q};
  assign amplitude_offset = {4'b1111, amplitude_offset_q};

endmodule
