module covariance_pass #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  busy,

  // dictionary reads: word one of a bin, then word two, the banks alternating
  output logic [1:0]            read_ce,
  output logic [1:0][7:0]       read_addr,
  output logic [1:0]            hold_load,

  // bin pair into the scale unit and the lanes' delay registers
  output logic                  pair_bank,
  output logic                  row_second,
  output logic [1:0]            row_channel,
  output logic [LANES-1:0]      column_second,
  output logic [LANES-1:0][1:0] column_channel,
  output logic                  column_shift,
  output logic                  scale_valid,

  // previous bin words
  output logic                  bin_read,
  output logic [6:0]            bin_addr,

  // term of the next cycle
  output logic                  issue_valid,
  output logic                  issue_first,
  output logic                  issue_last,
  output logic [5:0]            issue_group
);

  import core_tables::*;

  // a bin pair is complete three steps after its first read, and its term
  // reaches the lanes once the scale unit has formed the shared operand
  localparam int TERMS = lane_tables::groups(LANES) * 128;
  localparam int ISSUE = 3 + SCALE_LATENCY;
  localparam int LAST_STEP = TERMS + ISSUE - 1;

  logic [12:0] step_q;
  logic        step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | start | busy),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      step_q <= 13'd0;
    end else if (start) begin
      busy <= 1'b1;
      step_q <= 13'd0;
    end else begin
      if (step_q == 13'(LAST_STEP)) begin
        busy <= 1'b0;
      end
      step_q <= step_q + 13'd1;
    end
  end

  // term index at each stage of the read pipeline
  logic [12:0] first_term;
  logic [12:0] second_term;
  logic [12:0] hold_term;
  logic [12:0] issue_term;
  logic        first_active;
  logic        second_active;
  logic        hold_active;
  logic        issue_active;

  assign first_term = step_q;
  assign second_term = step_q - 13'd1;
  assign hold_term = step_q - 13'd2;
  assign issue_term = step_q - 13'(ISSUE - 1);
  assign first_active = busy & (step_q < 13'(TERMS));
  assign second_active = busy & (step_q >= 13'd1) & (step_q <= 13'(TERMS));
  assign hold_active = busy & (step_q >= 13'd2) & (step_q <= 13'(TERMS + 1));
  assign issue_active = busy & (step_q >= 13'(ISSUE - 1)) & (step_q != 13'(LAST_STEP));

  // dictionary reads
  logic [5:0] first_group;
  logic [5:0] second_group;
  logic [7:0] first_address;
  logic [7:0] second_address;

  assign first_group = first_term[12:7];
  assign second_group = second_term[12:7];
  assign first_address = {first_term[6:1], lane_tables::group_first_word(LANES, first_group)};
  assign second_address = {second_term[6:1], lane_tables::group_second_word(LANES, second_group)};

  always_comb begin
    read_ce = 2'b00;
    read_addr[0] = 8'd0;
    read_addr[1] = 8'd0;
    if (first_active) begin
      read_ce[first_term[0]] = 1'b1;
      read_addr[first_term[0]] = first_address;
    end
    if (second_active) begin
      read_ce[second_term[0]] = 1'b1;
      read_addr[second_term[0]] = second_address;
    end
  end

  assign bin_read = second_active;
  assign bin_addr = second_term[6:0];

  always_comb begin
    hold_load = 2'b00;
    if (hold_active) begin
      hold_load[hold_term[0]] = 1'b1;
    end
  end

  // channel selects of the pair, decoded a cycle ahead and registered
  logic [5:0]             next_group;
  logic [1:0]             next_first_word;
  logic [3:0]             next_row;
  logic [15:0]            next_columns;
  logic [LANES-1:0]       next_column_second;
  logic [LANES-1:0][1:0]  next_column_channel;

  assign next_group = hold_term[12:7];
  assign next_first_word = lane_tables::group_first_word(LANES, next_group);
  assign next_row = lane_tables::group_row(LANES, next_group);
  assign next_columns = lane_tables::group_columns(LANES, next_group);

  for (genvar l = 0; l < LANES; l++) begin : g_column
    logic [3:0] column;

    assign column = next_columns[4*l+:4];
    assign next_column_second[l] = column[3:2] != next_first_word;
    assign next_column_channel[l] = column[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scale_valid <= 1'b0;
      column_shift <= 1'b0;
    end else begin
      scale_valid <= hold_active;
      // the delay registers keep shifting until the last bin reaches the lanes
      column_shift <= busy & (step_q >= 13'd2) & (step_q != 13'(LAST_STEP));
    end
  end

  always_ff @(posedge clk) begin
    pair_bank <= hold_term[0];
    row_second <= next_row[3:2] != next_first_word;
    row_channel <= next_row[1:0];
    column_second <= next_column_second;
    column_channel <= next_column_channel;
  end

  // term, registered from the step before
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_active;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= issue_term[6:0] == 7'd0;
    issue_last <= issue_term[6:0] == 7'd127;
    issue_group <= issue_term[12:7];
  end

endmodule
