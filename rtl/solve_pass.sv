module solve_pass #(
  parameter int LANES = 4,
  localparam int ROUNDS = (128 + LANES - 1) / LANES,
  localparam int PAIRS = (ROUNDS + 1) / 2,
  localparam int PAIR_BITS = $clog2(PAIRS),
  localparam int STORE_BITS = $clog2(lane_tables::store_entries(LANES))
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  busy,

  input  logic [3:0]            w_load_shift,
  input  logic [3:0]            w_product_shift,
  input  logic [5:0]            w_round_shift,
  input  logic [15:0][3:0]      quotient_lane_shifts,

  // terms, three cycles ahead of the lanes
  output core_tables::term_t    term,
  output logic                  fac_re,
  output logic [6:0]            fac_raddr,

  // dictionary values of the load terms
  output logic [1:0]            read_ce,
  output logic [1:0][7:0]       read_addr,
  output logic [1:0]            value_load,
  output logic [1:0]            value_upper,
  output logic [1:0][1:0]       value_slot,
  output logic [1:0][1:0]       value_channel,
  output logic                  value_odd,

  // lane outputs with their term tag
  input  logic [LANES-1:0]      out_valid,
  input  logic [2:0]            out_kind,
  input  logic [11:0]           out_tag,
  input  logic [LANES-1:0][15:0] out_re,
  input  logic [LANES-1:0][15:0] out_im,
  input  logic [LANES-1:0]      out_sat,
  output logic [LANES-1:0]      store_write,
  output logic [LANES-1:0][STORE_BITS-1:0] store_write_index,
  output logic                  denominator_push,
  output logic [LANES-1:0][31:0] denominator_values,
  output logic [3:0]            denominator_row,
  output logic                  denominator_set,
  output logic [PAIR_BITS-1:0]  denominator_pair,
  output logic [LANES-1:0]      numerator_capture,
  output logic [PAIR_BITS-1:0]  numerator_pair,
  output logic                  numerator_set,
  output logic                  saturated
);

  import core_tables::*;

  // Every pair of rounds runs rows 0 to 15 of w interleaved, set A then set
  // B, and the numerators of the previous pair run between the rows 0. Round
  // m gives lane l bin LANES m + l. With an odd number of rounds the last pair
  // has set A alone, and a lane whose bin would be 128 or more takes no term.
  typedef enum logic [2:0] {
    IDLE,
    PROLOGUE,
    NUMERATOR_A,
    ROW_ZERO_A,
    NUMERATOR_B,
    ROW_ZERO_B,
    ROWS,
    FINISHED
  } state_t;

  state_t     state_q;
  logic [4:0] pair_q;
  logic [3:0] row_q;
  logic       set_q;
  logic [3:0] step_q;
  logic [3:0] prologue_q;
  logic       emit;
  logic       ready;

  // cycles since the last term of the latest row of each set
  logic [1:0][2:0] since_q;
  logic            finish_row;

  // the term
  logic       numerator;
  logic       term_set;
  logic [3:0] term_row;
  logic [3:0] product;

  assign numerator = (state_q == NUMERATOR_A) | (state_q == NUMERATOR_B);
  assign term_set = (state_q == NUMERATOR_B) | (state_q == ROW_ZERO_B) | ((state_q == ROWS) & set_q);
  assign term_row = (state_q == ROWS) ? row_q : 4'd0;
  assign product = step_q - 4'd1;

  // the last pair without set B
  logic single;

  assign single = (ROUNDS % 2 == 1) && pair_q == 5'(PAIRS - 1);

  // lanes with a bin in the round of the term
  logic [3:0] lanes_used;

  always_comb begin
    lanes_used = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      lanes_used[l] = LANES * (2 * int'(numerator ? pair_q - 5'd1 : pair_q) + int'(term_set)) + l < 128;
    end
  end

  always_comb begin
    ready = 1'b1;
    if (numerator && step_q == 4'd15) begin
      ready = since_q[term_set] >= 3'(LANE_LATENCY);
    end else if (state_q == ROWS && step_q == row_q) begin
      ready = since_q[term_set] >= 3'(LANE_LATENCY);
    end
  end

  always_comb begin
    term = '0;
    emit = 1'b0;
    fac_re = 1'b0;
    fac_raddr = 7'd0;
    finish_row = 1'b0;
    if (ready && (numerator || state_q == ROW_ZERO_A || state_q == ROW_ZERO_B || state_q == ROWS)) begin
      emit = 1'b1;
      term.valid = lanes_used;
      term.tag = {2'd0, pair_q, term_set, term_row};
      if (numerator) begin
        for (int l = 0; l < LANES; l++) begin
          term.own_source[l] = OWN_STORE;
          term.store_index[l] = {1'b0, term_set, step_q};
        end
        term.first = step_q == 4'd0;
        term.last = step_q == 4'd15;
        term.conj_own = 1'b1;
        term.shift = quotient_lane_shifts[step_q];
        term.shared_source = SHARED_QUOTIENT;
        term.shared_index = step_q;
        term.kind = KIND_NUMERATOR;
      end else if (step_q == 4'd0) begin
        for (int l = 0; l < LANES; l++) begin
          term.own_source[l] = OWN_DICTIONARY;
          term.own_slot[l] = {1'b0, term_set, term_row[0]};
        end
        term.first = 1'b1;
        term.last = term_row == 4'd0;
        term.round_shift = w_round_shift;
        term.shared_source = SHARED_CONSTANT;
        term.shared_index = w_load_shift;
        term.kind = KIND_ROW;
        finish_row = term_row == 4'd0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          term.own_source[l] = OWN_STORE;
          term.store_index[l] = {1'b0, term_set, product};
        end
        term.last = step_q == term_row;
        term.negate = 1'b1;
        term.shift = w_product_shift;
        term.round_shift = w_round_shift;
        term.shared_source = SHARED_FACTOR;
        term.shared_half = factor_half(term_row, product);
        term.kind = KIND_ROW;
        fac_re = 1'b1;
        fac_raddr = factor_address(term_row, product);
        finish_row = step_q == term_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      since_q <= {3'd7, 3'd7};
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (finish_row && term_set == 1'(x)) begin
          since_q[x] <= 3'd1;
        end else if (since_q[x] != 3'd7) begin
          since_q[x] <= since_q[x] + 3'd1;
        end
      end
    end
  end

  // sequence of a pair
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
      pair_q <= 5'd0;
      row_q <= 4'd0;
      set_q <= 1'b0;
      step_q <= 4'd0;
      prologue_q <= 4'd0;
    end else if (start) begin
      state_q <= PROLOGUE;
      pair_q <= 5'd0;
      row_q <= 4'd0;
      set_q <= 1'b0;
      step_q <= 4'd0;
      prologue_q <= 4'd0;
    end else if (state_q == PROLOGUE) begin
      prologue_q <= prologue_q + 4'd1;
      if (prologue_q == 4'd10) begin
        state_q <= ROW_ZERO_A;
      end
    end else if (emit) begin
      case (state_q)
        NUMERATOR_A: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'd15) begin
            step_q <= 4'd0;
            if (pair_q != 5'(PAIRS)) begin
              state_q <= ROW_ZERO_A;
            end else begin
              state_q <= (ROUNDS % 2 == 1) ? FINISHED : NUMERATOR_B;
            end
          end
        end
        ROW_ZERO_A: begin
          state_q <= (pair_q == 5'd0) ? ROW_ZERO_B : NUMERATOR_B;
        end
        NUMERATOR_B: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'd15) begin
            step_q <= 4'd0;
            if (pair_q == 5'(PAIRS)) begin
              state_q <= FINISHED;
            end else if (single) begin
              state_q <= ROWS;
              row_q <= 4'd1;
              set_q <= 1'b0;
            end else begin
              state_q <= ROW_ZERO_B;
            end
          end
        end
        ROW_ZERO_B: begin
          state_q <= ROWS;
          row_q <= 4'd1;
          set_q <= 1'b0;
        end
        ROWS: begin
          if (step_q == row_q) begin
            step_q <= 4'd0;
            set_q <= ~set_q & ~single;
            if (set_q || single) begin
              if (row_q == 4'd15) begin
                pair_q <= pair_q + 5'd1;
                state_q <= NUMERATOR_A;
              end else begin
                row_q <= row_q + 4'd1;
              end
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

  // Dictionary values: each row's last term fetches the values of row + 2 of
  // the same set, lanes 0 and 1 in one cycle and lanes 2 and 3 in the next.
  // The prologue fetches rows 0 and 1 of the first pair. The request waits a
  // cycle, because the value of a row 0 is still to be taken when its only
  // term is issued.
  logic       request;
  logic [3:0] request_row;
  logic       request_set;
  logic [4:0] request_pair;
  logic       fetch;
  logic [3:0] fetch_row;
  logic       fetch_set;
  logic [4:0] fetch_pair;

  always_comb begin
    request = 1'b0;
    request_row = 4'd0;
    request_set = 1'b0;
    request_pair = pair_q;
    if (state_q == PROLOGUE && !prologue_q[0] && prologue_q < 4'd8) begin
      request = 1'b1;
      request_row = {3'd0, prologue_q[2]};
      request_set = prologue_q[1];
    end else if (finish_row && !numerator) begin
      request = (term_row < 4'd14) | (pair_q != 5'(PAIRS - 1));
      request_row = term_row + 4'd2;
      request_set = term_set;
      request_pair = pair_q + {4'd0, term_row >= 4'd14};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch <= 1'b0;
    end else begin
      fetch <= request;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= request_row;
    fetch_set <= request_set;
    fetch_pair <= request_pair;
  end

  // pending fetch for the cycle after, one at most
  logic       second_q;
  logic [3:0] second_row_q;
  logic       second_set_q;
  logic [4:0] second_pair_q;
  logic       waiting_q;
  logic [3:0] waiting_row_q;
  logic       waiting_set_q;
  logic [4:0] waiting_pair_q;
  logic       first_read;
  logic [3:0] first_row;
  logic       first_set;
  logic [4:0] first_pair;

  // a fetch that meets the second half of the previous one waits a cycle
  always_comb begin
    first_read = 1'b0;
    first_row = waiting_row_q;
    first_set = waiting_set_q;
    first_pair = waiting_pair_q;
    if (!second_q) begin
      if (waiting_q) begin
        first_read = 1'b1;
      end else if (fetch) begin
        first_read = 1'b1;
        first_row = fetch_row;
        first_set = fetch_set;
        first_pair = fetch_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      second_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      second_q <= first_read;
      if (fetch && (second_q || waiting_q)) begin
        waiting_q <= 1'b1;
      end else if (first_read && waiting_q) begin
        waiting_q <= 1'b0;
      end
    end
  end

  logic waiting_clk;
  logic second_clk;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (fetch & (second_q | waiting_q)),
    .test_enable (scan_en),
    .gclk        (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_row_q <= fetch_row;
    waiting_set_q <= fetch_set;
    waiting_pair_q <= fetch_pair;
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_read),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_row_q <= first_row;
    second_set_q <= first_set;
    second_pair_q <= first_pair;
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n && fetch) begin
      assert (!(waiting_q && second_q));
    end
  end

  // Bin b = LANES (2p + x) + l lives in bank b mod 2 at 4 (b / 2) + row / 4.
  // A bin past 127 reads nothing, so that its address never wraps to bin 0.
  logic [3:0] read_row;
  logic       read_set;
  logic [4:0] read_pair;
  logic       read_upper;

  assign read_upper = second_q;
  assign read_row = second_q ? second_row_q : first_row;
  assign read_set = second_q ? second_set_q : first_set;
  assign read_pair = second_q ? second_pair_q : first_pair;

  always_comb begin
    read_ce = 2'b00;
    read_addr[0] = 8'd0;
    read_addr[1] = 8'd0;
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] bin;

      bin = 8'(LANES * (2 * int'(read_pair) + int'(read_set)) + l);
      if ((first_read || second_q) && (l >= 2) == read_upper && bin < 8'd128) begin
        read_ce[bin[0]] = 1'b1;
        read_addr[bin[0]] = {bin[6:1], read_row[3:2]};
      end
    end
  end

  logic [1:0]      load_q;
  logic [1:0]      load_upper_q;
  logic [1:0][3:0] load_row_q;
  logic [1:0]      load_set_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_q <= 2'd0;
    end else begin
      load_q <= {load_q[0], first_read | second_q};
    end
  end

  always_ff @(posedge clk) begin
    load_upper_q <= {load_upper_q[0], read_upper};
    load_row_q <= {load_row_q[0], read_row};
    load_set_q <= {load_set_q[0], read_set};
  end

  for (genvar b = 0; b < 2; b++) begin : g_value
    assign value_load[b] = load_q[1];
    assign value_upper[b] = load_upper_q[1];
    assign value_slot[b] = {load_set_q[1], load_row_q[1][0]};
    assign value_channel[b] = load_row_q[1][1:0];
  end

  // known outside a load, because it picks the bank of every lane's load enable
  assign value_odd = load_q[1] & load_set_q[1];

  // outputs: w16 into the store and the denominator unit, numerators out
  logic row_out;
  logic numerator_out;

  assign row_out = (out_kind == KIND_ROW) & out_valid[0];
  assign numerator_out = (out_kind == KIND_NUMERATOR) & out_valid[0];

  for (genvar l = 0; l < LANES; l++) begin : g_out
    assign store_write[l] = row_out & out_valid[l];
    assign store_write_index[l] = STORE_BITS'({out_tag[4], out_tag[3:0]});
    assign denominator_values[l] = {out_im[l], out_re[l]};
    assign numerator_capture[l] = numerator_out & out_valid[l];
  end

  assign denominator_push = row_out;
  assign denominator_row = out_tag[3:0];
  assign denominator_set = out_tag[4];
  assign denominator_pair = out_tag[5+:PAIR_BITS];
  assign numerator_pair = PAIR_BITS'(out_tag[9:5] - 5'd1);
  assign numerator_set = out_tag[4];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= row_out & (|(out_sat & out_valid));
    end
  end

endmodule
