module dictionary_reader #(
  parameter int LANES = 4,
  parameter int SLOTS = 4
) (
  input  logic                           clk,
  input  logic                           scan_en,

  // engine reads, one port a bank
  input  logic [1:0]                     read_ce,
  input  logic [1:0][7:0]                read_addr,

  // register access, only while the engine is idle
  input  logic                           access_ce,
  input  logic                           access_we,
  input  logic                           access_select,
  input  logic [7:0]                     access_addr,
  input  logic [127:0]                   access_wdata,

  output logic                           dict0_ce,
  output logic                           dict0_we,
  output logic [7:0]                     dict0_addr,
  output logic [127:0]                   dict0_wdata,
  input  logic [127:0]                   dict0_rdata,
  output logic                           dict1_ce,
  output logic                           dict1_we,
  output logic [7:0]                     dict1_addr,
  output logic [127:0]                   dict1_wdata,
  input  logic [127:0]                   dict1_rdata,

  // holding registers and the bin pair of the covariance pass
  input  logic [1:0]                     hold_load,
  input  logic                           pair_bank,
  input  logic                           row_second,
  input  logic [1:0]                     row_channel,
  output logic [31:0]                    row_value,
  input  logic [LANES-1:0]               column_second,
  input  logic [LANES-1:0][1:0]          column_channel,
  input  logic                           column_shift,

  // initial power: whole words into the lanes' registers
  input  logic                           word_load,
  input  logic                           word_odd,

  // solve: one channel into one register of a lane
  input  logic [1:0]                     value_load,
  input  logic [1:0]                     value_upper,
  input  logic [1:0][1:0]                value_slot,
  input  logic [1:0][1:0]                value_channel,
  input  logic                           value_odd,

  // factor: covariance entries from the register file
  input  logic [LANES-1:0]               entry_load,
  input  logic [2:0]                     entry_slot,
  input  logic [31:0]                    entry_value,

  output logic [LANES-1:0][SLOTS-1:0][31:0] lane_values
);

  // bank ports
  logic access0;
  logic access1;

  assign access0 = access_ce & ~access_select;
  assign access1 = access_ce & access_select;

  assign dict0_ce = read_ce[0] | access0;
  assign dict0_we = access0 & access_we;
  assign dict0_addr = access0 ? access_addr : read_addr[0];
  assign dict0_wdata = access_wdata;
  assign dict1_ce = read_ce[1] | access1;
  assign dict1_we = access1 & access_we;
  assign dict1_addr = access1 ? access_addr : read_addr[1];
  assign dict1_wdata = access_wdata;

  // holding registers at the bank pins
  logic [1:0][127:0] rdata;
  logic [1:0][127:0] hold_q;

  assign rdata[0] = dict0_rdata;
  assign rdata[1] = dict1_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_hold
    logic hold_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hold_load[b]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q[b] <= rdata[b];
    end
  end

  // bin pair: first word held, second word still at the pins
  logic [127:0] pair_first;
  logic [127:0] pair_second;

  assign pair_first = hold_q[pair_bank];
  assign pair_second = rdata[pair_bank];
  assign row_value = row_second ? pair_second[32*row_channel+:32] : pair_first[32*row_channel+:32];

  // Lane registers, with one more stage ahead of them for the covariance. A
  // register takes a whole word, the next value of the delay chain, or one
  // value from the lane's load path, under its own clock gate. Slots past the
  // fourth hold factor entries only, for a lane that owns more than four rows.
  logic [LANES-1:0][SLOTS-1:0][31:0] values_q;
  logic [LANES-1:0][31:0]      column_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam bit UPPER = (l >= 2);
    localparam int OWN_SLOTS = (lane_tables::lane_rows(LANES, 2'(l)) > 4) ? SLOTS : 4;

    // bin LANES m + l lies in bank (LANES m + l) mod 2
    logic         word_bank;
    logic         value_bank;
    logic [31:0]  column_value;
    logic [127:0] lane_word;
    logic         value_here;
    logic         load;
    logic [2:0]   load_slot;
    logic [31:0]  load_value;
    logic         column_clk;

    assign column_value = column_second[l] ? pair_second[32*column_channel[l]+:32] : pair_first[32*column_channel[l]+:32];
    assign word_bank = 1'(l % 2) ^ ((LANES % 2 == 1) & word_odd);
    assign value_bank = 1'(l % 2) ^ ((LANES % 2 == 1) & value_odd);
    assign lane_word = UPPER ? rdata[word_bank] : hold_q[word_bank];
    assign value_here = value_load[value_bank] & (value_upper[value_bank] == UPPER);
    assign load = value_here | entry_load[l];
    assign load_slot = value_here ? {1'b0, value_slot[value_bank]} : entry_slot;
    assign load_value = value_here ? rdata[value_bank][32*value_channel[value_bank]+:32] : entry_value;

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_shift),
      .test_enable (scan_en),
      .gclk        (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_q[l] <= column_value;
    end

    for (genvar v = 0; v < OWN_SLOTS; v++) begin : g_value
      logic        value_clk;
      logic [31:0] chain_value;

      if (v == 0) begin : g_first
        assign chain_value = column_q[l];
      end else begin : g_next
        assign chain_value = values_q[l][v-1];
      end

      clock_gate u_value_gate (
        .clk         (clk),
        .enable      (((word_load | column_shift) && v < 4) | (load && load_slot == 3'(v))),
        .test_enable (scan_en),
        .gclk        (value_clk)
      );

      always_ff @(posedge value_clk) begin
        if (word_load && v < 4) begin
          values_q[l][v] <= lane_word[32*(v%4)+:32];
        end else if (column_shift && v < 4) begin
          values_q[l][v] <= chain_value;
        end else begin
          values_q[l][v] <= load_value;
        end
      end
    end

    for (genvar v = 0; v < SLOTS; v++) begin : g_out
      assign lane_values[l][v] = (v < OWN_SLOTS) ? values_q[l][v] : 32'd0;
    end
  end

endmodule
