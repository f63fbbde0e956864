module reciprocal_unit #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 in_valid,
  input  logic [47:0]          in_value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 early_valid,
  output logic [TAG_WIDTH-1:0] early_tag,
  output logic                 out_valid,
  output logic [23:0]          out_mantissa,
  output logic [5:0]           out_shift,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  // input register, normalize, divisor rounding, 23 quotient steps, result rounding
  localparam int STEPS = 23;
  localparam int LATENCY = STEPS + 4;
  localparam int EARLY = 2;

  // valid and tag pipeline
  logic [LATENCY-1:0]                valid_q;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[LATENCY-2:0], in_tag};
  end

  assign early_valid = valid_q[LATENCY-1-EARLY];
  assign early_tag = tag_q[LATENCY-1-EARLY];
  assign out_valid = valid_q[LATENCY-1];
  assign out_tag = tag_q[LATENCY-1];
  assign busy = |valid_q;

  // input register, zero taken as one
  logic [47:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= (in_value == 48'd0) ? 48'd1 : in_value;
  end

  // normalize so that bit 47 is set
  logic [5:0]  leading;
  logic [47:0] normalized;
  logic [47:0] normalized_q;
  logic [5:0]  shift_q;

  logic [5:0] value_bits;

  assign value_bits = 6'(core_tables::bit_length(64'(value_q)));

  assign leading = 6'd48 - value_bits;

  assign normalized = value_q << leading;

  always_ff @(posedge clk) begin
    normalized_q <= normalized;
    shift_q <= leading;
  end

  // divisor dn = rne(xn, 24), and the remainder after quotient bit 23
  logic [23:0] high;
  logic [23:0] low;
  logic        round_up;
  logic [23:0] divisor;
  logic [24:0] remainder_first;
  logic        exact_low;
  logic        exact_high;

  assign high = normalized_q[47:24];
  assign low = normalized_q[23:0];
  assign round_up = low[23] & ((|low[22:0]) | high[0]);

  // dn = 2^24 wraps to 0 here and is carried as exact_high
  assign divisor = high + {23'd0, round_up};
  assign remainder_first = {(~high) + {23'd0, ~round_up}, 1'b0};
  assign exact_low = (high == 24'h800000) & ~round_up;
  assign exact_high = (high == 24'hffffff) & round_up;

  logic [STEPS:0][23:0] divisor_q;
  logic [STEPS:0][25:0] remainder_q;
  logic [STEPS:0][22:0] quotient_q;
  logic [STEPS:0][1:0]  exact_q;
  logic [STEPS:0][5:0]  step_shift_q;

  always_ff @(posedge clk) begin
    divisor_q[0] <= divisor;
    remainder_q[0] <= {1'b0, remainder_first};
    quotient_q[0] <= '0;
    exact_q[0] <= {exact_high, exact_low};
    step_shift_q[0] <= shift_q;
  end

  // restoring steps for quotient bits 22 down to 0
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [26:0] difference;
    logic        fits;
    logic [25:0] kept;

    assign difference = {1'b0, remainder_q[step]} - {3'b0, divisor_q[step]};
    assign fits = ~difference[26];
    assign kept = fits ? difference[25:0] : remainder_q[step];

    always_ff @(posedge clk) begin
      divisor_q[step+1] <= divisor_q[step];
      remainder_q[step+1] <= {kept[24:0], 1'b0};
      quotient_q[step+1] <= {quotient_q[step][21:0], fits};
      exact_q[step+1] <= exact_q[step];
      step_shift_q[step+1] <= step_shift_q[step];
    end
  end

  // rm = rne(2^46 / dn) = (floor(2^47 / dn) + 1) / 2, no tie possible
  logic [23:0] quotient_full;
  logic [23:0] rounded;

  assign quotient_full = {1'b1, quotient_q[STEPS]};
  assign rounded = {1'b0, quotient_full[23:1]} + {23'd0, quotient_full[0]};

  always_ff @(posedge clk) begin
    if (exact_q[STEPS][0]) begin
      out_mantissa <= 24'h800000;
    end else if (exact_q[STEPS][1]) begin
      out_mantissa <= 24'h400000;
    end else begin
      out_mantissa <= rounded;
    end
    out_shift <= step_shift_q[STEPS];
  end

endmodule
