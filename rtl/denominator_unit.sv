module denominator_unit #(
  parameter int LANES = 4,
  parameter int DEPTH = 3,
  parameter int PAIR_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  // one row of every lane's bin
  input  logic                   push_valid,
  input  logic [LANES-1:0][31:0] push_values,
  input  logic [3:0]             push_row,
  input  logic                   push_set,
  input  logic [PAIR_BITS-1:0]   push_pair,

  input  logic [15:0][23:0]      pivot_mantissa,
  input  logic [15:0][5:0]       pivot_shift,

  output logic                   out_valid,
  output logic [47:0]            out_value,
  output logic [6:0]             out_bin,
  output logic                   busy
);

  localparam int POINTER = $clog2(DEPTH);

  // queue of rows, one lane taken a cycle
  logic [DEPTH-1:0][LANES-1:0][31:0] values_q;
  logic [DEPTH-1:0][3:0]             row_q;
  logic [DEPTH-1:0]                  set_q;
  logic [DEPTH-1:0][PAIR_BITS-1:0]  pair_q;
  logic [POINTER-1:0]                head_q;
  logic [POINTER-1:0]                tail_q;
  logic [POINTER:0]                  count_q;
  logic [1:0]                        lane_q;
  logic                              take;
  logic                              pop;

  assign take = count_q != '0;
  assign pop = take & (lane_q == 2'(LANES - 1));

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_valid && tail_q == POINTER'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      values_q[e] <= push_values;
      row_q[e] <= push_row;
      set_q[e] <= push_set;
      pair_q[e] <= push_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      lane_q <= 2'd0;
    end else begin
      if (push_valid) begin
        tail_q <= (tail_q == POINTER'(DEPTH - 1)) ? '0 : tail_q + POINTER'(1);
      end
      if (pop) begin
        head_q <= (head_q == POINTER'(DEPTH - 1)) ? '0 : head_q + POINTER'(1);
      end
      count_q <= count_q + (POINTER+1)'(push_valid) - (POINTER+1)'(pop);
      if (take) begin
        lane_q <= pop ? 2'd0 : lane_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n && push_valid) begin
      assert (count_q != (POINTER+1)'(DEPTH) || pop);
    end
  end

  // stage 0: one value out of the queue
  logic        valid_s0_q;
  logic [31:0] value_s0_q;
  logic [3:0]  row_s0_q;
  logic [1:0]  lane_s0_q;
  logic        set_s0_q;
  logic [PAIR_BITS-1:0] pair_s0_q;

  // head row, chosen among the rows that exist
  logic [LANES-1:0][31:0] head_values;
  logic [3:0]             head_row;
  logic                   head_set;
  logic [PAIR_BITS-1:0]   head_pair;

  always_comb begin
    head_values = values_q[0];
    head_row = row_q[0];
    head_set = set_q[0];
    head_pair = pair_q[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (head_q == POINTER'(e)) begin
        head_values = values_q[e];
        head_row = row_q[e];
        head_set = set_q[e];
        head_pair = pair_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    value_s0_q <= head_values[lane_q];
    row_s0_q <= head_row;
    lane_s0_q <= lane_q;
    set_s0_q <= head_set;
    pair_s0_q <= head_pair;
  end

  // Stage 1: |w|^2 and the pivot reciprocal of the row. The tags of stages 1
  // and 3 hold the complement, so that every tag register loads the inverted
  // flop output of the stage before it without an inverter.
  logic        valid_s1_q;
  logic [31:0] magnitude_s1_q;
  logic [23:0] mantissa_s1_q;
  logic [4:0]  round_s1_q;
  logic [3:0]  row_s1_n;
  logic [1:0]  lane_s1_n;
  logic        set_s1_n;
  logic [PAIR_BITS-1:0] pair_s1_n;

  always_ff @(posedge clk) begin
    magnitude_s1_q <= core_tables::square(value_s0_q[15:0]) + core_tables::square(value_s0_q[31:16]);
    mantissa_s1_q <= pivot_mantissa[row_s0_q];
    round_s1_q <= 5'(6'd49 - pivot_shift[row_s0_q]);
    row_s1_n <= ~row_s0_q;
    lane_s1_n <= ~lane_s0_q;
    set_s1_n <= ~set_s0_q;
    pair_s1_n <= ~pair_s0_q;
  end

  // stage 2 and 3: product from four 32 x 6 partial products
  logic            valid_s2_q;
  logic [3:0][37:0] partial_s2_q;
  logic [4:0]  round_s2_q;
  logic [3:0]  row_s2_q;
  logic [1:0]  lane_s2_q;
  logic        set_s2_q;
  logic [PAIR_BITS-1:0] pair_s2_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      partial_s2_q[n] <= magnitude_s1_q * mantissa_s1_q[6*n+:6];
    end
    round_s2_q <= round_s1_q;
    row_s2_q <= ~row_s1_n;
    lane_s2_q <= ~lane_s1_n;
    set_s2_q <= ~set_s1_n;
    pair_s2_q <= ~pair_s1_n;
  end

  logic        valid_s3_q;
  logic [47:0] product_s3_q;
  logic [56:0] product;
  logic [4:0]  round_s3_q;
  logic [3:0]  row_s3_n;
  logic [1:0]  lane_s3_n;
  logic        set_s3_n;
  logic [PAIR_BITS-1:0] pair_s3_n;

  // Pivots are below 2^16, so the shift 58 - s lies in 11 to 26. The low ten
  // bits only feed the sticky bit, and 49 - s fits five bits.
  assign product = 57'(partial_s2_q[0]) + (57'(partial_s2_q[1]) << 6) + (57'(partial_s2_q[2]) << 12) + (57'(partial_s2_q[3]) << 18);

  always_ff @(posedge clk) begin
    product_s3_q <= {product[56:10], |product[9:0]};
    round_s3_q <= round_s2_q;
    row_s3_n <= ~row_s2_q;
    lane_s3_n <= ~lane_s2_q;
    set_s3_n <= ~set_s2_q;
    pair_s3_n <= ~pair_s2_q;
  end

  // stage 4: term shifted by 58 - s, rounded into the total
  logic [47:0] term;
  logic        term_up;
  logic        valid_s4_q;
  logic [47:0] term_s4_q;
  logic        term_up_s4_q;
  logic [3:0]  row_s4_q;
  logic [1:0]  lane_s4_q;
  logic        set_s4_q;
  logic [PAIR_BITS-1:0] pair_s4_q;

  round_nearest_even #(.WIDTH(48), .SHIFT_WIDTH(5)) u_term_round (
    .value     (product_s3_q),
    .shift     (round_s3_q),
    .truncated (term),
    .guard     (),
    .sticky    (),
    .round_up  (term_up)
  );

  always_ff @(posedge clk) begin
    term_s4_q <= term[47:0];
    term_up_s4_q <= term_up;
    row_s4_q <= ~row_s3_n;
    lane_s4_q <= ~lane_s3_n;
    set_s4_q <= ~set_s3_n;
    pair_s4_q <= ~pair_s3_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_s0_q <= 1'b0;
      valid_s1_q <= 1'b0;
      valid_s2_q <= 1'b0;
      valid_s3_q <= 1'b0;
      valid_s4_q <= 1'b0;
    end else begin
      valid_s0_q <= take;
      valid_s1_q <= valid_s0_q;
      valid_s2_q <= valid_s1_q;
      valid_s3_q <= valid_s2_q;
      valid_s4_q <= valid_s3_q;
    end
  end

  // stage 5: per-bin totals, two bins a lane
  logic [LANES-1:0][1:0][46:0] total_q;
  logic [46:0]                 total;

  // a denominator stays below 2^47
  assign total = ((row_s4_q == 4'd0) ? 47'd0 : total_q[lane_s4_q][set_s4_q]) + term_s4_q[46:0] + {46'd0, term_up_s4_q};

  for (genvar b = 0; b < 2 * LANES; b++) begin : g_total
    logic total_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid_s4_q && {lane_s4_q, set_s4_q} == 3'(b)),
      .test_enable (scan_en),
      .gclk        (total_clk)
    );

    always_ff @(posedge total_clk) begin
      total_q[b / 2][b % 2] <= total;
    end
  end

  // bin LANES (2 pair + set) + lane, none past 127
  logic [7:0] bin;

  assign bin = 8'(LANES * (2 * int'(pair_s4_q) + int'(set_s4_q)) + int'(lane_s4_q));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_s4_q & (row_s4_q == 4'd15) & (bin < 8'd128);
    end
  end

  always_ff @(posedge clk) begin
    out_value <= {1'b0, total};
    out_bin <= bin[6:0];
  end

  assign busy = take | valid_s0_q | valid_s1_q | valid_s2_q | valid_s3_q | valid_s4_q | out_valid;

endmodule
