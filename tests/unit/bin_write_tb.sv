module bin_write_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CELLS = 8;
  localparam int RESULT_BEATS = 129;
  localparam int DICT_WORDS = 2048;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_ITERATIONS = 14'h0004;
  localparam logic [13:0] ADDR_LOADING = 14'h0005;
  localparam logic [13:0] ADDR_PIVOT_FLOOR = 14'h0006;
  localparam logic [13:0] ADDR_CELL_COUNT = 14'h0007;
  localparam logic [13:0] ADDR_DICT = 14'h1000;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_DICT_LOCK = 32'h2;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;

  logic irq;
  logic [7:0] scan_out;

  doa_engine dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .irq(irq)
  );

  // run control
  string case_list = "bin0_dominant";
  string cases_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.938;
  real reg_period_ns = 5.0;
  int errors = 0;
  int lanes = 0;
  longint unsigned cycle = 0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.337;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle++;

  // case files
  logic [31:0] dict_data [DICT_WORDS];
  logic [31:0] regs_data [4];
  logic [127:0] snap_data [MAX_CELLS * 5];
  logic [63:0] expect_data [MAX_CELLS * RESULT_BEATS];
  int iterations;
  int cells;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // a short file leaves its sentinel in place
  function automatic bit load_case(string name);
    string folder;
    string expect_path;
    folder = {cases_root, "/", name};
    expect_path = $sformatf("%s/expect_lanes%0d.hex", folder, lanes);
    foreach (dict_data[i]) dict_data[i] = 32'hDEAD_0BAD;
    foreach (regs_data[i]) regs_data[i] = 32'hDEAD_0BAD;
    foreach (snap_data[i]) snap_data[i] = {4{32'hDEAD_0BAD}};
    foreach (expect_data[i]) expect_data[i] = {2{32'hDEAD_0BAD}};
    if (!file_exists({folder, "/dict.hex"}) || !file_exists({folder, "/regs.hex"}) ||
        !file_exists({folder, "/snap.hex"}) || !file_exists(expect_path)) begin
      fail($sformatf("case %s has no dict.hex, regs.hex, snap.hex or %s", name, expect_path));
      return 1'b0;
    end
    $readmemh({folder, "/dict.hex"}, dict_data);
    $readmemh({folder, "/regs.hex"}, regs_data);
    $readmemh({folder, "/snap.hex"}, snap_data);
    $readmemh(expect_path, expect_data);
    iterations = int'(regs_data[0]);
    cells = int'(regs_data[3]);
    if (regs_data[0] > 15 || regs_data[1] > 32'hFFFF || regs_data[2] > 32'hFFFF || cells < 1 || cells > MAX_CELLS) begin
      fail($sformatf("case %s: regs.hex is out of range", name));
      return 1'b0;
    end
    if (dict_data[DICT_WORDS - 1] === 32'hDEAD_0BAD || snap_data[cells * 5 - 1] === {4{32'hDEAD_0BAD}} ||
        expect_data[cells * RESULT_BEATS - 1] === {2{32'hDEAD_0BAD}}) begin
      fail($sformatf("case %s: a file is shorter than regs.hex says", name));
      return 1'b0;
    end
    $display("case %s: %0d cells, %0d iterations, loading %h, floor %h, %0d lanes", name, cells, iterations,
             regs_data[1][15:0], regs_data[2][15:0], lanes);
    return 1'b1;
  endfunction

  // register port, four-phase handshake on reg_clk
  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 200);
    read_data = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("register access to %h timed out", address));
    end else if (reg_err) begin
      fail($sformatf("register access to %h answered with reg_err", address));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // snapshot source, driven and sampled at the falling edge
  logic [127:0] beat_data[$];
  logic [15:0] beat_user[$];
  bit beat_last[$];
  bit beat_taken = 1'b0;

  always @(negedge clk) begin
    if (beat_taken) begin
      void'(beat_data.pop_front());
      void'(beat_user.pop_front());
      void'(beat_last.pop_front());
    end
    s_axis_tvalid = beat_data.size() > 0;
    if (s_axis_tvalid) begin
      s_axis_tdata = beat_data[0];
      s_axis_tuser = beat_user[0];
      s_axis_tlast = beat_last[0];
    end else begin
      s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
      s_axis_tlast = 1'b0;
    end
    beat_taken = s_axis_tvalid && s_axis_tready;
  end

  task automatic send_cell(int number);
    for (int b = 0; b < 4; b++) begin
      beat_data.push_back(snap_data[number * 5 + 1 + b]);
      beat_user.push_back(b == 0 ? snap_data[number * 5][15:0] : 16'(next_random()));
      beat_last.push_back(b == 3);
    end
  endtask

  // result sink with random stalls, checked beat by beat against the model
  int sink_beat = 0;
  int sink_cell = 0;
  int results = 0;
  int mismatches = 0;
  int bin0_mismatches = 0;

  // the beat in place at the falling edge is the one the next rising edge takes
  always @(negedge clk) begin
    logic [63:0] want;
    logic [15:0] tag;
    m_axis_tready = (next_random() % 8) != 0;
    if (m_axis_tvalid && m_axis_tready) begin
      if (sink_cell >= cells) begin
        fail($sformatf("unexpected result beat %h", m_axis_tdata));
      end else begin
        want = expect_data[sink_cell * RESULT_BEATS + sink_beat];
        tag = snap_data[sink_cell * 5][15:0];
        if (m_axis_tdata !== want || m_axis_tuser !== tag || m_axis_tlast !== (sink_beat == RESULT_BEATS - 1)) begin
          mismatches++;
          if (sink_beat == 1) bin0_mismatches++;
          if (mismatches <= 8) begin
            fail($sformatf("cell %0d beat %0d: got %h tag %h last %b, expected %h tag %h", sink_cell, sink_beat,
                           m_axis_tdata, m_axis_tuser, m_axis_tlast, want, tag));
          end else begin
            errors++;
          end
        end
        if (sink_beat == RESULT_BEATS - 1) begin
          sink_beat = 0;
          sink_cell++;
          results++;
        end else begin
          sink_beat++;
        end
      end
    end
  end

  // one case: dictionary, configuration, every cell, every result, and the passes the checker closed
  task automatic run_case(string name);
    int power_before;
    int solve_before;
    int first_mismatch;
    logic [31:0] count;
    longint unsigned start;
    if (!load_case(name)) return;
    reg_write(ADDR_CTRL, CTRL_DICT_LOCK);
    for (int n = 0; n < DICT_WORDS; n++) begin
      reg_write(ADDR_DICT + 14'(n), dict_data[n]);
    end
    reg_write(ADDR_ITERATIONS, regs_data[0]);
    reg_write(ADDR_LOADING, regs_data[1]);
    reg_write(ADDR_PIVOT_FLOOR, regs_data[2]);
    reg_read(ADDR_CELL_COUNT, count);
    power_before = bin_write_log::power_passes;
    solve_before = bin_write_log::solve_passes;
    first_mismatch = mismatches;
    sink_beat = 0;
    sink_cell = 0;
    results = 0;
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    for (int c = 0; c < cells; c++) send_cell(c);

    start = cycle;
    while (results < cells && cycle - start < longint'(cells) * (longint'(iterations) + 1) * 15000 + 20000) begin
      @(negedge clk);
    end
    if (results < cells) begin
      fail($sformatf("case %s: %0d of %0d results", name, results, cells));
    end
    repeat (20) @(negedge clk);
    reg_expect_count(count + 32'(cells));

    // every pass closes before its cell's result is posted
    if (bin_write_log::power_passes - power_before != cells ||
        bin_write_log::solve_passes - solve_before != cells * iterations) begin
      fail($sformatf("case %s: %0d power and %0d solve passes seen, expected %0d and %0d", name,
                     bin_write_log::power_passes - power_before, bin_write_log::solve_passes - solve_before,
                     cells, cells * iterations));
    end
    $display("case %s: %0d results, %0d beats differ (%0d of them bin 0), %0d power and %0d solve passes",
             name, results, mismatches - first_mismatch, bin0_mismatches, bin_write_log::power_passes - power_before,
             bin_write_log::solve_passes - solve_before);
    bin0_mismatches = 0;
  endtask

  task automatic reg_expect_count(logic [31:0] want);
    logic [31:0] data;
    reg_read(ADDR_CELL_COUNT, data);
    if (data[15:0] !== want[15:0]) begin
      fail($sformatf("CELL_COUNT reads %h, expected %h", data, want[15:0]));
    end
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no end after %0.0f us", limit_us));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] id;
    int first;
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("root=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;

    repeat (8) @(posedge reg_clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    #(reg_period_ns * 1.7);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'h444F41) fail($sformatf("ID reads %h", id));

    // comma-separated case names
    first = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (i > first) run_case(case_list.substr(first, i - 1));
        first = i + 1;
      end
    end

    if (bin_write_log::errors != 0) begin
      fail($sformatf("%0d errors of the bin write check", bin_write_log::errors));
    end
    if (bin_write_log::writes == 0) begin
      fail("the bin write check saw no write");
    end
    $display("%0d power and %0d solve passes, each checked for 128 bins written once, in %0d clk cycles",
             bin_write_log::power_passes, bin_write_log::solve_passes, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
