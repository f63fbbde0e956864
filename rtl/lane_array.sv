module lane_array #(
  parameter int LANES = 4,
  parameter int SLOTS = 4,
  parameter int STORE_ENTRIES = 32,
  localparam int STORE_BITS = $clog2(STORE_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // term of the next cycle, registered here
  input  logic [LANES-1:0]            issue_valid,
  input  logic                        issue_first,
  input  logic                        issue_last,
  input  logic                        issue_conj_own,
  input  logic                        issue_negate,
  input  logic [3:0]                  issue_shift,
  input  logic [5:0]                  issue_round_shift,
  input  logic [LANES-1:0][1:0]       issue_own_source,
  input  logic [LANES-1:0][2:0]       issue_own_slot,
  input  logic [LANES-1:0][STORE_BITS-1:0] issue_store_index,
  input  logic [31:0]                 shared_value,
  input  logic                        shared_conj,
  input  logic [31:0]                 aux_value,

  // own operand sources
  input  logic [LANES-1:0][SLOTS-1:0][31:0] dictionary_values,

  // substitution stores
  input  logic [LANES-1:0]            store_write,
  input  logic [LANES-1:0][STORE_BITS-1:0] store_write_index,
  input  logic [LANES-1:0]            store_write_external,
  input  logic [LANES-1:0][31:0]      store_external_data,

  output logic [LANES-1:0]            out_valid,
  output logic [LANES-1:0][15:0]      out_re,
  output logic [LANES-1:0][15:0]      out_im,
  output logic [LANES-1:0]            out_sat,
  output logic [LANES-1:0][47:0]      acc_re,
  output logic [LANES-1:0][47:0]      acc_im
);

  localparam logic [1:0] OWN_DICTIONARY = 2'd0;
  localparam logic [1:0] OWN_STORE = 2'd1;
  localparam logic [1:0] OWN_AUX = 2'd2;

  // shared operand, encoded once and registered in every lane
  logic [23:0] digits_re;
  logic [23:0] digits_im;
  logic [23:0] digits_im_plain;
  logic [23:0] digits_im_negated;

  booth_encoder u_encoder_re (
    .x      (shared_value[15:0]),
    .digits (digits_re)
  );

  booth_encoder u_encoder_im (
    .x      (shared_value[31:16]),
    .digits (digits_im_plain)
  );

  // conjugate by negating every nonzero digit, which stays exact for -32768
  for (genvar d = 0; d < 8; d++) begin : g_conj
    assign digits_im_negated[3*d+1:3*d] = digits_im_plain[3*d+1:3*d];
    assign digits_im_negated[3*d+2] = digits_im_plain[3*d+2] ^ (digits_im_plain[3*d] | digits_im_plain[3*d+1]);
  end

  assign digits_im = shared_conj ? digits_im_negated : digits_im_plain;

  // term control, common to the lanes
  logic       first_q;
  logic       last_q;
  logic       conj_own_q;
  logic       negate_q;
  logic [3:0] shift_q;
  logic [5:0] round_shift_q;
  logic [31:0] aux_q;
  logic        term_clk;

  // only a valid term reads them
  clock_gate u_term_clock_gate (
    .clk         (clk),
    .enable      (|issue_valid),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  always_ff @(posedge term_clk) begin
    first_q <= issue_first;
    last_q <= issue_last;
    conj_own_q <= issue_conj_own;
    negate_q <= issue_negate;
    shift_q <= issue_shift;
    round_shift_q <= issue_round_shift;
    aux_q <= aux_value;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        valid_q;
    logic [2:0]  activity_q;
    logic        gate_enable;
    logic        lane_clk;
    logic        operand_clk;
    logic [23:0] shared_re_n;
    logic [23:0] shared_im_n;
    logic [1:0]  own_source_q;
    logic [2:0]  own_slot_q;
    logic [STORE_BITS-1:0] store_index_q;
    logic [31:0] store_data;
    logic [31:0] store_write_data;
    logic [31:0] own;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= issue_valid[l];
      end
    end

    // the lane clock runs while a term is in its pipeline
    assign gate_enable = valid_q | (activity_q != 3'd0) | ~rst_sync_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    // the lane clock ticks without a new term only while activity_q is nonzero
    always_ff @(posedge lane_clk) begin
      if (!rst_sync_n) begin
        activity_q <= 3'd0;
      end else if (valid_q) begin
        activity_q <= 3'(core_tables::LANE_LATENCY);
      end else begin
        activity_q <= activity_q - 3'd1;
      end
    end

    // operands of the lane's next term
    clock_gate u_operand_clock_gate (
      .clk         (clk),
      .enable      (issue_valid[l]),
      .test_enable (scan_en),
      .gclk        (operand_clk)
    );

    // The copies hold the complement, so that the inverting flop output feeds
    // the lane's operand register without an inverter.
    always_ff @(posedge operand_clk) begin
      shared_re_n <= ~digits_re;
      shared_im_n <= ~digits_im;
      own_source_q <= issue_own_source[l];
      own_slot_q <= issue_own_slot[l];
      store_index_q <= issue_store_index[l];
    end

    // substitution store, written from the lane output or from a covariance word
    assign store_write_data = store_write_external[l] ? store_external_data[l] : {out_im[l], out_re[l]};

    substitution_store #(.ENTRIES(STORE_ENTRIES)) u_store (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (store_write[l]),
      .write_index  (store_write_index[l]),
      .write_data   (store_write_data),
      .read_index   (store_index_q),
      .read_data    (store_data)
    );

    // own operand, with a bypass of a value being written this cycle
    always_comb begin
      case (own_source_q)
        OWN_DICTIONARY: own = dictionary_values[l][$clog2(SLOTS)'(own_slot_q)];
        OWN_STORE: begin
          if (store_write[l] && store_write_index[l] == store_index_q) begin
            own = store_write_data;
          end else begin
            own = store_data;
          end
        end
        default: own = aux_q;
      endcase
    end

    lane u_lane (
      .clk              (lane_clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .in_valid         (valid_q),
      .in_first         (first_q),
      .in_last          (last_q),
      .own_re           (own[15:0]),
      .own_im           (own[31:16]),
      .shared_re_digits (~shared_re_n),
      .shared_im_digits (~shared_im_n),
      .in_conj_own      (conj_own_q),
      .in_negate        (negate_q),
      .in_shift         (shift_q),
      .in_round_shift   (round_shift_q),
      .out_valid        (out_valid[l]),
      .out_re           (out_re[l]),
      .out_im           (out_im[l]),
      .out_sat          (out_sat[l]),
      .acc_re           (acc_re[l]),
      .acc_im           (acc_im[l])
    );
  end

endmodule
