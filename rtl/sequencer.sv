module sequencer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // cell start
  input  logic        snap_valid,
  input  logic [15:0] snap_tag,
  output logic        snap_pop,
  input  logic        cfg_enable,
  input  logic        cfg_dict_lock,
  input  logic [3:0]  cfg_iterations,
  input  logic [15:0] cfg_loading,
  input  logic [15:0] cfg_pivot_floor,
  input  logic        dict_loaded,
  input  logic [15:0] dict_peak,
  input  logic        access_busy,

  // configuration of the cell
  output logic [4:0]  dict_bits,
  output logic [15:0] loading,
  output logic [15:0] pivot_floor,

  // passes
  output logic        power_start,
  input  logic        power_busy,
  output logic        covariance_start,
  input  logic        covariance_busy,
  output logic        factor_start,
  input  logic        factor_busy,
  output logic        solve_start,
  input  logic        solve_busy,
  input  logic        engine_busy,
  output logic        track_clear,
  output logic        extrema_clear,
  output logic [3:0]  phase,

  // bin banks
  output logic        read_bank,
  output logic        write_bank,

  // cell flags
  input  logic        event_saturated,
  input  logic        event_pivot_clamped,

  // status
  output logic        core_busy,
  output logic        evt_cell_done,
  output logic        evt_pivot_clamped,
  output logic        evt_saturated,

  // result
  output logic        res_valid,
  output logic        res_bank,
  output logic [63:0] res_header,
  output logic [15:0] res_tag,
  input  logic        res_done
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] POWER = 4'd1;
  localparam logic [3:0] POWER_DRAIN = 4'd2;
  localparam logic [3:0] EXPONENT = 4'd3;
  localparam logic [3:0] COVARIANCE = 4'd4;
  localparam logic [3:0] COVARIANCE_DRAIN = 4'd5;
  localparam logic [3:0] FACTOR = 4'd6;
  localparam logic [3:0] SOLVE_WAIT = 4'd7;
  localparam logic [3:0] SOLVE = 4'd8;
  localparam logic [3:0] SOLVE_DRAIN = 4'd9;
  localparam logic [3:0] FINISH = 4'd10;
  localparam logic [3:0] FACTOR_SETUP = 4'd11;

  logic [3:0]  state_q;
  logic [3:0]  iterations_q;
  logic [3:0]  iteration_q;
  logic        first_bank_q;
  logic [15:0] tag_q;
  logic        saturated_q;
  logic        clamped_q;
  logic [4:0]  wait_q;
  logic        start_cell;

  assign start_cell = (state_q == IDLE) & snap_valid & cfg_enable & ~cfg_dict_lock & dict_loaded & ~access_busy;
  assign phase = state_q;
  assign core_busy = (state_q != IDLE) & (state_q != FINISH);
  assign write_bank = first_bank_q ^ iteration_q[0];
  assign read_bank = ~write_bank;

  // cell configuration, sampled at the start
  logic [4:0]  peak_bits;
  logic        cell_clk;
  logic [15:0] loading_n;
  logic [15:0] pivot_floor_n;

  assign peak_bits = 5'(core_tables::bit_length(64'(dict_peak)));

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (start_cell),
    .test_enable (scan_en),
    .gclk        (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    iterations_q <= cfg_iterations;
    loading_n <= ~cfg_loading;
    pivot_floor_n <= ~cfg_pivot_floor;
    dict_bits <= peak_bits;
    tag_q <= snap_tag;
    first_bank_q <= res_valid & ~res_bank;
  end

  // held inverted, because both come from register outputs and go to register inputs
  assign loading = ~loading_n;
  assign pivot_floor = ~pivot_floor_n;

  // drain: a minimum wait, then no term, product or bin left in flight
  logic drained;

  assign drained = (wait_q == 5'd0) & ~engine_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
      iteration_q <= 4'd0;
      wait_q <= 5'd0;
    end else begin
      if (wait_q != 5'd0) begin
        wait_q <= wait_q - 5'd1;
      end
      case (state_q)
        IDLE: begin
          if (start_cell) begin
            state_q <= POWER;
            iteration_q <= 4'd0;
          end
        end
        POWER: begin
          if (!power_busy && !power_start) begin
            state_q <= POWER_DRAIN;
            wait_q <= 5'd12;
          end
        end
        POWER_DRAIN, SOLVE_DRAIN: begin
          if (drained) begin
            if (iteration_q == iterations_q) begin
              state_q <= FINISH;
            end else begin
              state_q <= EXPONENT;
              iteration_q <= iteration_q + 4'd1;
              wait_q <= 5'd3;
            end
          end
        end
        EXPONENT: begin
          if (wait_q == 5'd0) begin
            state_q <= COVARIANCE;
          end
        end
        COVARIANCE: begin
          if (!covariance_busy && !covariance_start) begin
            state_q <= COVARIANCE_DRAIN;
            wait_q <= 5'd12;
          end
        end
        COVARIANCE_DRAIN: begin
          if (drained) begin
            state_q <= FACTOR_SETUP;
            wait_q <= 5'd3;
          end
        end
        FACTOR_SETUP: begin
          // the substitution exponents follow the last diagonal
          if (wait_q == 5'd0) begin
            state_q <= FACTOR;
          end
        end
        FACTOR: begin
          if (!factor_busy && !factor_start) begin
            state_q <= SOLVE_WAIT;
          end
        end
        SOLVE_WAIT: begin
          // the bin bank of the pending result is never written
          if (!(res_valid && res_bank == write_bank)) begin
            state_q <= SOLVE;
          end
        end
        SOLVE: begin
          if (!solve_busy && !solve_start) begin
            state_q <= SOLVE_DRAIN;
            wait_q <= 5'd12;
          end
        end
        FINISH: begin
          if (!res_valid) begin
            state_q <= IDLE;
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // pass starts, one cycle after entering the state
  logic [3:0] previous_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      previous_q <= IDLE;
    end else begin
      previous_q <= state_q;
    end
  end

  assign power_start = (state_q == POWER) & (previous_q != POWER);
  assign covariance_start = (state_q == COVARIANCE) & (previous_q != COVARIANCE);
  assign factor_start = (state_q == FACTOR) & (previous_q != FACTOR);
  assign solve_start = (state_q == SOLVE) & (previous_q != SOLVE);
  assign track_clear = power_start | solve_start;
  assign extrema_clear = covariance_start;

  // flags of the cell
  always_ff @(posedge clk) begin
    if (!rst_sync_n || start_cell) begin
      saturated_q <= 1'b0;
      clamped_q <= 1'b0;
    end else begin
      saturated_q <= saturated_q | event_saturated;
      clamped_q <= clamped_q | event_pivot_clamped;
    end
  end

  // result posting
  logic post;

  assign post = (state_q == FINISH) & ~res_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      res_valid <= 1'b0;
      evt_cell_done <= 1'b0;
      evt_pivot_clamped <= 1'b0;
      evt_saturated <= 1'b0;
    end else begin
      if (post) begin
        res_valid <= 1'b1;
      end else if (res_done) begin
        res_valid <= 1'b0;
      end
      evt_cell_done <= post;
      evt_pivot_clamped <= post & clamped_q;
      evt_saturated <= post & saturated_q;
    end
  end

  // the snapshot leaves the ingest at the edge that posts the result
  assign snap_pop = post;

  // only the header fields that vary are stored, and the tag is read from them
  logic [21:0] header_n;
  logic        header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (post),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    res_bank <= write_bank;
    header_n <= ~{saturated_q, clamped_q, iterations_q, tag_q};
  end

  assign res_header = {38'd0, ~header_n[21:20], 4'd0, ~header_n[19:0]};
  assign res_tag = ~header_n[15:0];

endmodule
