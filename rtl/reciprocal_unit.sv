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

  // The fields that a stage copies from the one before it are held as the
  // complement in every other stage, counted back from the outputs, which
  // hold it too. A flop has only an inverted output, so each stage then loads
  // the one before it without an inverter.
  function automatic bit inverted(input int stage);
    return (LATENCY - 1 - stage) % 2 == 0;
  endfunction

  // valid and tag pipeline
  logic [LATENCY-1:0]              valid_q;
  logic [LATENCY:0][TAG_WIDTH-1:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  assign tag[0] = in_tag;

  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_tag
    if (inverted(stage)) begin : g_complement
      logic [TAG_WIDTH-1:0] tag_n;

      always_ff @(posedge clk) begin
        tag_n <= ~tag[stage];
      end

      assign tag[stage+1] = ~tag_n;
    end else begin : g_true
      logic [TAG_WIDTH-1:0] tag_q;

      always_ff @(posedge clk) begin
        tag_q <= tag[stage];
      end

      assign tag[stage+1] = tag_q;
    end
  end

  assign early_valid = valid_q[LATENCY-1-EARLY];
  assign early_tag = tag[LATENCY-EARLY];
  assign out_valid = valid_q[LATENCY-1];
  assign out_tag = tag[LATENCY];
  assign busy = |valid_q;

  // input register, zero taken as one
  logic [47:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= (in_value == 48'd0) ? 48'd1 : in_value;
  end

  // normalize so that bit 47 is set
  logic [5:0]  leading;
  logic [47:0] normalized;
  logic [23:0] high_q;
  logic        half_q;
  logic [22:0] low_q;
  logic [5:0]  shift_q;

  logic [5:0] value_bits;

  assign value_bits = 6'(core_tables::bit_length(64'(value_q)));

  assign leading = 6'd48 - value_bits;

  assign normalized = value_q << leading;

  always_ff @(posedge clk) begin
    high_q <= normalized[47:24];
    half_q <= normalized[23];
    low_q <= normalized[22:0];
    shift_q <= leading;
  end

  // Divisor dn = rne(xn, 24) and the first partial remainder 2^24 - dn. Bit 23
  // of dn is always set and is not stored. Both ends need no flag: dn = 2^23
  // gives a quotient of all ones, which rounds to 2^23, and dn = 2^24 wraps to
  // a divisor of 2^23 with a remainder of 0, which gives 2^22.
  logic        round_up;
  logic [23:0] divisor;

  assign round_up = half_q & ((|low_q) | high_q[0]);
  assign divisor = high_q + {23'd0, round_up};

  logic [22:0] divisor_first_n;
  logic [23:0] remainder_first_q;
  logic [5:0]  shift_first_n;

  always_ff @(posedge clk) begin
    divisor_first_n <= ~divisor[22:0];
    remainder_first_q <= (~high_q) + {23'd0, ~round_up};
    shift_first_n <= ~shift_q;
  end

  // Restoring steps for quotient bits 22 down to 0. A partial remainder stays
  // below dn, so it fits 24 bits, and step n holds only its n + 1 quotient bits.
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [22:0]   divisor_in;
    logic [23:0]   remainder_in;
    logic [5:0]    shift_in;
    logic [25:0]   difference;
    logic          fits;
    logic [23:0]   remainder_next;
    logic [step:0] quotient_next;

    logic [23:0]   remainder_q;
    logic [22:0]   divisor_out;
    logic [step:0] quotient_out;
    logic [5:0]    shift_out;

    if (step == 0) begin : g_first
      assign divisor_in = ~divisor_first_n;
      assign remainder_in = remainder_first_q;
      assign shift_in = ~shift_first_n;
      assign quotient_next = fits;
    end else begin : g_next
      assign divisor_in = g_step[step-1].divisor_out;
      assign remainder_in = g_step[step-1].remainder_q;
      assign shift_in = g_step[step-1].shift_out;
      assign quotient_next = {g_step[step-1].quotient_out, fits};
    end

    assign difference = {1'b0, remainder_in, 1'b0} - {2'b01, divisor_in};
    assign fits = ~difference[25];
    assign remainder_next = fits ? difference[23:0] : {remainder_in[22:0], 1'b0};

    always_ff @(posedge clk) begin
      remainder_q <= remainder_next;
    end

    if (inverted(step + 3)) begin : g_complement
      logic [22:0]   divisor_n;
      logic [step:0] quotient_n;
      logic [5:0]    shift_n;

      always_ff @(posedge clk) begin
        divisor_n <= ~divisor_in;
        quotient_n <= ~quotient_next;
        shift_n <= ~shift_in;
      end

      assign divisor_out = ~divisor_n;
      assign quotient_out = ~quotient_n;
      assign shift_out = ~shift_n;
    end else begin : g_true
      logic [22:0]   divisor_q;
      logic [step:0] quotient_q;
      logic [5:0]    shift_q;

      always_ff @(posedge clk) begin
        divisor_q <= divisor_in;
        quotient_q <= quotient_next;
        shift_q <= shift_in;
      end

      assign divisor_out = divisor_q;
      assign quotient_out = quotient_q;
      assign shift_out = shift_q;
    end
  end

  // rm = rne(2^46 / dn) = (floor(2^47 / dn) + 1) / 2, no tie possible
  logic [23:0] quotient_full;
  logic [23:0] rounded;
  logic [22:0] mantissa_q;
  logic [5:0]  out_shift_n;

  assign quotient_full = {1'b1, g_step[STEPS-1].quotient_out};
  assign rounded = {1'b0, quotient_full[23:1]} + {23'd0, quotient_full[0]};

  always_ff @(posedge clk) begin
    mantissa_q <= rounded[22:0];
    out_shift_n <= ~g_step[STEPS-1].shift_out;
  end

  // rm lies in [2^22, 2^23], so bit 23 is set exactly when bit 22 is clear and is not stored
  assign out_mantissa = {~mantissa_q[22], mantissa_q};
  assign out_shift = ~out_shift_n;

endmodule
