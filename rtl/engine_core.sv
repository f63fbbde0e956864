module engine_core #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         snap_valid,
  input  logic [511:0] snap_data,
  input  logic [15:0]  snap_tag,
  output logic         snap_pop,

  input  logic         cfg_enable,
  input  logic         cfg_dict_lock,
  input  logic [3:0]   cfg_iterations,
  input  logic [15:0]  cfg_loading,
  input  logic [15:0]  cfg_pivot_floor,

  output logic         core_busy,
  output logic         dict_loaded,
  output logic [15:0]  dict_peak,
  output logic         evt_cell_done,
  output logic         evt_pivot_clamped,
  output logic         evt_saturated,

  input  logic         dict_req,
  input  logic         dict_we,
  input  logic [10:0]  dict_addr,
  input  logic [31:0]  dict_wdata,
  output logic         dict_ack,
  output logic         dict_err,
  output logic [31:0]  dict_rdata,

  output logic         res_valid,
  output logic         res_bank,
  output logic [63:0]  res_header,
  output logic [15:0]  res_tag,
  input  logic         res_rd_en,
  input  logic [6:0]   res_rd_addr,
  output logic [63:0]  res_rd_data,
  input  logic         res_done,

  output logic         dict0_ce,
  output logic         dict0_we,
  output logic [7:0]   dict0_addr,
  output logic [127:0] dict0_wdata,
  input  logic [127:0] dict0_rdata,
  output logic         dict1_ce,
  output logic         dict1_we,
  output logic [7:0]   dict1_addr,
  output logic [127:0] dict1_wdata,
  input  logic [127:0] dict1_rdata,
  output logic         bin0_ce,
  output logic         bin0_we,
  output logic [6:0]   bin0_addr,
  output logic [63:0]  bin0_wdata,
  input  logic [63:0]  bin0_rdata,
  output logic         bin1_ce,
  output logic         bin1_we,
  output logic [6:0]   bin1_addr,
  output logic [63:0]  bin1_wdata,
  input  logic [63:0]  bin1_rdata,
  output logic         cov_we,
  output logic [6:0]   cov_waddr,
  output logic [63:0]  cov_wdata,
  output logic         cov_re,
  output logic [6:0]   cov_raddr,
  input  logic [63:0]  cov_rdata,
  output logic         fac_we,
  output logic [6:0]   fac_waddr,
  output logic [63:0]  fac_wdata,
  output logic         fac_re,
  output logic [6:0]   fac_raddr,
  input  logic [63:0]  fac_rdata
);

  import core_tables::*;

  // The lane tables hold the covariance groups and factor rows of three and
  // four lanes only, so any other count stops here.
  if (LANES < 3 || LANES > 5) begin : g_lanes_range
    $fatal(1, "LANES = %0d is outside the 3 to 5 lanes that the specification accepts", LANES);
  end else if (LANES == 5) begin : g_lanes_built
    $fatal(1, "LANES = %0d: the lane tables hold covariance groups and factor rows for three and four lanes only", LANES);
  end

  // sizes that follow from the lane count
  localparam int ROUNDS = (128 + LANES - 1) / LANES;
  localparam int PAIR_BITS = $clog2((ROUNDS + 1) / 2);
  localparam int SLOTS = (lane_tables::rounds(LANES) > 4) ? lane_tables::rounds(LANES) : 4;
  localparam int STORE_ENTRIES = lane_tables::store_entries(LANES);
  localparam int STORE_BITS = $clog2(STORE_ENTRIES);

  // phases of the sequencer
  localparam logic [3:0] PHASE_POWER = 4'd1;
  localparam logic [3:0] PHASE_COVARIANCE = 4'd4;
  localparam logic [3:0] PHASE_COVARIANCE_DRAIN = 4'd5;
  localparam logic [3:0] PHASE_FACTOR = 4'd6;
  localparam logic [3:0] PHASE_SOLVE = 4'd8;

  logic [3:0]  phase;
  logic        engine_busy;
  logic        power_start;
  logic        power_busy;
  logic        covariance_start;
  logic        covariance_busy;
  logic        factor_start;
  logic        factor_busy;
  logic        solve_start;
  logic        solve_busy;
  logic        track_clear;
  logic        extrema_clear;
  logic        read_bank;
  logic        write_bank;
  logic [4:0]  dict_bits;
  logic [15:0] loading;
  logic [15:0] pivot_floor;
  logic        event_saturated;
  logic        event_pivot_clamped;
  logic        access_busy;

  // dictionary register access
  logic         access_ce;
  logic         access_we;
  logic         access_select;
  logic [7:0]   access_addr;
  logic [127:0] access_wdata;

  dictionary_access u_access (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .cfg_dict_lock (cfg_dict_lock),
    .engine_busy   (core_busy),
    .dict_req      (dict_req),
    .dict_we       (dict_we),
    .dict_addr     (dict_addr),
    .dict_wdata    (dict_wdata),
    .dict_ack      (dict_ack),
    .dict_err      (dict_err),
    .dict_rdata    (dict_rdata),
    .dict_loaded   (dict_loaded),
    .dict_peak     (dict_peak),
    .access_busy   (access_busy),
    .bank_ce       (access_ce),
    .bank_we       (access_we),
    .bank_select   (access_select),
    .bank_addr     (access_addr),
    .bank_wdata    (access_wdata),
    .bank0_rdata   (dict0_rdata),
    .bank1_rdata   (dict1_rdata)
  );

  // sequencer
  sequencer u_sequencer (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .snap_valid          (snap_valid),
    .snap_tag            (snap_tag),
    .snap_pop            (snap_pop),
    .cfg_enable          (cfg_enable),
    .cfg_dict_lock       (cfg_dict_lock),
    .cfg_iterations      (cfg_iterations),
    .cfg_loading         (cfg_loading),
    .cfg_pivot_floor     (cfg_pivot_floor),
    .dict_loaded         (dict_loaded),
    .dict_peak           (dict_peak),
    .access_busy         (access_busy),
    .dict_bits           (dict_bits),
    .loading             (loading),
    .pivot_floor         (pivot_floor),
    .power_start         (power_start),
    .power_busy          (power_busy),
    .covariance_start    (covariance_start),
    .covariance_busy     (covariance_busy),
    .factor_start        (factor_start),
    .factor_busy         (factor_busy),
    .solve_start         (solve_start),
    .solve_busy          (solve_busy),
    .engine_busy         (engine_busy),
    .track_clear         (track_clear),
    .extrema_clear       (extrema_clear),
    .phase               (phase),
    .read_bank           (read_bank),
    .write_bank          (write_bank),
    .event_saturated     (event_saturated),
    .event_pivot_clamped (event_pivot_clamped),
    .core_busy           (core_busy),
    .evt_cell_done       (evt_cell_done),
    .evt_pivot_clamped   (evt_pivot_clamped),
    .evt_saturated       (evt_saturated),
    .res_valid           (res_valid),
    .res_bank            (res_bank),
    .res_header          (res_header),
    .res_tag             (res_tag),
    .res_done            (res_done)
  );

  // exponents of the cell and the iteration
  logic [4:0]      snapshot_bits;
  logic            track_any;
  logic [11:0]     track_maximum;
  logic [8:0][7:0] track_totals;
  logic [15:0]     diagonal_maximum_q;
  logic [5:0]      covariance_shift;
  logic [47:0]     loading_term;
  logic [11:0]     operand_base;
  logic [15:0]     floor;
  logic [3:0]      factor_bits;
  logic [3:0]      w_load_shift;
  logic [3:0]      w_product_shift;
  logic [5:0]      w_round_shift;
  logic [3:0]      z_load_shift;
  logic [3:0]      z_product_shift;
  logic [5:0]      z_round_shift;
  logic [5:0]      quotient_maximum;
  logic [10:0]     amplitude_offset;

  exponent_unit u_exponent (
    .clk              (clk),
    .dict_bits        (dict_bits),
    .snapshot_bits    (snapshot_bits),
    .loading          (loading),
    .pivot_floor      (pivot_floor),
    .totals           (track_totals),
    .bound_maximum    (track_maximum),
    .diagonal_maximum (diagonal_maximum_q),
    .quotient_maximum (quotient_maximum),
    .covariance_shift (covariance_shift),
    .loading_term     (loading_term),
    .operand_base     (operand_base),
    .floor            (floor),
    .factor_bits      (factor_bits),
    .w_load_shift     (w_load_shift),
    .w_product_shift  (w_product_shift),
    .w_round_shift    (w_round_shift),
    .z_load_shift     (z_load_shift),
    .z_product_shift  (z_product_shift),
    .z_round_shift    (z_round_shift),
    .amplitude_offset (amplitude_offset)
  );

  // passes
  logic [1:0]      power_read_ce;
  logic [1:0][7:0] power_read_addr;
  logic [1:0]      power_hold_load;
  logic            power_word_load;
  logic            power_word_odd;
  logic            power_term_valid;
  logic            power_term_first;
  logic            power_term_last;
  logic [3:0]      power_term_channel;
  logic [5:0]      power_term_round;

  power_pass #(.LANES(LANES)) u_power (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .start        (power_start),
    .busy         (power_busy),
    .read_ce      (power_read_ce),
    .read_addr    (power_read_addr),
    .hold_load    (power_hold_load),
    .word_load    (power_word_load),
    .word_odd     (power_word_odd),
    .term_valid   (power_term_valid),
    .term_first   (power_term_first),
    .term_last    (power_term_last),
    .term_channel (power_term_channel),
    .term_round   (power_term_round)
  );

  logic [1:0]       covariance_read_ce;
  logic [1:0][7:0]  covariance_read_addr;
  logic [1:0]       covariance_hold_load;
  logic             pair_bank;
  logic             row_second;
  logic [1:0]       row_channel;
  logic [3:0]       column_second;
  logic [3:0][1:0]  column_channel;
  logic             column_shift;
  logic             covariance_scale_valid;
  logic             covariance_bin_read;
  logic [6:0]       covariance_bin_addr;
  logic             covariance_issue_valid;
  logic             covariance_issue_first;
  logic             covariance_issue_last;
  logic [5:0]       covariance_issue_group;

  covariance_pass #(.LANES(LANES)) u_covariance (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .start          (covariance_start),
    .busy           (covariance_busy),
    .read_ce        (covariance_read_ce),
    .read_addr      (covariance_read_addr),
    .hold_load      (covariance_hold_load),
    .pair_bank      (pair_bank),
    .row_second     (row_second),
    .row_channel    (row_channel),
    .column_second  (column_second),
    .column_channel (column_channel),
    .column_shift   (column_shift),
    .scale_valid    (covariance_scale_valid),
    .bin_read       (covariance_bin_read),
    .bin_addr       (covariance_bin_addr),
    .issue_valid    (covariance_issue_valid),
    .issue_first    (covariance_issue_first),
    .issue_last     (covariance_issue_last),
    .issue_group    (covariance_issue_group)
  );

  // lane outputs and the tag of the term that made them
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][15:0] lane_out_re;
  logic [LANES-1:0][15:0] lane_out_im;
  logic [LANES-1:0]       lane_out_sat;
  logic [LANES-1:0][47:0] lane_acc_re;
  logic [LANES-1:0][47:0] lane_acc_im;
  logic [2:0]       out_kind;
  logic [11:0]      out_tag;
  logic [2:0]       next_kind;
  logic [11:0]      next_tag;

  // factor pass
  term_t            factor_term;
  logic             factor_fac_re;
  logic [6:0]       factor_fac_raddr;
  logic [LANES-1:0] factor_store_write;
  logic [LANES-1:0][STORE_BITS-1:0] factor_store_index;
  logic             factor_cov_re;
  logic [6:0]       factor_cov_raddr;
  logic             factor_cov_we;
  logic [6:0]       factor_cov_waddr;
  logic [63:0]      factor_cov_wdata;
  logic [LANES-1:0] entry_load;
  logic [2:0]       entry_slot;
  logic [31:0]      entry_value;
  logic [15:0][15:0] diagonals;
  logic [15:0][23:0] mantissas;
  logic [15:0][5:0]  shifts;
  logic             pivot_write;
  logic [3:0]       pivot_index;
  logic [15:0]      pivot_value;
  logic             factor_reciprocal_valid;
  logic [47:0]      factor_reciprocal_value;
  logic [3:0]       factor_reciprocal_index;
  logic             reciprocal_early;
  logic [7:0]       reciprocal_early_tag;
  logic             reciprocal_out;
  logic [23:0]      reciprocal_mantissa;
  logic [5:0]       reciprocal_shift;
  logic [7:0]       reciprocal_tag;
  logic             reciprocal_busy;
  logic             factor_scale_valid;
  logic [15:0]      factor_scale_re;
  logic [15:0]      factor_scale_im;
  logic [23:0]      factor_scale_multiplier;
  logic [5:0]       factor_scale_shift;
  logic [8:0]       factor_scale_tag;
  logic             scale_out_valid;
  logic [15:0]      scale_out_re;
  logic [15:0]      scale_out_im;
  logic             scale_out_saturated;
  logic [3:0]       scale_out_lane_shift;
  logic [39:0]      scale_out_product_re;
  logic [39:0]      scale_out_product_im;
  logic [19:0]      scale_out_tag;
  logic             scale_busy;
  logic             last_capture;
  logic [15:0][31:0] quotients_q;
  logic [15:0][3:0] quotient_lane_shifts_q;
  logic             quotient_write;
  logic [3:0]       quotient_index;
  logic [31:0]      quotient_value;
  logic [3:0]       quotient_lane_shift;
  logic             quotients_ready;
  logic             factor_saturated;
  logic             factor_pivot_clamped;

  factor_pass #(.LANES(LANES)) u_factor (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (scan_en),
    .start                 (factor_start),
    .busy                  (factor_busy),
    .factor_bits           (factor_bits),
    .floor                 (floor),
    .z_load_shift          (z_load_shift),
    .z_product_shift       (z_product_shift),
    .z_round_shift         (z_round_shift),
    .term                  (factor_term),
    .fac_re                (factor_fac_re),
    .fac_raddr             (factor_fac_raddr),
    .out_valid             (lane_out_valid),
    .out_kind              (out_kind),
    .out_tag               (out_tag),
    .next_tag              (next_tag),
    .out_re                (lane_out_re),
    .out_im                (lane_out_im),
    .out_sat               (lane_out_sat),
    .acc_re                (lane_acc_re),
    .store_write           (factor_store_write),
    .store_write_index     (factor_store_index),
    .cov_re                (factor_cov_re),
    .cov_raddr             (factor_cov_raddr),
    .cov_rdata             (cov_rdata),
    .cov_we                (factor_cov_we),
    .cov_waddr             (factor_cov_waddr),
    .cov_wdata             (factor_cov_wdata),
    .entry_load            (entry_load),
    .entry_slot            (entry_slot),
    .entry_value           (entry_value),
    .diagonals             (diagonals),
    .mantissas             (mantissas),
    .shifts                (shifts),
    .pivot_write           (pivot_write),
    .pivot_index           (pivot_index),
    .pivot_value           (pivot_value),
    .reciprocal_in_valid   (factor_reciprocal_valid),
    .reciprocal_in_value   (factor_reciprocal_value),
    .reciprocal_in_index   (factor_reciprocal_index),
    .reciprocal_early      (reciprocal_early & ~reciprocal_early_tag[7]),
    .reciprocal_early_index(reciprocal_early_tag[3:0]),
    .reciprocal_out        (reciprocal_out & ~reciprocal_tag[7]),
    .reciprocal_out_index  (reciprocal_tag[3:0]),
    .reciprocal_mantissa   (reciprocal_mantissa),
    .reciprocal_shift      (reciprocal_shift),
    .scale_valid           (factor_scale_valid),
    .scale_re              (factor_scale_re),
    .scale_im              (factor_scale_im),
    .scale_multiplier      (factor_scale_multiplier),
    .scale_shift           (factor_scale_shift),
    .scale_tag             (factor_scale_tag),
    .scale_out_valid       (scale_out_valid & (scale_out_tag[19:18] == 2'd1)),
    .scale_out_re          (scale_out_re),
    .scale_out_im          (scale_out_im),
    .scale_out_saturated   (scale_out_saturated),
    .scale_out_tag         (scale_out_tag[8:0]),
    .last_capture          (last_capture),
    .fac_we                (fac_we),
    .fac_waddr             (fac_waddr),
    .fac_wdata             (fac_wdata),
    .quotients             (quotients_q),
    .quotient_write        (quotient_write),
    .quotient_index        (quotient_index),
    .quotient_value        (quotient_value),
    .quotient_lane_shift   (quotient_lane_shift),
    .quotients_ready       (quotients_ready),
    .quotient_maximum      (quotient_maximum),
    .saturated             (factor_saturated),
    .pivot_clamped         (factor_pivot_clamped)
  );

  // solve pass
  term_t            solve_term;
  logic             solve_fac_re;
  logic [6:0]       solve_fac_raddr;
  logic [1:0]       solve_read_ce;
  logic [1:0][7:0]  solve_read_addr;
  logic [1:0]       value_load;
  logic [1:0]       value_upper;
  logic [1:0][1:0]  value_slot;
  logic [1:0][1:0]  value_channel;
  logic             value_odd;
  logic [LANES-1:0] solve_store_write;
  logic [LANES-1:0][STORE_BITS-1:0] solve_store_index;
  logic             denominator_push;
  logic [LANES-1:0][31:0] denominator_values;
  logic [3:0]       denominator_row;
  logic             denominator_set;
  logic [PAIR_BITS-1:0] denominator_pair;
  logic [LANES-1:0] numerator_capture;
  logic [PAIR_BITS-1:0] numerator_pair;
  logic             numerator_set;
  logic             solve_saturated;

  solve_pass #(.LANES(LANES)) u_solve (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .start              (solve_start),
    .busy               (solve_busy),
    .w_load_shift       (w_load_shift),
    .w_product_shift    (w_product_shift),
    .w_round_shift      (w_round_shift),
    .quotient_lane_shifts (quotient_lane_shifts_q),
    .term               (solve_term),
    .fac_re             (solve_fac_re),
    .fac_raddr          (solve_fac_raddr),
    .read_ce            (solve_read_ce),
    .read_addr          (solve_read_addr),
    .value_load         (value_load),
    .value_upper        (value_upper),
    .value_slot         (value_slot),
    .value_channel      (value_channel),
    .value_odd          (value_odd),
    .out_valid          (lane_out_valid),
    .out_kind           (out_kind),
    .out_tag            (out_tag),
    .out_re             (lane_out_re),
    .out_im             (lane_out_im),
    .out_sat            (lane_out_sat),
    .store_write        (solve_store_write),
    .store_write_index  (solve_store_index),
    .denominator_push   (denominator_push),
    .denominator_values (denominator_values),
    .denominator_row    (denominator_row),
    .denominator_set    (denominator_set),
    .denominator_pair   (denominator_pair),
    .numerator_capture  (numerator_capture),
    .numerator_pair     (numerator_pair),
    .numerator_set      (numerator_set),
    .saturated          (solve_saturated)
  );

  // dictionary banks
  logic [1:0]      read_ce;
  logic [1:0][7:0] read_addr;
  logic [31:0]     row_value;
  logic [LANES-1:0][SLOTS-1:0][31:0] dictionary_values;

  always_comb begin
    case (phase)
      PHASE_POWER: begin
        read_ce = power_read_ce;
        read_addr = power_read_addr;
      end
      PHASE_COVARIANCE: begin
        read_ce = covariance_read_ce;
        read_addr = covariance_read_addr;
      end
      default: begin
        read_ce = solve_read_ce;
        read_addr = solve_read_addr;
      end
    endcase
  end

  dictionary_reader #(.LANES(LANES), .SLOTS(SLOTS)) u_reader (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_ce           (read_ce),
    .read_addr         (read_addr),
    .access_ce         (access_ce),
    .access_we         (access_we),
    .access_select     (access_select),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .dict0_ce          (dict0_ce),
    .dict0_we          (dict0_we),
    .dict0_addr        (dict0_addr),
    .dict0_wdata       (dict0_wdata),
    .dict0_rdata       (dict0_rdata),
    .dict1_ce          (dict1_ce),
    .dict1_we          (dict1_we),
    .dict1_addr        (dict1_addr),
    .dict1_wdata       (dict1_wdata),
    .dict1_rdata       (dict1_rdata),
    .hold_load         (power_hold_load | covariance_hold_load),
    .pair_bank         (pair_bank),
    .row_second        (row_second),
    .row_channel       (row_channel),
    .row_value         (row_value),
    .column_second     (column_second),
    .column_channel    (column_channel),
    .column_shift      (column_shift),
    .word_load         (power_word_load),
    .word_odd          (power_word_odd),
    .value_load        (value_load),
    .value_upper       (value_upper),
    .value_slot        (value_slot),
    .value_channel     (value_channel),
    .value_odd         (value_odd),
    .entry_load        (entry_load),
    .entry_slot        (entry_slot),
    .entry_value       (entry_value),
    .lane_values       (dictionary_values)
  );

  // bin banks: the result bank belongs to the result stream
  logic        bin_write;
  logic [6:0]  bin_write_addr;
  logic [63:0] bin_write_word;
  logic [63:0] previous_word;

  always_comb begin
    bin0_ce = 1'b0;
    bin0_we = 1'b0;
    bin0_addr = 7'd0;
    bin1_ce = 1'b0;
    bin1_we = 1'b0;
    bin1_addr = 7'd0;
    if (res_valid && !res_bank) begin
      bin0_ce = res_rd_en;
      bin0_addr = res_rd_addr;
    end else if (bin_write && !write_bank) begin
      bin0_ce = 1'b1;
      bin0_we = 1'b1;
      bin0_addr = bin_write_addr;
    end else if (covariance_bin_read && !read_bank) begin
      bin0_ce = 1'b1;
      bin0_addr = covariance_bin_addr;
    end
    if (res_valid && res_bank) begin
      bin1_ce = res_rd_en;
      bin1_addr = res_rd_addr;
    end else if (bin_write && write_bank) begin
      bin1_ce = 1'b1;
      bin1_we = 1'b1;
      bin1_addr = bin_write_addr;
    end else if (covariance_bin_read && read_bank) begin
      bin1_ce = 1'b1;
      bin1_addr = covariance_bin_addr;
    end
  end

  assign bin0_wdata = bin_write_word;
  assign bin1_wdata = bin_write_word;
  assign res_rd_data = res_bank ? bin1_rdata : bin0_rdata;
  assign previous_word = read_bank ? bin1_rdata : bin0_rdata;

  // a write into the bank of a pending result never happens
  always_ff @(posedge clk) begin
    if (rst_sync_n && bin_write) begin
      assert (!(res_valid && res_bank == write_bank));
    end
  end

  // scale unit: covariance operands, factor entries and quotients, bin products
  logic             bin_scale_valid;
  logic [15:0]      bin_scale_re;
  logic [15:0]      bin_scale_im;
  logic [23:0]      bin_scale_multiplier;
  logic [17:0]      bin_scale_tag;
  logic             scale_valid;
  logic             scale_operand;
  logic [15:0]      scale_re;
  logic [15:0]      scale_im;
  logic [23:0]      scale_multiplier;
  logic [5:0]       scale_shift;
  logic [7:0]       scale_exponent;
  logic [19:0]      scale_tag;

  always_comb begin
    scale_valid = 1'b0;
    scale_operand = 1'b0;
    scale_re = 16'd0;
    scale_im = 16'd0;
    scale_multiplier = 24'd0;
    scale_shift = 6'd0;
    scale_exponent = previous_word[39:32];
    scale_tag = 20'd0;
    if (covariance_scale_valid) begin
      scale_valid = 1'b1;
      scale_operand = 1'b1;
      scale_re = row_value[15:0];
      scale_im = row_value[31:16];
      scale_multiplier = previous_word[63:40];
    end else if (factor_scale_valid) begin
      scale_valid = 1'b1;
      scale_re = factor_scale_re;
      scale_im = factor_scale_im;
      scale_multiplier = factor_scale_multiplier;
      scale_shift = factor_scale_shift;
      scale_tag = {2'd1, 9'd0, factor_scale_tag};
    end else if (bin_scale_valid) begin
      scale_valid = 1'b1;
      scale_re = bin_scale_re;
      scale_im = bin_scale_im;
      scale_multiplier = bin_scale_multiplier;
      scale_tag = {2'd2, bin_scale_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(factor_scale_valid && bin_scale_valid));
      assert (!(covariance_scale_valid && (factor_scale_valid || bin_scale_valid)));
    end
  end

  scale_unit #(.TAG_WIDTH(20)) u_scale (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .in_valid         (scale_valid),
    .in_operand_scale (scale_operand),
    .in_re            (scale_re),
    .in_im            (scale_im),
    .in_multiplier    (scale_multiplier),
    .in_shift         (scale_shift),
    .in_exponent      (scale_exponent),
    .in_tag           (scale_tag),
    .dict_bits        (dict_bits),
    .operand_base     (operand_base),
    .out_valid        (scale_out_valid),
    .out_re           (scale_out_re),
    .out_im           (scale_out_im),
    .out_saturated    (scale_out_saturated),
    .out_lane_shift   (scale_out_lane_shift),
    .out_product_re   (scale_out_product_re),
    .out_product_im   (scale_out_product_im),
    .out_tag          (scale_out_tag),
    .busy             (scale_busy)
  );

  // critical factor entry, kept for the rest of its column
  logic [31:0] last_q;
  logic        last_clk;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_capture),
    .test_enable (scan_en),
    .gclk        (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_q <= {scale_out_im, scale_out_re};
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(solve_term.kind == KIND_NUMERATOR && (|solve_term.valid) && !quotients_ready));
    end
  end

  // z16 and then q16 of the snapshot, one clock gate an entry
  for (genvar i = 0; i < 16; i++) begin : g_quotient
    logic quotient_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (quotient_write && quotient_index == 4'(i)),
      .test_enable (scan_en),
      .gclk        (quotient_clk)
    );

    always_ff @(posedge quotient_clk) begin
      quotients_q[i] <= quotient_value;
      quotient_lane_shifts_q[i] <= quotient_lane_shift;
    end
  end

  // reciprocal unit: pivots of the factor, denominators of the solve
  logic        denominator_out;
  logic [47:0] denominator_value;
  logic [6:0]  denominator_bin;
  logic        denominator_busy;
  logic        reciprocal_in_valid;
  logic [47:0] reciprocal_in_value;
  logic [7:0]  reciprocal_in_tag;

  always_comb begin
    if (factor_reciprocal_valid) begin
      reciprocal_in_valid = 1'b1;
      reciprocal_in_value = factor_reciprocal_value;
      reciprocal_in_tag = {4'd0, factor_reciprocal_index};
    end else begin
      reciprocal_in_valid = denominator_out;
      reciprocal_in_value = denominator_value;
      reciprocal_in_tag = {1'b1, denominator_bin};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(factor_reciprocal_valid && denominator_out));
    end
  end

  reciprocal_unit #(.TAG_WIDTH(8)) u_reciprocal (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .in_valid     (reciprocal_in_valid),
    .in_value     (reciprocal_in_value),
    .in_tag       (reciprocal_in_tag),
    .early_valid  (reciprocal_early),
    .early_tag    (reciprocal_early_tag),
    .out_valid    (reciprocal_out),
    .out_mantissa (reciprocal_mantissa),
    .out_shift    (reciprocal_shift),
    .out_tag      (reciprocal_tag),
    .busy         (reciprocal_busy)
  );

  // diagonals, pivots and reciprocals
  logic        diagonal_write;
  logic [3:0]  diagonal_index;
  logic [15:0] diagonal_value;
  logic [15:0] diagonal_value_n;

  pivot_registers u_pivots (
    .clk                 (clk),
    .scan_en             (scan_en),
    .diagonal_write      (diagonal_write),
    .diagonal_index      (diagonal_index),
    .diagonal_value      (diagonal_value),
    .reciprocal_write    (reciprocal_out & ~reciprocal_tag[7]),
    .reciprocal_index    (reciprocal_tag[3:0]),
    .reciprocal_mantissa (reciprocal_mantissa),
    .reciprocal_shift    (reciprocal_shift),
    .diagonals           (diagonals),
    .mantissas           (mantissas),
    .shifts              (shifts)
  );

  // largest diagonal of the iteration, behind a gate that opens on a new maximum
  logic diagonal_maximum_clk;

  clock_gate u_diagonal_maximum_gate (
    .clk         (clk),
    .enable      (extrema_clear | (diagonal_write & (diagonal_value > diagonal_maximum_q))),
    .test_enable (scan_en),
    .gclk        (diagonal_maximum_clk)
  );

  always_ff @(posedge diagonal_maximum_clk) begin
    diagonal_maximum_q <= extrema_clear ? 16'd0 : diagonal_value;
  end

  // denominator unit, whose queue needs three rows because the solve
  // schedule does not depend on the data and its largest burst fills three
  denominator_unit #(.LANES(LANES), .DEPTH(3), .PAIR_BITS(PAIR_BITS)) u_denominator (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .push_valid     (denominator_push),
    .push_values    (denominator_values),
    .push_row       (denominator_row),
    .push_set       (denominator_set),
    .push_pair      (denominator_pair),
    .pivot_mantissa (mantissas),
    .pivot_shift    (shifts),
    .out_valid      (denominator_out),
    .out_value      (denominator_value),
    .out_bin        (denominator_bin),
    .busy           (denominator_busy)
  );

  // bin-power unit
  logic [LANES-1:0] power_capture;
  logic [2:0]  power_start_count_q;
  logic [5:0]  power_start_round_q;
  logic [1:0]  power_start_lane;
  logic [7:0]  power_start_bin;
  logic        bin_start_valid;
  logic [1:0]  bin_start_lane;
  logic [6:0]  bin_start_bin;
  logic [23:0] bin_start_multiplier;
  logic [10:0] bin_start_offset;
  logic        bin_saturated;
  logic        bin_busy;

  assign power_capture = (out_kind == KIND_POWER) ? lane_out_valid : '0;

  // initial power: the bins of a round leave one a cycle, and none past 127
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      power_start_count_q <= 3'd0;
    end else if (power_capture[0]) begin
      power_start_count_q <= 3'(LANES);
    end else if (power_start_count_q != 3'd0) begin
      power_start_count_q <= power_start_count_q - 3'd1;
    end
  end

  logic power_start_clk;

  clock_gate u_power_start_gate (
    .clk         (clk),
    .enable      (power_capture[0]),
    .test_enable (scan_en),
    .gclk        (power_start_clk)
  );

  always_ff @(posedge power_start_clk) begin
    power_start_round_q <= out_tag[5:0];
  end

  assign power_start_lane = 2'(3'(LANES) - power_start_count_q);
  assign power_start_bin = 8'(LANES * int'(power_start_round_q) + int'(power_start_lane));

  always_comb begin
    if (power_start_count_q != 3'd0) begin
      bin_start_valid = power_start_bin < 8'd128;
      bin_start_lane = power_start_lane;
      bin_start_bin = power_start_bin[6:0];
      bin_start_multiplier = 24'd1;
      bin_start_offset = 11'd0;
    end else begin
      bin_start_valid = reciprocal_out & reciprocal_tag[7];
      bin_start_lane = 2'(int'(reciprocal_tag[6:0]) % LANES);
      bin_start_bin = reciprocal_tag[6:0];
      bin_start_multiplier = reciprocal_mantissa;
      bin_start_offset = {5'd0, reciprocal_shift} + amplitude_offset;
    end
  end

  bin_power_unit #(.LANES(LANES)) u_bin_power (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .capture          (power_capture | numerator_capture),
    .capture_re       (lane_acc_re),
    .capture_im       (lane_acc_im),
    .start_valid      (bin_start_valid),
    .start_lane       (bin_start_lane),
    .start_bin        (bin_start_bin),
    .start_multiplier (bin_start_multiplier),
    .start_offset     (bin_start_offset),
    .scale_valid      (bin_scale_valid),
    .scale_re         (bin_scale_re),
    .scale_im         (bin_scale_im),
    .scale_multiplier (bin_scale_multiplier),
    .scale_tag        (bin_scale_tag),
    .product_valid    (scale_out_valid & (scale_out_tag[19:18] == 2'd2)),
    .product_re       (scale_out_product_re),
    .product_im       (scale_out_product_im),
    .product_tag      (scale_out_tag[17:0]),
    .write_valid      (bin_write),
    .write_bin        (bin_write_addr),
    .write_word       (bin_write_word),
    .saturated        (bin_saturated),
    .busy             (bin_busy),
    .track_clear      (track_clear),
    .dict_bits        (dict_bits),
    .track_any        (track_any),
    .track_maximum    (track_maximum),
    .track_totals     (track_totals)
  );

  // terms: the power, factor and solve passes run three cycles ahead of the
  // lanes and the covariance pass one cycle ahead
  term_t power_term;
  term_t generated_term;
  term_t delayed_q;
  term_t fetch_n;
  term_t fetch;
  term_t covariance_term;
  term_t issue;

  always_comb begin
    power_term = '0;
    if (power_term_valid) begin
      for (int l = 0; l < LANES; l++) begin
        power_term.valid[l] = LANES * int'(power_term_round) + l < 128;
      end
      power_term.first = power_term_first;
      power_term.last = power_term_last;
      power_term.conj_own = 1'b1;
      for (int l = 0; l < 4; l++) begin
        power_term.own_source[l] = OWN_DICTIONARY;
        power_term.own_slot[l] = power_term_channel[1:0];
      end
      power_term.shared_source = SHARED_SNAPSHOT;
      power_term.shared_index = power_term_channel;
      power_term.kind = KIND_POWER;
      power_term.tag = {6'd0, power_term_round};
    end
  end

  assign generated_term = power_term | factor_term | solve_term;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      delayed_q <= '0;
      fetch_n <= '1;
    end else begin
      delayed_q <= generated_term;
      fetch_n <= ~delayed_q;
    end
  end

  always_comb begin
    covariance_term = '0;
    if (covariance_issue_valid) begin
      covariance_term.valid = 4'b1111;
      covariance_term.first = covariance_issue_first;
      covariance_term.last = covariance_issue_last;
      covariance_term.conj_own = 1'b1;
      covariance_term.shift = scale_out_lane_shift;
      covariance_term.round_shift = covariance_shift;
      for (int l = 0; l < 4; l++) begin
        covariance_term.own_source[l] = OWN_DICTIONARY;
        covariance_term.own_slot[l] = 3'd3;
      end
      covariance_term.shared_source = SHARED_SCALE;
      covariance_term.kind = KIND_COVARIANCE;
      covariance_term.tag = {6'd0, covariance_issue_group};
    end
  end

  // the issued term is held inverted, because its readers are flops and selects
  assign fetch = ~fetch_n;
  assign issue = fetch | covariance_term;

  // u_fac reads of the factor and solve terms
  assign fac_re = factor_fac_re | solve_fac_re;
  assign fac_raddr = factor_fac_raddr | solve_fac_raddr;

  // shared operand and the common own operand
  logic [15:0][31:0] channels;
  logic [31:0]       shared_value;
  logic [31:0]       aux_value;

  assign channels = snap_data;

  always_comb begin
    case (issue.shared_source)
      SHARED_SNAPSHOT: shared_value = channels[issue.shared_index];
      SHARED_SCALE: shared_value = {scale_out_im, scale_out_re};
      SHARED_FACTOR: shared_value = issue.shared_half ? fac_rdata[63:32] : fac_rdata[31:0];
      SHARED_QUOTIENT: shared_value = quotients_q[issue.shared_index];
      SHARED_CONSTANT: shared_value = {16'd0, 16'd1 << issue.shared_index};
      default: shared_value = last_q;
    endcase
  end

  always_comb begin
    case (issue.aux_source)
      AUX_DIAGONAL: aux_value = {16'd0, diagonals[issue.aux_index]};
      AUX_SNAPSHOT: aux_value = channels[issue.aux_index];
      default: aux_value = quotients_q[issue.aux_index];
    endcase
  end

  // the largest snapshot magnitude, from the first round of the initial power
  logic [15:0] snapshot_magnitude_q;
  logic [15:0] sample_re;
  logic [15:0] sample_im;
  logic        snapshot_magnitude_clk;

  assign sample_re = shared_value[15] ? 16'(-shared_value[15:0]) : shared_value[15:0];
  assign sample_im = shared_value[31] ? 16'(-shared_value[31:16]) : shared_value[31:16];

  clock_gate u_snapshot_magnitude_gate (
    .clk         (clk),
    .enable      (power_start | ((issue.kind == KIND_POWER) & (issue.tag[5:0] == 6'd0))),
    .test_enable (scan_en),
    .gclk        (snapshot_magnitude_clk)
  );

  always_ff @(posedge snapshot_magnitude_clk) begin
    snapshot_magnitude_q <= power_start ? 16'd0 : (snapshot_magnitude_q | sample_re | sample_im);
  end

  assign snapshot_bits = 5'(core_tables::bit_length(64'(snapshot_magnitude_q)));

  // store writes, their index chosen by the phase
  logic             covariance_phase;
  logic             factor_phase;

  assign covariance_phase = (phase == PHASE_COVARIANCE) | (phase == PHASE_COVARIANCE_DRAIN);
  assign factor_phase = phase == PHASE_FACTOR;

  logic [LANES-1:0]                 store_write;
  logic [LANES-1:0][STORE_BITS-1:0] store_write_index;
  logic [LANES-1:0]                 store_write_external;
  logic [LANES-1:0][31:0]           store_external_data;
  logic [LANES-1:0]                 covariance_store_write;
  logic [STORE_BITS-1:0]            covariance_store_index;
  logic [31:0]                      covariance_store_data;

  for (genvar l = 0; l < LANES; l++) begin : g_store_write
    assign store_write[l] = factor_store_write[l] | solve_store_write[l] | covariance_store_write[l];
    assign store_write_index[l] = covariance_phase ? covariance_store_index : (factor_phase ? factor_store_index[l] : solve_store_index[l]);
    assign store_write_external[l] = covariance_store_write[l];
    assign store_external_data[l] = covariance_store_data;
  end

  // lanes of the term that exist, and store indices of their width
  logic [LANES-1:0]                 issue_valid;
  logic [LANES-1:0][1:0]            issue_own_source;
  logic [LANES-1:0][2:0]            issue_own_slot;
  logic [LANES-1:0][STORE_BITS-1:0] issue_store_index;

  for (genvar l = 0; l < LANES; l++) begin : g_issue
    assign issue_valid[l] = issue.valid[l];
    assign issue_own_source[l] = issue.own_source[l];
    assign issue_own_slot[l] = issue.own_slot[l];
    assign issue_store_index[l] = STORE_BITS'(issue.store_index[l]);
  end

  lane_array #(.LANES(LANES), .SLOTS(SLOTS), .STORE_ENTRIES(STORE_ENTRIES)) u_lanes (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_first          (issue.first),
    .issue_last           (issue.last),
    .issue_conj_own       (issue.conj_own),
    .issue_negate         (issue.negate),
    .issue_shift          (issue.shift),
    .issue_round_shift    (issue.round_shift),
    .issue_own_source     (issue_own_source),
    .issue_own_slot       (issue_own_slot),
    .issue_store_index    (issue_store_index),
    .shared_value         (shared_value),
    .shared_conj          (issue.shared_conj),
    .aux_value            (aux_value),
    .dictionary_values    (dictionary_values),
    .store_write          (store_write),
    .store_write_index    (store_write_index),
    .store_write_external (store_write_external),
    .store_external_data  (store_external_data),
    .out_valid            (lane_out_valid),
    .out_re               (lane_out_re),
    .out_im               (lane_out_im),
    .out_sat              (lane_out_sat),
    .acc_re               (lane_acc_re),
    .acc_im               (lane_acc_im)
  );

  // tag of every term, from the issue to the lane output
  localparam int TAG_DELAY = LANE_LATENCY + 1;

  logic [TAG_DELAY-1:0]        tag_valid_q;
  logic [TAG_DELAY-1:0][2:0]   tag_kind_q;
  logic [TAG_DELAY-1:0][11:0]  tag_value_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_valid_q <= '0;
      tag_kind_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[TAG_DELAY-2:0], |issue.valid};
      tag_kind_q <= {tag_kind_q[TAG_DELAY-2:0], issue.last ? issue.kind : KIND_NONE};
    end
  end

  // Stages alternate in polarity from an inverted last stage, so that each
  // stage loads from the inverted output of the one before.
  for (genvar k = 0; k < TAG_DELAY; k++) begin : g_tag
    logic [11:0] previous;

    if (k == 0) begin : g_first
      assign previous = issue.tag;
    end else begin : g_next
      assign previous = tag_value_q[k-1];
    end

    if ((TAG_DELAY - 1 - k) % 2 == 0) begin : g_inverted
      logic [11:0] value_n;

      always_ff @(posedge clk) begin
        value_n <= ~previous;
      end

      assign tag_value_q[k] = ~value_n;
    end else begin : g_plain
      logic [11:0] value_q;

      always_ff @(posedge clk) begin
        value_q <= previous;
      end

      assign tag_value_q[k] = value_q;
    end
  end

  assign out_kind = tag_kind_q[TAG_DELAY-1];
  assign out_tag = tag_value_q[TAG_DELAY-1];
  assign next_kind = tag_kind_q[TAG_DELAY-2];
  assign next_tag = tag_value_q[TAG_DELAY-2];

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert ((out_kind != KIND_NONE) == (|lane_out_valid));
    end
  end

  // covariance results: diagonals to flops, entries to u_cov in pairs, and
  // column 0 into the stores, where the factor takes G = C
  logic             covariance_out;
  logic [5:0]       out_group;
  logic [3:0]       group_row;
  logic [15:0]      group_columns;
  logic [LANES-1:0] group_lanes;
  logic             group_diagonal;
  logic [6:0]       group_address;
  logic [13:0]      group_words;
  logic [2:0]       group_capture;
  logic [4:0][31:0] entries;
  logic [3:0]       entry_upper;
  logic [3:0]       second_upper_q;
  logic             second_word_q;
  logic [2:0]       second_low_q;
  logic [2:0]       second_high_q;
  logic [4:0][7:0]  entry_position;
  logic [31:0]      leftover_q;
  logic [7:0]       leftover_position_q;

  assign covariance_out = (out_kind == KIND_COVARIANCE) & lane_out_valid[0];
  assign out_group = out_tag[5:0];
  assign group_row = lane_tables::group_row(LANES, out_group);
  assign group_columns = lane_tables::group_columns(LANES, out_group);
  assign group_lanes = LANES'(lane_tables::group_lanes(LANES, out_group));
  assign group_diagonal = lane_tables::group_diagonal(LANES, out_group);
  assign group_address = lane_tables::group_address(LANES, out_group);
  assign group_words = lane_tables::group_words(LANES, out_group);
  assign group_capture = lane_tables::group_capture(LANES, out_group);

  // entries of the lanes as stored below the diagonal, and the leftover as source 4
  for (genvar l = 0; l < 4; l++) begin : g_entry
    if (l < LANES) begin : g_lane
      logic [3:0] column;

      assign column = group_columns[4*l+:4];
      assign entry_upper[l] = group_row < column;
      assign entries[l] = (second_word_q ? second_upper_q[l] : entry_upper[l]) ? {16'(-lane_out_im[l]), lane_out_re[l]} : {lane_out_im[l], lane_out_re[l]};
      assign entry_position[l] = (group_row > column) ? {group_row, column} : {column, group_row};
    end else begin : g_none
      assign entry_upper[l] = 1'b0;
      assign entries[l] = 32'd0;
      assign entry_position[l] = 8'd0;
    end
  end

  assign entries[4] = leftover_q;
  assign entry_position[4] = leftover_position_q;

  logic [6:0]  second_address_q;
  logic [2:0]  first_low;
  logic [2:0]  first_high;
  logic [2:0]  second_low;
  logic [2:0]  second_high;

  assign first_low = group_words[4:2];
  assign first_high = group_words[7:5];
  assign second_low = group_words[10:8];
  assign second_high = group_words[13:11];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      second_word_q <= 1'b0;
    end else begin
      second_word_q <= covariance_out & (group_words[1:0] == 2'd2);
    end
  end

  // registers loaded at the end of a group
  logic group_clk;
  logic leftover_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (covariance_out),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    second_address_q <= group_address + 7'd1;
    second_low_q <= second_low;
    second_high_q <= second_high;
    second_upper_q <= entry_upper;
  end

  clock_gate u_leftover_gate (
    .clk         (clk),
    .enable      (covariance_out & group_capture[2]),
    .test_enable (scan_en),
    .gclk        (leftover_clk)
  );

  always_ff @(posedge leftover_clk) begin
    leftover_q <= entries[group_capture[1:0]];
    leftover_position_q <= entry_position[group_capture[1:0]];
  end

  // the second word comes a cycle late from the lane outputs and the leftover, which hold until the next group ends
  always_ff @(posedge clk) begin
    if (rst_sync_n && second_word_q) begin
      assert (!covariance_out);
      assert (lane_out_re == $past(lane_out_re) && lane_out_im == $past(lane_out_im) && leftover_q == $past(leftover_q));
    end
  end

  logic            covariance_cov_we;
  logic [6:0]      covariance_cov_waddr;
  logic [63:0]     covariance_cov_wdata;

  always_comb begin
    covariance_cov_we = 1'b0;
    covariance_cov_waddr = 7'd0;
    covariance_cov_wdata = 64'd0;
    if (covariance_out && group_words[1:0] != 2'd0) begin
      covariance_cov_we = 1'b1;
      covariance_cov_waddr = group_address;
      covariance_cov_wdata = {entries[first_high], entries[first_low]};
    end else if (second_word_q) begin
      covariance_cov_we = 1'b1;
      covariance_cov_waddr = second_address_q;
      covariance_cov_wdata = {entries[second_high_q], entries[second_low_q]};
    end
  end

  // u_cov writes are registered at the macro
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cov_we <= 1'b0;
    end else begin
      cov_we <= covariance_cov_we | factor_cov_we;
    end
  end

  // address and data are held inverted, so the flops drive the macro pins without inverters
  logic [6:0]  cov_waddr_n;
  logic [63:0] cov_wdata_n;

  always_ff @(posedge clk) begin
    cov_waddr_n <= ~(covariance_cov_we ? covariance_cov_waddr : factor_cov_waddr);
    cov_wdata_n <= ~(covariance_cov_we ? covariance_cov_wdata : factor_cov_wdata);
  end

  assign cov_waddr = ~cov_waddr_n;
  assign cov_wdata = ~cov_wdata_n;

  assign cov_re = factor_cov_re;
  assign cov_raddr = factor_cov_raddr;

  // Entries of column 0 go to the store of their row's lane one a cycle,
  // because a group can hold several rows of one lane. They are taken from
  // the lane outputs, which hold until the next group ends 128 cycles later.
  logic [LANES-1:0]       column_pending_q;
  logic                   column_upper_q;
  logic [LANES-1:0][3:0]  column_row_q;
  logic [LANES-1:0]       column_found;
  logic [LANES-1:0]       column_next;
  logic [31:0]            column_value;
  logic [3:0]             column_row;

  for (genvar l = 0; l < LANES; l++) begin : g_column_found
    assign column_found[l] = group_lanes[l] & (entry_position[l][3:0] == 4'd0) & (entry_position[l][7:4] != 4'd0);
  end

  assign column_next = column_pending_q & (~column_pending_q + LANES'(1));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      column_pending_q <= '0;
    end else if (covariance_out) begin
      column_pending_q <= column_found;
    end else begin
      column_pending_q <= column_pending_q & ~column_next;
    end
  end

  always_ff @(posedge group_clk) begin
    column_upper_q <= group_row == 4'd0;
    for (int l = 0; l < LANES; l++) begin
      column_row_q[l] <= entry_position[l][7:4];
    end
  end

  always_comb begin
    column_value = 32'd0;
    column_row = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      if (column_next[l]) begin
        column_value = column_upper_q ? {16'(-lane_out_im[l]), lane_out_re[l]} : {lane_out_im[l], lane_out_re[l]};
        column_row = column_row_q[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      covariance_store_write <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        covariance_store_write[l] <= (|column_pending_q) && lane_tables::row_lane(LANES, column_row) == 2'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    covariance_store_index <= STORE_BITS'(lane_tables::row_base(LANES, column_row));
    covariance_store_data <= column_value;
  end

  // loaded diagonal C_ii = sat16(rne(re(acc) + lam, e_R))
  logic        diagonal_sum_valid_q;
  logic [49:0] diagonal_sum_q;
  logic [3:0]  diagonal_row_q;
  logic [49:0] diagonal_truncated;
  logic        diagonal_round_up;
  logic        diagonal_shift_valid_q;
  logic [49:0] diagonal_truncated_q;
  logic        diagonal_round_up_q;
  logic [3:0]  diagonal_shift_row_q;
  logic [15:0] diagonal_saturated;
  logic        diagonal_overflow;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      diagonal_sum_valid_q <= 1'b0;
      diagonal_shift_valid_q <= 1'b0;
      diagonal_write <= 1'b0;
    end else begin
      diagonal_sum_valid_q <= covariance_out & group_diagonal;
      diagonal_shift_valid_q <= diagonal_sum_valid_q;
      diagonal_write <= diagonal_shift_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    diagonal_sum_q <= {{2{lane_acc_re[0][47]}}, lane_acc_re[0]} + {2'd0, loading_term};
    diagonal_row_q <= group_row;
  end

  round_nearest_even #(.WIDTH(50), .SHIFT_WIDTH(6)) u_diagonal_round (
    .value     (diagonal_sum_q),
    .shift     (covariance_shift),
    .truncated (diagonal_truncated),
    .guard     (),
    .sticky    (),
    .round_up  (diagonal_round_up)
  );

  always_ff @(posedge clk) begin
    diagonal_truncated_q <= diagonal_truncated;
    diagonal_round_up_q <= diagonal_round_up;
    diagonal_shift_row_q <= diagonal_row_q;
  end

  saturate16 #(.WIDTH(50)) u_diagonal_saturate (
    .value     (diagonal_truncated_q + {49'd0, diagonal_round_up_q}),
    .result    (diagonal_saturated),
    .saturated (diagonal_overflow)
  );

  always_ff @(posedge clk) begin
    diagonal_index <= diagonal_shift_row_q;
    diagonal_value_n <= ~diagonal_saturated;
  end

  assign diagonal_value = ~diagonal_value_n;

  // events of the cell
  logic covariance_saturated_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      covariance_saturated_q <= 1'b0;
    end else begin
      covariance_saturated_q <= (covariance_out & |(lane_out_sat & group_lanes & ~LANES'(group_diagonal)))
        | (diagonal_shift_valid_q & diagonal_overflow);
    end
  end

  assign event_saturated = covariance_saturated_q | factor_saturated | solve_saturated | bin_saturated;
  assign event_pivot_clamped = factor_pivot_clamped;

  // work still in flight
  assign engine_busy = (|tag_valid_q) | (|delayed_q.valid) | (|fetch.valid) | (|lane_out_valid)
    | denominator_busy | reciprocal_busy | bin_busy | (power_start_count_q != 3'd0)
    | diagonal_sum_valid_q | diagonal_shift_valid_q | diagonal_write | second_word_q | cov_we | scale_busy
    | (|column_pending_q) | (|covariance_store_write);

endmodule
