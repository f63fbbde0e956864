module bin_power_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  // numerator totals of the lanes
  input  logic [LANES-1:0]       capture,
  input  logic [LANES-1:0][47:0] capture_re,
  input  logic [LANES-1:0][47:0] capture_im,

  // one bin a cycle, with its denominator reciprocal
  input  logic                   start_valid,
  input  logic [1:0]             start_lane,
  input  logic [6:0]             start_bin,
  input  logic [23:0]            start_multiplier,
  input  logic [10:0]            start_offset,

  // complex product through the scale unit
  output logic                   scale_valid,
  output logic [15:0]            scale_re,
  output logic [15:0]            scale_im,
  output logic [23:0]            scale_multiplier,
  output logic [17:0]            scale_tag,
  input  logic                   product_valid,
  input  logic [39:0]            product_re,
  input  logic [39:0]            product_im,
  input  logic [17:0]            product_tag,

  // bin word
  output logic                   write_valid,
  output logic [6:0]             write_bin,
  output logic [63:0]            write_word,
  output logic                   saturated,
  output logic                   busy,

  // bounds for the next covariance
  input  logic                   track_clear,
  input  logic [4:0]             dict_bits,
  output logic                   track_any,
  output logic [11:0]            track_maximum,
  output logic [8:0][7:0]        track_totals
);

  // numerator totals, below 2^46 in magnitude by the arithmetic bounds
  logic [LANES-1:0][46:0] raw_re_q;
  logic [LANES-1:0][46:0] raw_im_q;
  logic [LANES-1:0]       raw_full_q;

  for (genvar l = 0; l < LANES; l++) begin : g_raw
    logic raw_clk;

    clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (capture[l]),
      .test_enable (scan_en),
      .gclk        (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_re_q[l] <= capture_re[l][46:0];
      raw_im_q[l] <= capture_im[l][46:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        raw_full_q[l] <= 1'b0;
      end else if (capture[l]) begin
        raw_full_q[l] <= 1'b1;
      end else if (start_valid && start_lane == 2'(l)) begin
        raw_full_q[l] <= 1'b0;
      end
    end

    // a total must be taken before the lane delivers the next one
    always_ff @(posedge clk) begin
      if (rst_sync_n && capture[l]) begin
        assert (!raw_full_q[l] || (start_valid && start_lane == 2'(l)));
      end
    end
  end

  // One normalizer serves both normalizations. A burst of at most four bins
  // normalizes its numerators first, and their products return from the
  // scale unit after the burst, so the two uses never meet.
  logic        product;
  logic [46:0] normalize_re;
  logic [46:0] normalize_im;
  logic [10:0] normalize_offset;
  logic [15:0] normalized_re;
  logic [15:0] normalized_im;
  logic [7:0]  normalized_exponent;
  logic        normalized_saturated;

  assign product = product_valid;
  assign normalize_re = product ? 47'($signed(product_re)) : raw_re_q[start_lane];
  assign normalize_im = product ? 47'($signed(product_im)) : raw_im_q[start_lane];
  assign normalize_offset = product ? product_tag[10:0] : 11'd0;

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(product_valid && start_valid));
    end
  end

  amplitude_normalizer #(.WIDTH(47)) u_normalizer (
    .clk           (clk),
    .in_re         (normalize_re),
    .in_im         (normalize_im),
    .in_offset     (normalize_offset),
    .out_re        (normalized_re),
    .out_im        (normalized_im),
    .out_exponent  (normalized_exponent),
    .out_saturated (normalized_saturated)
  );

  localparam int NORMALIZE = 3;

  logic [NORMALIZE-1:0]        numerator_valid_q;
  logic [NORMALIZE-1:0]        amplitude_valid_q;
  logic [NORMALIZE-1:0][6:0]   bin_q;
  logic [NORMALIZE-1:0][23:0]  multiplier_delay;
  logic [NORMALIZE-1:0][10:0]  offset_delay;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      numerator_valid_q <= '0;
      amplitude_valid_q <= '0;
    end else begin
      numerator_valid_q <= {numerator_valid_q[NORMALIZE-2:0], start_valid};
      amplitude_valid_q <= {amplitude_valid_q[NORMALIZE-2:0], product_valid};
    end
  end

  // The bin keeps its polarity. It passes these stages twice, as the tag of
  // the numerator and then of its product, so a fault that inverts a bit in
  // a stage cancels out and no test can see it.
  always_ff @(posedge clk) begin
    bin_q <= {bin_q[NORMALIZE-2:0], product ? product_tag[17:11] : start_bin};
  end

  // Stages alternate in polarity from an inverted last stage, so that each
  // stage loads from the inverted output of the one before.
  for (genvar k = 0; k < NORMALIZE; k++) begin : g_delay
    logic [23:0] multiplier_in;
    logic [10:0] offset_in;

    if (k == 0) begin : g_first
      assign multiplier_in = start_multiplier;
      assign offset_in = start_offset;
    end else begin : g_next
      assign multiplier_in = multiplier_delay[k-1];
      assign offset_in = offset_delay[k-1];
    end

    if ((NORMALIZE - 1 - k) % 2 == 0) begin : g_inverted
      logic [23:0] multiplier_n;
      logic [10:0] offset_n;

      always_ff @(posedge clk) begin
        multiplier_n <= ~multiplier_in;
        offset_n <= ~offset_in;
      end

      assign multiplier_delay[k] = ~multiplier_n;
      assign offset_delay[k] = ~offset_n;
    end else begin : g_plain
      logic [23:0] multiplier_q;
      logic [10:0] offset_q;

      always_ff @(posedge clk) begin
        multiplier_q <= multiplier_in;
        offset_q <= offset_in;
      end

      assign multiplier_delay[k] = multiplier_q;
      assign offset_delay[k] = offset_q;
    end
  end

  // P = (nI + j nQ) rmD through the scale unit
  assign scale_valid = numerator_valid_q[NORMALIZE-1];
  assign scale_re = normalized_re;
  assign scale_im = normalized_im;
  assign scale_multiplier = multiplier_delay[NORMALIZE-1];
  assign scale_tag = {bin_q[NORMALIZE-1], offset_delay[NORMALIZE-1] + {{3{normalized_exponent[7]}}, normalized_exponent}};

  logic [15:0] amplitude_re;
  logic [15:0] amplitude_im;
  logic [7:0]  amplitude_exponent;
  logic        amplitude_saturated;

  assign amplitude_re = normalized_re;
  assign amplitude_im = normalized_im;
  assign amplitude_exponent = normalized_exponent;
  assign amplitude_saturated = normalized_saturated;

  // power mantissa p24 = rne(I^2 + Q^2, 7)
  logic        square_valid_q;
  logic [6:0]  square_bin_q;
  logic [31:0] square_re_q;
  logic [31:0] square_im_q;
  logic [31:0] square_re;
  logic [31:0] square_im;
  logic [15:0] square_amplitude_re_q;
  logic [15:0] square_amplitude_im_q;
  logic [7:0]  square_exponent_q;
  logic        square_saturated_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      square_valid_q <= 1'b0;
    end else begin
      square_valid_q <= amplitude_valid_q[NORMALIZE-1];
    end
  end

  assign square_re = core_tables::square(amplitude_re);
  assign square_im = core_tables::square(amplitude_im);

  always_ff @(posedge clk) begin
    square_bin_q <= bin_q[NORMALIZE-1];
    square_re_q <= square_re;
    square_im_q <= square_im;
    square_amplitude_re_q <= amplitude_re;
    square_amplitude_im_q <= amplitude_im;
    square_exponent_q <= amplitude_exponent;
    square_saturated_q <= amplitude_saturated;
  end

  logic        track_valid_q;
  logic [31:0] power_sum;
  logic [31:0] power_truncated;
  logic        power_round_up;

  assign power_sum = square_re_q + square_im_q;

  round_nearest_even #(.WIDTH(32), .SHIFT_WIDTH(3)) u_power_round (
    .value     (power_sum),
    .shift     (3'd7),
    .truncated (power_truncated),
    .guard     (),
    .sticky    (),
    .round_up  (power_round_up)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      write_valid <= square_valid_q;
      saturated <= square_valid_q & square_saturated_q;
    end
  end

  // the word is held inverted for the bank pins and to load from the plain copies above
  logic [63:0] write_word_n;

  always_ff @(posedge clk) begin
    write_bin <= square_bin_q;
    write_word_n <= ~{power_truncated[23:0] + {23'd0, power_round_up}, square_exponent_q, square_amplitude_im_q, square_amplitude_re_q};
  end

  assign write_word = ~write_word_n;

  assign busy = (|numerator_valid_q) | (|amplitude_valid_q) | square_valid_q | write_valid | track_valid_q;

  // T = 2E + 7 + max(0, blen(p24) + la - 15) of every written bin
  logic [23:0]        power;
  logic [7:0]         exponent_q;
  logic [4:0]         power_bits;
  logic signed [11:0] trim;
  logic signed [11:0] bound;
  logic signed [11:0] bound_q;

  assign power = write_word[63:40];
  assign exponent_q = write_word[39:32];

  assign power_bits = 5'(core_tables::bit_length(64'(power)));

  assign trim = $signed({7'd0, power_bits}) + $signed({7'd0, dict_bits}) - 12'sd15;
  assign bound = $signed({{3{exponent_q[7]}}, exponent_q, 1'b0}) + 12'sd7 + ((trim > 12'sd0) ? trim : 12'sd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      track_valid_q <= 1'b0;
    end else begin
      track_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    bound_q <= bound;
  end

  // Counts of L = T - (T_max - 8) from 0 to 8, kept against the running
  // maximum as running totals: entry v counts the bins at L <= v. A new
  // maximum then moves every total down with a multiplexer, where plain
  // counts would need an adder to merge the counts falling below L = 0.
  logic signed [11:0] rise;
  logic signed [11:0] level;
  logic [3:0]         step;
  logic [8:0][7:0]    moved;

  assign rise = bound_q - $signed(track_maximum);
  assign level = rise + 12'sd8;
  assign step = (rise > 12'sd8) ? 4'd8 : rise[3:0];

  // total v moves to total v + step, or to the last one past the end
  always_comb begin
    for (int v = 0; v < 9; v++) begin
      moved[v] = track_totals[8];
      for (int u = v; u < 9; u++) begin
        if (4'(u - v) == step) begin
          moved[v] = track_totals[u];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || track_clear) begin
      track_any <= 1'b0;
    end else if (track_valid_q) begin
      track_any <= 1'b1;
    end
  end

  logic track_clk;

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_valid_q),
    .test_enable (scan_en),
    .gclk        (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (!track_any) begin
      track_maximum <= bound_q;
      track_totals <= '0;
      track_totals[8] <= 8'd1;
    end else if (rise > 12'sd0) begin
      track_maximum <= bound_q;
      track_totals <= moved;
      track_totals[8] <= moved[8] + 8'd1;
    end else begin
      for (int v = 0; v < 9; v++) begin
        track_totals[v] <= track_totals[v] + 8'($signed(12'(v)) >= level);
      end
    end
  end

endmodule
