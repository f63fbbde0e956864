module factor_pass #(
  parameter int LANES = 4,
  localparam int MOST_ROUNDS = lane_tables::rounds(LANES),
  localparam int ROUND_BITS = $clog2(MOST_ROUNDS),
  localparam int STORE_BITS = $clog2(lane_tables::store_entries(LANES))
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  busy,

  input  logic [3:0]            factor_bits,
  input  logic [15:0]           floor,
  input  logic [3:0]            z_load_shift,
  input  logic [3:0]            z_product_shift,
  input  logic [5:0]            z_round_shift,

  // terms, three cycles ahead of the lanes
  output core_tables::term_t    term,
  output logic                  fac_re,
  output logic [6:0]            fac_raddr,

  // lane outputs with their term tag
  input  logic [LANES-1:0]      out_valid,
  input  logic [2:0]            out_kind,
  input  logic [11:0]           out_tag,
  input  logic [11:0]           next_tag,
  input  logic [LANES-1:0][15:0] out_re,
  input  logic [LANES-1:0][15:0] out_im,
  input  logic [LANES-1:0]      out_sat,
  input  logic [LANES-1:0][47:0] acc_re,
  output logic [LANES-1:0]      store_write,
  output logic [LANES-1:0][STORE_BITS-1:0] store_write_index,

  // covariance entries in, G = L D out
  output logic                  cov_re,
  output logic [6:0]            cov_raddr,
  input  logic [63:0]           cov_rdata,
  output logic                  cov_we,
  output logic [6:0]            cov_waddr,
  output logic [63:0]           cov_wdata,
  output logic [LANES-1:0]      entry_load,
  output logic [2:0]            entry_slot,
  output logic [31:0]           entry_value,

  // pivots and their reciprocals
  input  logic [15:0][15:0]     diagonals,
  input  logic [15:0][23:0]     mantissas,
  input  logic [15:0][5:0]      shifts,
  output logic                  pivot_write,
  output logic [3:0]            pivot_index,
  output logic [15:0]           pivot_value,
  output logic                  reciprocal_in_valid,
  output logic [47:0]           reciprocal_in_value,
  output logic [3:0]            reciprocal_in_index,
  input  logic                  reciprocal_early,
  input  logic [3:0]            reciprocal_early_index,
  input  logic                  reciprocal_out,
  input  logic [3:0]            reciprocal_out_index,
  input  logic [23:0]           reciprocal_mantissa,
  input  logic [5:0]            reciprocal_shift,

  // L16 and q16 through the scale unit
  output logic                  scale_valid,
  output logic [15:0]           scale_re,
  output logic [15:0]           scale_im,
  output logic [23:0]           scale_multiplier,
  output logic [5:0]            scale_shift,
  output logic [8:0]            scale_tag,
  input  logic                  scale_out_valid,
  input  logic [15:0]           scale_out_re,
  input  logic [15:0]           scale_out_im,
  input  logic                  scale_out_saturated,
  input  logic [8:0]            scale_out_tag,
  output logic                  last_capture,
  output logic                  fac_we,
  output logic [6:0]            fac_waddr,
  output logic [63:0]           fac_wdata,

  // z16, then q16
  input  logic [15:0][31:0]     quotients,
  output logic                  quotient_write,
  output logic [3:0]            quotient_index,
  output logic [31:0]           quotient_value,
  output logic [3:0]            quotient_lane_shift,
  output logic                  quotients_ready,
  output logic [5:0]            quotient_maximum,

  output logic                  saturated,
  output logic                  pivot_clamped
);

  import core_tables::*;

  typedef enum logic [2:0] {
    IDLE,
    EARLY,
    WAIT_LAST,
    ROUNDS,
    SNAPSHOT,
    FINISHED
  } state_t;

  state_t     state_q;
  logic [3:0] column_q;
  logic [ROUND_BITS-1:0] round_q;
  logic [3:0] step_q;
  logic       emit;

  // position of a row among its lane's rows, in as many bits as the lane needs
  function automatic logic [2:0] lane_position(input int l, input logic [3:0] position);
    lane_position = (lane_tables::lane_rows(LANES, 2'(l)) > 4) ? position[2:0] : {1'b0, position[1:0]};
  endfunction

  // column schedule: a lane's rows at or below the column, one a round
  logic [LANES-1:0][3:0] first_position;
  logic [LANES-1:0][3:0] lane_rows;
  logic [3:0]            rounds;

  for (genvar l = 0; l < LANES; l++) begin : g_position
    assign first_position[l] = lane_tables::rows_below(LANES, {2'(l), column_q});
    assign lane_rows[l] = lane_tables::lane_rows(LANES, 2'(l));
  end

  always_comb begin
    rounds = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_rows[l] - first_position[l] > rounds) begin
        rounds = lane_rows[l] - first_position[l];
      end
    end
  end

  // prefetch of column entries C_ij into the lanes' dictionary registers
  logic       fetch_start;
  logic       fetch_busy_q;
  logic [3:0] fetch_column_q;
  logic [3:0] fetch_row_q;
  logic       fetch_done_q;
  logic       fetch_issue;
  logic       scale_read;

  // critical L16 of the next column, captured in the last register
  logic       last_ready_q;
  localparam int LAST_DELAY = SCALE_LATENCY - 2;

  logic [LAST_DELAY-1:0] last_pipe_q;

  // term generation
  logic       last_round;
  logic [3:0] row_of_lane [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_row
    logic [3:0] position;

    assign position = first_position[l] + 4'(round_q);
    assign row_of_lane[l] = lane_tables::lane_row(LANES, {2'(l), lane_position(l, position)});
  end

  assign last_round = 4'(round_q) + 4'd1 >= rounds;

  logic       load;
  logic [3:0] product;
  logic       ready;

  assign load = step_q == 4'd0;
  assign product = step_q - 4'd1;

  always_comb begin
    term = '0;
    emit = 1'b0;
    fac_re = 1'b0;
    fac_raddr = 7'd0;
    fetch_start = 1'b0;
    ready = 1'b0;
    case (state_q)
      EARLY, WAIT_LAST, ROUNDS: begin
        if (state_q == EARLY) begin
          ready = fetch_done_q | ~load;
        end else if (state_q == WAIT_LAST) begin
          ready = last_ready_q;
        end else begin
          ready = 1'b1;
        end
        if (ready) begin
          emit = 1'b1;
          for (int l = 0; l < LANES; l++) begin
            term.valid[l] = first_position[l] + 4'(round_q) < lane_rows[l];
            term.store_index[l] = lane_tables::row_base(LANES, row_of_lane[l]) + 6'(product);
            if (load && row_of_lane[l] == column_q) begin
              term.own_source[l] = OWN_AUX;
            end else if (load) begin
              term.own_source[l] = OWN_DICTIONARY;
            end else begin
              term.own_source[l] = OWN_STORE;
            end
            term.own_slot[l] = 3'(round_q);
          end
          term.first = load;
          term.last = step_q == column_q;
          term.negate = ~load;
          term.round_shift = 6'(factor_bits);
          term.shared_conj = 1'b1;
          term.aux_source = AUX_DIAGONAL;
          term.aux_index = column_q;
          term.kind = KIND_FACTOR;
          term.tag = {5'd0, 3'(round_q), column_q};
          if (load) begin
            term.shared_source = SHARED_CONSTANT;
            term.shared_index = factor_bits;
          end else if (product == column_q - 4'd1) begin
            term.shared_source = SHARED_LAST;
          end else begin
            term.shared_source = SHARED_FACTOR;
            term.shared_half = factor_half(column_q, product);
            fac_re = 1'b1;
            fac_raddr = factor_address(column_q, product);
          end
          if (state_q == ROUNDS && load && last_round && column_q != 4'd15) begin
            fetch_start = 1'b1;
          end
          if (state_q == WAIT_LAST && rounds == 4'd1 && column_q != 4'd15) begin
            fetch_start = 1'b1;
          end
        end
      end
      SNAPSHOT: begin
        emit = 1'b1;
        term.valid = 4'b0001;
        term.own_source[0] = OWN_AUX;
        term.first = load;
        term.last = step_q == column_q;
        term.negate = ~load;
        term.shift = load ? 4'd0 : z_product_shift;
        term.round_shift = z_round_shift;
        term.kind = KIND_SNAPSHOT;
        term.tag = {8'd0, column_q};
        if (load) begin
          term.aux_source = AUX_SNAPSHOT;
          term.aux_index = column_q;
          term.shared_source = SHARED_CONSTANT;
          term.shared_index = z_load_shift;
        end else begin
          term.aux_source = AUX_QUOTIENT;
          term.aux_index = product;
          if (product == column_q - 4'd1) begin
            term.shared_source = SHARED_LAST;
          end else begin
            term.shared_source = SHARED_FACTOR;
            term.shared_half = factor_half(column_q, product);
            fac_re = 1'b1;
            fac_raddr = factor_address(column_q, product);
          end
        end
      end
      default: ;
    endcase
  end

  // column state machine
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
      column_q <= 4'd0;
      round_q <= '0;
      step_q <= 4'd0;
    end else if (start) begin
      state_q <= SNAPSHOT;
      column_q <= 4'd0;
      round_q <= '0;
      step_q <= 4'd0;
    end else if (emit) begin
      case (state_q)
        EARLY: begin
          if (step_q + 4'd1 == column_q) begin
            state_q <= WAIT_LAST;
          end
          step_q <= step_q + 4'd1;
        end
        WAIT_LAST: begin
          if (rounds == 4'd1) begin
            state_q <= SNAPSHOT;
          end else begin
            state_q <= ROUNDS;
            round_q <= ROUND_BITS'(1);
          end
          step_q <= 4'd0;
        end
        ROUNDS: begin
          if (step_q == column_q) begin
            step_q <= 4'd0;
            if (last_round) begin
              state_q <= SNAPSHOT;
              round_q <= '0;
            end else begin
              round_q <= round_q + ROUND_BITS'(1);
            end
          end else begin
            step_q <= step_q + 4'd1;
          end
        end
        SNAPSHOT: begin
          if (step_q == column_q) begin
            step_q <= 4'd0;
            if (column_q == 4'd15) begin
              state_q <= FINISHED;
            end else begin
              state_q <= EARLY;
              column_q <= column_q + 4'd1;
            end
          end else begin
            step_q <= step_q + 4'd1;
          end
        end
        default: ;
      endcase
    end
  end

  assign busy = (state_q != IDLE) & (state_q != FINISHED);

  // prefetch engine, yielding the read port to the scaling reads
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_busy_q <= 1'b0;
      fetch_done_q <= 1'b0;
      fetch_column_q <= 4'd0;
      fetch_row_q <= 4'd0;
    end else if (start) begin
      fetch_busy_q <= 1'b1;
      fetch_done_q <= 1'b0;
      fetch_column_q <= 4'd1;
      fetch_row_q <= 4'd2;
    end else if (fetch_start) begin
      // column 15 has no entry below its pivot
      fetch_busy_q <= column_q != 4'd14;
      fetch_done_q <= column_q == 4'd14;
      fetch_column_q <= column_q + 4'd1;
      fetch_row_q <= column_q + 4'd2;
    end else if (fetch_issue) begin
      fetch_row_q <= fetch_row_q + 4'd1;
      if (fetch_row_q == 4'd15) begin
        fetch_busy_q <= 1'b0;
        fetch_done_q <= 1'b1;
      end
    end else if (emit && state_q == EARLY && step_q == 4'd0) begin
      fetch_done_q <= 1'b0;
    end
  end

  assign fetch_issue = fetch_busy_q & ~scale_read;

  logic [1:0]       fetch_pipe_q;
  logic [1:0][3:0]  fetch_pipe_row_q;
  logic [1:0][3:0]  fetch_pipe_column_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_pipe_q <= 2'd0;
    end else begin
      fetch_pipe_q <= {fetch_pipe_q[0], fetch_issue};
    end
  end

  always_ff @(posedge clk) begin
    fetch_pipe_row_q <= {fetch_pipe_row_q[0], fetch_row_q};
    fetch_pipe_column_q <= {fetch_pipe_column_q[0], fetch_column_q};
  end

  logic [3:0] arrived_row;
  logic [3:0] arrived_column;
  logic       arrived_half;

  assign arrived_row = fetch_pipe_row_q[1];
  assign arrived_column = fetch_pipe_column_q[1];
  assign arrived_half = lane_tables::entry_half(LANES, {arrived_row, arrived_column});

  // round of column j in which row i is formed
  function automatic logic [2:0] row_round(input logic [3:0] i, input logic [3:0] j);
    row_round = 3'(lane_tables::row_position(LANES, i) - 3'(lane_tables::rows_below(LANES, {lane_tables::row_lane(LANES, i), j})));
  endfunction

  always_comb begin
    entry_load = '0;
    if (fetch_pipe_q[1]) begin
      entry_load[lane_tables::row_lane(LANES, arrived_row)] = 1'b1;
    end
  end

  assign entry_slot = row_round(arrived_row, arrived_column);
  assign entry_value = arrived_half ? cov_rdata[63:32] : cov_rdata[31:0];

  // pivot: round, saturate, clamp to the floor, then the reciprocal
  logic        pivot_lane_valid;
  logic [47:0] pivot_total;
  logic [3:0]  out_column;
  logic [2:0]  out_round;
  logic [3:0]  out_rows [LANES];
  logic [1:0]  pivot_lane;

  assign out_column = out_tag[3:0];
  assign out_round = out_tag[6:4];

  for (genvar l = 0; l < LANES; l++) begin : g_out_row
    logic [3:0] position;

    assign position = lane_tables::rows_below(LANES, {2'(l), out_column}) + 4'(out_round);
    assign out_rows[l] = lane_tables::lane_row(LANES, {2'(l), lane_position(l, position)});
  end

  assign pivot_lane = lane_tables::row_lane(LANES, out_column);
  assign pivot_lane_valid = (out_kind == KIND_FACTOR) & out_valid[pivot_lane] & (out_round == 3'd0);
  assign pivot_total = acc_re[pivot_lane];

  logic [47:0] pivot_truncated;
  logic        pivot_round_up;
  logic        shifted_valid_q;
  logic [47:0] shifted_q;
  logic        shifted_round_up_q;
  logic [3:0]  shifted_index_q;

  round_nearest_even #(.WIDTH(48), .SHIFT_WIDTH(6)) u_pivot_round (
    .value     (pivot_total),
    .shift     (6'(factor_bits)),
    .truncated (pivot_truncated),
    .guard     (),
    .sticky    (),
    .round_up  (pivot_round_up)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      shifted_valid_q <= 1'b0;
    end else begin
      shifted_valid_q <= pivot_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    shifted_q <= pivot_truncated;
    shifted_round_up_q <= pivot_round_up;
    shifted_index_q <= out_column;
  end

  logic [15:0] pivot_saturated;
  logic        pivot_overflow;

  saturate16 #(.WIDTH(48)) u_pivot_saturate (
    .value     (shifted_q + {47'd0, shifted_round_up_q}),
    .result    (pivot_saturated),
    .saturated (pivot_overflow)
  );

  // the pivot of column 0 is C_00 itself
  logic        rounded_valid_q;
  logic [15:0] rounded_q;
  logic [3:0]  rounded_index_q;
  logic        rounded_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rounded_valid_q <= 1'b0;
    end else begin
      rounded_valid_q <= start | shifted_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rounded_q <= diagonals[0];
      rounded_index_q <= 4'd0;
      rounded_overflow_q <= 1'b0;
    end else begin
      rounded_q <= pivot_saturated;
      rounded_index_q <= shifted_index_q;
      rounded_overflow_q <= pivot_overflow;
    end
  end

  logic clamp;

  assign clamp = rounded_q[15] | (rounded_q <= floor);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pivot_write <= 1'b0;
    end else begin
      pivot_write <= rounded_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pivot_index <= rounded_index_q;
    pivot_value <= clamp ? floor : rounded_q;
  end

  assign reciprocal_in_valid = pivot_write;
  assign reciprocal_in_value = {32'd0, pivot_value};
  assign reciprocal_in_index = pivot_index;

  // scaling pass of a column after its pivot reciprocal
  logic       scaling_q;
  logic [3:0] scaling_column_q;
  logic [3:0] scaling_row_q;
  logic       maximum_pass_q;
  logic       quotient_pass_q;
  logic [4:0] quotient_row_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scaling_q <= 1'b0;
      scaling_column_q <= 4'd0;
      scaling_row_q <= 4'd0;
    end else if (reciprocal_early && reciprocal_early_index != 4'd15) begin
      scaling_q <= reciprocal_early_index < 4'd14;
      scaling_column_q <= reciprocal_early_index;
      scaling_row_q <= reciprocal_early_index + 4'd2;
    end else if (scaling_q) begin
      if (scaling_row_q == 4'd15) begin
        scaling_q <= 1'b0;
      end
      scaling_row_q <= scaling_row_q + 4'd1;
    end
  end

  // the early signal itself issues the first read of the column
  logic       scale_read_first;
  logic [3:0] read_row;
  logic [3:0] read_column;

  assign scale_read_first = reciprocal_early & (reciprocal_early_index != 4'd15);
  assign scale_read = scale_read_first | scaling_q;
  assign read_column = scale_read_first ? reciprocal_early_index : scaling_column_q;
  assign read_row = scale_read_first ? reciprocal_early_index + 4'd1 : scaling_row_q;

  // G of column 0 is C itself, and later columns alternate between two areas
  // from word 64, two words a round
  localparam int G_AREA = 2 * MOST_ROUNDS;

  logic [6:0] g_address;
  logic [1:0] read_lane;

  assign read_lane = lane_tables::row_lane(LANES, read_row);
  assign g_address = 7'd64 + (read_column[0] ? 7'(G_AREA) : 7'd0) + {3'd0, row_round(read_row, read_column), read_lane[1]};

  always_comb begin
    cov_re = 1'b0;
    cov_raddr = 7'd0;
    if (scale_read) begin
      cov_re = 1'b1;
      cov_raddr = (read_column == 4'd0) ? lane_tables::entry_word(LANES, {read_row, 4'd0}) : g_address;
    end else if (fetch_issue) begin
      cov_re = 1'b1;
      cov_raddr = lane_tables::entry_word(LANES, {fetch_row_q, fetch_column_q});
    end
  end

  logic [1:0]      scale_pipe_q;
  logic [1:0][3:0] scale_pipe_row_q;
  logic [1:0][3:0] scale_pipe_column_q;
  logic [1:0]      scale_pipe_first_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scale_pipe_q <= 2'd0;
    end else begin
      scale_pipe_q <= {scale_pipe_q[0], scale_read};
    end
  end

  always_ff @(posedge clk) begin
    scale_pipe_row_q <= {scale_pipe_row_q[0], read_row};
    scale_pipe_column_q <= {scale_pipe_column_q[0], read_column};
    scale_pipe_first_q <= {scale_pipe_first_q[0], scale_read_first};
  end

  logic [3:0] scale_row;
  logic [3:0] scale_column;
  logic       scale_half;
  logic [23:0] column_mantissa;
  logic [5:0]  column_shift;

  assign scale_row = scale_pipe_row_q[1];
  assign scale_column = scale_pipe_column_q[1];
  logic       read_half;
  logic [1:0] scale_pipe_half_q;
  logic [23:0] pipe_mantissa_q;
  logic [5:0]  pipe_shift_q;

  assign read_half = (read_column == 4'd0) ? lane_tables::entry_half(LANES, {read_row, 4'd0}) : read_lane[0];

  always_ff @(posedge clk) begin
    scale_pipe_half_q <= {scale_pipe_half_q[0], read_half};
  end

  // the reciprocal of the column being scaled, kept from the unit's output
  logic reciprocal_clk;

  clock_gate u_reciprocal_clock_gate (
    .clk         (clk),
    .enable      (reciprocal_out),
    .test_enable (scan_en),
    .gclk        (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    pipe_mantissa_q <= reciprocal_mantissa;
    pipe_shift_q <= reciprocal_shift;
  end

  assign scale_half = scale_pipe_half_q[1];

  // the first entry of a column meets the reciprocal at the unit's output
  assign column_mantissa = scale_pipe_first_q[1] ? reciprocal_mantissa : pipe_mantissa_q;
  assign column_shift = scale_pipe_first_q[1] ? reciprocal_shift : pipe_shift_q;

  // Once the last pivot reciprocal is written, a first pass over the rows finds the largest
  // exponent g_i = blen(z16_i) + s_i, and a second forms q16_i with 15 bits of its own
  // wherever g_i lies within 11 of that largest exponent.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || start) begin
      maximum_pass_q <= 1'b0;
      quotient_pass_q <= 1'b0;
      quotient_row_q <= 5'd0;
      quotients_ready <= 1'b0;
    end else begin
      if (reciprocal_out && reciprocal_out_index == 4'd15) begin
        maximum_pass_q <= 1'b1;
        quotient_row_q <= 5'd0;
      end else if (maximum_pass_q || quotient_pass_q) begin
        quotient_row_q <= quotient_row_q + 5'd1;
        if (quotient_row_q[3:0] == 4'd15) begin
          maximum_pass_q <= 1'b0;
          quotient_pass_q <= maximum_pass_q;
        end
      end
      if (scale_out_valid && scale_out_tag[8] && scale_out_tag[3:0] == 4'd15) begin
        quotients_ready <= 1'b1;
      end
    end
  end

  // blen of the larger magnitude of z16, and the row's exponent
  logic [15:0] z_re;
  logic [15:0] z_im;
  logic [16:0] z_magnitude_re;
  logic [16:0] z_magnitude_im;
  logic [4:0]  z_bits;
  logic [5:0]  row_exponent;

  assign z_re = quotients[quotient_row_q[3:0]][15:0];
  assign z_im = quotients[quotient_row_q[3:0]][31:16];
  assign z_magnitude_re = z_re[15] ? 17'(-$signed({z_re[15], z_re})) : {1'b0, z_re};
  assign z_magnitude_im = z_im[15] ? 17'(-$signed({z_im[15], z_im})) : {1'b0, z_im};
  assign z_bits = 5'(core_tables::bit_length(64'(z_magnitude_re | z_magnitude_im)));
  assign row_exponent = 6'(z_bits) + shifts[quotient_row_q[3:0]];

  always_ff @(posedge clk) begin
    if (maximum_pass_q && (quotient_row_q[3:0] == 4'd0 || row_exponent > quotient_maximum)) begin
      quotient_maximum <= row_exponent;
    end
  end

  // lane shift t_i = max(0, g_i + 11 - gmax), round shift gmax - 3 - s_i + t_i
  logic signed [7:0] quotient_excess;
  logic [3:0]        row_lane_shift;
  logic [5:0]        quotient_shift;

  assign quotient_excess = $signed({2'd0, row_exponent}) + 8'sd11 - $signed({2'd0, quotient_maximum});
  assign row_lane_shift = quotient_excess[7] ? 4'd0 : quotient_excess[3:0];
  assign quotient_shift = quotient_maximum - 6'd3 - shifts[quotient_row_q[3:0]] + 6'(row_lane_shift);

  // scale unit inputs, registered here
  logic        input_valid;
  logic [15:0] input_re;
  logic [15:0] input_im;
  logic [23:0] input_multiplier;
  logic [5:0]  input_shift;
  logic [8:0]  input_tag;

  always_comb begin
    input_valid = 1'b0;
    input_re = 16'd0;
    input_im = 16'd0;
    input_multiplier = 24'd0;
    input_shift = 6'd0;
    input_tag = 9'd0;
    if (scale_pipe_q[1]) begin
      input_valid = 1'b1;
      input_re = scale_half ? cov_rdata[47:32] : cov_rdata[15:0];
      input_im = scale_half ? cov_rdata[63:48] : cov_rdata[31:16];
      input_multiplier = column_mantissa;
      input_shift = 6'(7'd70 - {1'b0, column_shift} - {3'd0, factor_bits});
      input_tag = {1'b0, scale_row, scale_column};
    end else if (quotient_pass_q) begin
      input_valid = 1'b1;
      input_re = quotients[quotient_row_q[3:0]][15:0];
      input_im = quotients[quotient_row_q[3:0]][31:16];
      input_multiplier = mantissas[quotient_row_q[3:0]];
      input_shift = quotient_shift;
      input_tag = {1'b1, row_lane_shift, quotient_row_q[3:0]};
    end
  end

  logic scale_first_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scale_valid <= 1'b0;
      scale_first_q <= 1'b0;
    end else begin
      scale_valid <= input_valid;
      scale_first_q <= scale_pipe_q[1] & scale_pipe_first_q[1];
    end
  end

  always_ff @(posedge clk) begin
    scale_re <= input_re;
    scale_im <= input_im;
    scale_multiplier <= input_multiplier;
    scale_shift <= input_shift;
    scale_tag <= input_tag;
  end

  // critical entry L16 of the next column: captured when it leaves the unit
  logic [3:0] scaled_row;
  logic [3:0] scaled_column;
  logic       scaled_factor;

  assign scaled_row = scale_out_tag[7:4];
  assign scaled_column = scale_out_tag[3:0];
  assign scaled_factor = scale_out_valid & ~scale_out_tag[8];
  assign last_capture = scaled_factor & (scaled_row == scaled_column + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || start) begin
      last_ready_q <= 1'b0;
      last_pipe_q <= '0;
    end else begin
      // ready two cycles ahead of the captured entry, as the term needs it
      last_pipe_q <= {last_pipe_q, scale_first_q};
      if (emit && state_q == WAIT_LAST) begin
        last_ready_q <= 1'b0;
      end else if (last_pipe_q[LAST_DELAY-1]) begin
        last_ready_q <= 1'b1;
      end
    end
  end

  // L16 words, rows i and i + 1 of a column together
  logic [31:0] held_q;
  logic        held_clk;

  clock_gate u_held_clock_gate (
    .clk         (clk),
    .enable      (scaled_factor),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= {scale_out_im, scale_out_re};
  end

  logic [3:0] scaled_offset;

  assign scaled_offset = scaled_row - scaled_column - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fac_we <= 1'b0;
    end else begin
      fac_we <= scaled_factor & (scaled_offset[0] | (scaled_row == 4'd15));
    end
  end

  // the write data is kept as its complement, which the inverting flops drive straight into u_fac
  logic [63:0] fac_wdata_n;

  always_ff @(posedge clk) begin
    fac_waddr <= factor_address(scaled_row, scaled_column);
    if (scaled_offset[0]) begin
      fac_wdata_n <= ~{scale_out_im, scale_out_re, held_q};
    end else begin
      fac_wdata_n <= ~{32'd0, scale_out_im, scale_out_re};
    end
  end

  assign fac_wdata = ~fac_wdata_n;

  // z16 from lane 0, q16 from the scale unit
  logic snapshot_out;
  logic quotient_out;

  assign snapshot_out = (out_kind == KIND_SNAPSHOT) & out_valid[0];
  assign quotient_out = scale_out_valid & scale_out_tag[8];

  always_comb begin
    quotient_write = snapshot_out | quotient_out;
    quotient_index = snapshot_out ? out_tag[3:0] : scale_out_tag[3:0];
    quotient_value = snapshot_out ? {out_im[0], out_re[0]} : {scale_out_im, scale_out_re};
    quotient_lane_shift = snapshot_out ? 4'd0 : scale_out_tag[7:4];
  end

  // G16 to the lane's own store and to u_cov
  logic [LANES-1:0] g_lane;
  logic       g_pending_q;
  logic [6:0] g_pending_address_q;

  // the store index is formed a cycle ahead from the next tag
  for (genvar l = 0; l < LANES; l++) begin : g_store
    logic [3:0] next_position;
    logic [3:0] next_row;

    assign next_position = lane_tables::rows_below(LANES, {2'(l), next_tag[3:0]}) + 4'(next_tag[6:4]);
    assign next_row = lane_tables::lane_row(LANES, {2'(l), lane_position(l, next_position)});

    always_ff @(posedge clk) begin
      store_write_index[l] <= STORE_BITS'(lane_tables::row_base(LANES, next_row) + 6'(next_tag[3:0]));
    end

    assign g_lane[l] = (out_kind == KIND_FACTOR) & out_valid[l] & (out_rows[l] != out_column);
    assign store_write[l] = g_lane[l];
  end

  logic [6:0]       g_word;
  logic [3:0]       word_valid;
  logic [3:0][31:0] word_value;

  assign g_word = 7'd64 + (out_column[0] ? 7'(G_AREA) : 7'd0) + {3'd0, out_round, 1'b0};

  for (genvar l = 0; l < 4; l++) begin : g_word_lane
    if (l < LANES) begin : g_lane
      assign word_valid[l] = out_valid[l];
      assign word_value[l] = {out_im[l], out_re[l]};
    end else begin : g_none
      assign word_valid[l] = 1'b0;
      assign word_value[l] = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      g_pending_q <= 1'b0;
    end else begin
      g_pending_q <= (out_kind == KIND_FACTOR) & (|word_valid[3:2]);
    end
  end

  always_ff @(posedge clk) begin
    g_pending_address_q <= g_word + 7'd1;
  end

  // The second word is taken from lanes 2 and 3 a cycle late. Their output
  // registers load only with out_valid, which is never set in the cycle after
  // a factor output.
  always_ff @(posedge clk) begin
    if (rst_sync_n && g_pending_q) begin
      assert (!(|word_valid[3:2]));
    end
  end

  always_comb begin
    cov_we = 1'b0;
    cov_waddr = 7'd0;
    cov_wdata = 64'd0;
    if ((out_kind == KIND_FACTOR) && (|word_valid[1:0])) begin
      cov_we = 1'b1;
      cov_waddr = g_word;
      cov_wdata = {word_value[1], word_value[0]};
    end else if (g_pending_q) begin
      cov_we = 1'b1;
      cov_waddr = g_pending_address_q;
      cov_wdata = {word_value[3], word_value[2]};
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      saturated <= 1'b0;
      pivot_clamped <= 1'b0;
    end else begin
      saturated <= (|(g_lane & out_sat))
        | (snapshot_out & out_sat[0])
        | (rounded_valid_q & rounded_overflow_q)
        | (scale_out_valid & scale_out_saturated);
      pivot_clamped <= rounded_valid_q & clamp;
    end
  end

endmodule
