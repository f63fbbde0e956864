module core_tb #(
  parameter int LANES = 3
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_CELLS = 8;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #469 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // case files
  string       case_dir;
  int          hold_cycles;
  logic [31:0] dict_words [2048];
  logic [31:0] regs [4];
  logic [127:0] snap_lines [5*MAX_CELLS];
  logic [63:0] expect_lines [129*MAX_CELLS];
  int          cells;

  // core ports
  logic         rst_sync_n;
  logic         snap_valid;
  logic [511:0] snap_data;
  logic [15:0]  snap_tag;
  logic         snap_pop;
  logic         cfg_enable;
  logic         cfg_dict_lock;
  logic [3:0]   cfg_iterations;
  logic [15:0]  cfg_loading;
  logic [15:0]  cfg_pivot_floor;
  logic         core_busy;
  logic         dict_loaded;
  logic [15:0]  dict_peak;
  logic         evt_cell_done;
  logic         evt_pivot_clamped;
  logic         evt_saturated;
  logic         dict_req;
  logic         dict_we;
  logic [10:0]  dict_addr;
  logic [31:0]  dict_wdata;
  logic         dict_ack;
  logic         dict_err;
  logic [31:0]  dict_rdata;
  logic         res_valid;
  logic         res_bank;
  logic [63:0]  res_header;
  logic [15:0]  res_tag;
  logic         res_rd_en;
  logic [6:0]   res_rd_addr;
  logic [63:0]  res_rd_data;
  logic         res_done;
  logic         dict0_ce;
  logic         dict0_we;
  logic [7:0]   dict0_addr;
  logic [127:0] dict0_wdata;
  logic [127:0] dict0_rdata;
  logic         dict1_ce;
  logic         dict1_we;
  logic [7:0]   dict1_addr;
  logic [127:0] dict1_wdata;
  logic [127:0] dict1_rdata;
  logic         bin0_ce;
  logic         bin0_we;
  logic [6:0]   bin0_addr;
  logic [63:0]  bin0_wdata;
  logic [63:0]  bin0_rdata;
  logic         bin1_ce;
  logic         bin1_we;
  logic [6:0]   bin1_addr;
  logic [63:0]  bin1_wdata;
  logic [63:0]  bin1_rdata;
  logic         cov_we;
  logic [6:0]   cov_waddr;
  logic [63:0]  cov_wdata;
  logic         cov_re;
  logic [6:0]   cov_raddr;
  logic [63:0]  cov_rdata;
  logic         fac_we;
  logic [6:0]   fac_waddr;
  logic [63:0]  fac_wdata;
  logic         fac_re;
  logic [6:0]   fac_raddr;
  logic [63:0]  fac_rdata;

  engine_core #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (1'b0),
    .snap_valid        (snap_valid),
    .snap_data         (snap_data),
    .snap_tag          (snap_tag),
    .snap_pop          (snap_pop),
    .cfg_enable        (cfg_enable),
    .cfg_dict_lock     (cfg_dict_lock),
    .cfg_iterations    (cfg_iterations),
    .cfg_loading       (cfg_loading),
    .cfg_pivot_floor   (cfg_pivot_floor),
    .core_busy         (core_busy),
    .dict_loaded       (dict_loaded),
    .dict_peak         (dict_peak),
    .evt_cell_done     (evt_cell_done),
    .evt_pivot_clamped (evt_pivot_clamped),
    .evt_saturated     (evt_saturated),
    .dict_req          (dict_req),
    .dict_we           (dict_we),
    .dict_addr         (dict_addr),
    .dict_wdata        (dict_wdata),
    .dict_ack          (dict_ack),
    .dict_err          (dict_err),
    .dict_rdata        (dict_rdata),
    .res_valid         (res_valid),
    .res_bank          (res_bank),
    .res_header        (res_header),
    .res_tag           (res_tag),
    .res_rd_en         (res_rd_en),
    .res_rd_addr       (res_rd_addr),
    .res_rd_data       (res_rd_data),
    .res_done          (res_done),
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
    .bin0_ce           (bin0_ce),
    .bin0_we           (bin0_we),
    .bin0_addr         (bin0_addr),
    .bin0_wdata        (bin0_wdata),
    .bin0_rdata        (bin0_rdata),
    .bin1_ce           (bin1_ce),
    .bin1_we           (bin1_we),
    .bin1_addr         (bin1_addr),
    .bin1_wdata        (bin1_wdata),
    .bin1_rdata        (bin1_rdata),
    .cov_we            (cov_we),
    .cov_waddr         (cov_waddr),
    .cov_wdata         (cov_wdata),
    .cov_re            (cov_re),
    .cov_raddr         (cov_raddr),
    .cov_rdata         (cov_rdata),
    .fac_we            (fac_we),
    .fac_waddr         (fac_waddr),
    .fac_wdata         (fac_wdata),
    .fac_re            (fac_re),
    .fac_raddr         (fac_raddr),
    .fac_rdata         (fac_rdata)
  );

  sram_1rw_256x128 u_dict0 (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (dict0_ce),
    .we      (dict0_we),
    .addr    (dict0_addr),
    .wdata   (dict0_wdata),
    .rdata   (dict0_rdata)
  );

  sram_1rw_256x128 u_dict1 (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (dict1_ce),
    .we      (dict1_we),
    .addr    (dict1_addr),
    .wdata   (dict1_wdata),
    .rdata   (dict1_rdata)
  );

  sram_1rw_128x64 u_bin0 (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (bin0_ce),
    .we      (bin0_we),
    .addr    (bin0_addr),
    .wdata   (bin0_wdata),
    .rdata   (bin0_rdata)
  );

  sram_1rw_128x64 u_bin1 (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (bin1_ce),
    .we      (bin1_we),
    .addr    (bin1_addr),
    .wdata   (bin1_wdata),
    .rdata   (bin1_rdata)
  );

  rf_1r1w_128x64 u_cov (
    .clk     (clk),
    .scan_en (1'b0),
    .we      (cov_we),
    .waddr   (cov_waddr),
    .wdata   (cov_wdata),
    .re      (cov_re),
    .raddr   (cov_raddr),
    .rdata   (cov_rdata)
  );

  rf_1r1w_128x64 u_fac (
    .clk     (clk),
    .scan_en (1'b0),
    .we      (fac_we),
    .waddr   (fac_waddr),
    .wdata   (fac_wdata),
    .re      (fac_re),
    .raddr   (fac_raddr),
    .rdata   (fac_rdata)
  );

  // Every input changes on the falling edge. Verilator lets a nonblocking write
  // that a timed process makes at the rising edge reach the flops on that same
  // edge, while a clock gate's latch, closed by then, takes it one edge later.

  // register-side dictionary access, one request at a time
  task automatic dict_access(input logic write, input logic [10:0] address, input logic [31:0] data, output logic error, output logic [31:0] value);
    int wait_cycles;
    @(negedge clk);
    dict_req <= 1'b1;
    dict_we <= write;
    dict_addr <= address;
    dict_wdata <= data;
    @(negedge clk);
    dict_req <= 1'b0;
    wait_cycles = 0;
    while (!dict_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        check(1'b0, $sformatf("no acknowledge for dictionary address %0h", address));
        break;
      end
    end
    error = dict_err;
    value = dict_rdata;
  endtask

  task automatic load_dictionary();
    logic        error;
    logic [31:0] value;
    logic [15:0] peak;
    cfg_dict_lock <= 1'b1;
    repeat (3) @(negedge clk);
    peak = 16'd0;
    for (int n = 0; n < 2048; n++) begin
      dict_access(1'b1, 11'(n), dict_words[n], error, value);
      check(!error, $sformatf("dictionary write %0d refused", n));
      peak = max_magnitude(peak, dict_words[n]);
    end
    // read back a few entries
    for (int n = 0; n < 2048; n += 293) begin
      dict_access(1'b0, 11'(n), 32'd0, error, value);
      check(!error && value == dict_words[n], $sformatf("dictionary read %0d gave %h, expected %h", n, value, dict_words[n]));
    end
    @(negedge clk);
    check(dict_peak == peak, $sformatf("DICT_PEAK %h, expected %h", dict_peak, peak));
    check(!dict_loaded, "dictionary marked loaded while locked");
    cfg_dict_lock <= 1'b0;
    repeat (3) @(negedge clk);
    check(dict_loaded, "dictionary not marked loaded after the lock was cleared");
    // access while unlocked is refused
    dict_access(1'b0, 11'd5, 32'd0, error, value);
    check(error && value == 32'd0, "dictionary read while unlocked was not refused");
  endtask

  function automatic logic [15:0] max_magnitude(input logic [15:0] peak, input logic [31:0] entry);
    logic signed [16:0] re;
    logic signed [16:0] im;
    logic [15:0]        result;
    re = $signed({entry[15], entry[15:0]});
    im = $signed({entry[31], entry[31:16]});
    if (re < 0) re = -re;
    if (im < 0) im = -im;
    result = peak;
    if (16'(re) > result) result = 16'(re);
    if (16'(im) > result) result = 16'(im);
    return result;
  endfunction

  // snapshot source: one cell offered at a time, in order
  int cells_offered = 0;

  task automatic offer_cells();
    for (int c = 0; c < cells; c++) begin
      snap_tag <= snap_lines[5*c][15:0];
      snap_data <= {snap_lines[5*c+4], snap_lines[5*c+3], snap_lines[5*c+2], snap_lines[5*c+1]};
      snap_valid <= 1'b1;
      @(negedge clk);
      while (!snap_pop) begin
        @(negedge clk);
      end
      // the pop takes effect at the next edge
      @(negedge clk);
      cells_offered++;
    end
    snap_valid <= 1'b0;
  endtask

  // Once the last cell runs, the dictionary is locked: the cell must still
  // finish, and a dictionary access while it runs is refused.
  int cell_starts = 0;
  logic busy_previous = 1'b0;

  always @(posedge clk) begin
    busy_previous <= core_busy;
    if (core_busy && !busy_previous) begin
      cell_starts <= cell_starts + 1;
    end
  end

  task automatic lock_during_last_cell();
    logic        error;
    logic [31:0] value;
    wait (cell_starts == cells);
    repeat (50) @(negedge clk);
    cfg_dict_lock <= 1'b1;
    repeat (3) @(negedge clk);
    check(core_busy, "last cell no longer busy when the dictionary was locked");
    dict_access(1'b0, 11'd17, 32'd0, error, value);
    check(error && value == 32'd0, "dictionary read while busy was not refused");
    dict_access(1'b1, 11'd19, 32'h12345678, error, value);
    check(error, "dictionary write while busy was not refused");
  endtask

  // result reader: header, then every bin word of the bank
  int cells_checked = 0;
  int bins_matched = 0;
  int cell_done_count = 0;

  always @(posedge clk) begin
    if (evt_cell_done) begin
      cell_done_count <= cell_done_count + 1;
    end
  end

  task automatic read_results();
    logic [63:0] expected;
    logic [63:0] got;
    int          mismatches;
    for (int c = 0; c < cells; c++) begin
      while (!res_valid) begin
        @(negedge clk);
      end
      expected = expect_lines[129*c];
      check(res_header == expected, $sformatf("cell %0d header %h, expected %h", c, res_header, expected));
      check(res_tag == expected[15:0], $sformatf("cell %0d tag %h", c, res_tag));
      mismatches = 0;
      for (int k = 0; k < 128; k++) begin
        @(negedge clk);
        res_rd_en <= 1'b1;
        res_rd_addr <= 7'(k);
        @(negedge clk);
        res_rd_en <= 1'b0;
        @(negedge clk);
        got = res_rd_data;
        expected = expect_lines[129*c+1+k];
        if (got == expected) begin
          bins_matched++;
        end else begin
          mismatches++;
          if (mismatches <= 6) begin
            check(1'b0, $sformatf("cell %0d bin %0d: %h (I %0d Q %0d E %0d p %0d), expected %h (I %0d Q %0d E %0d p %0d)",
              c, k, got, $signed(got[15:0]), $signed(got[31:16]), $signed(got[39:32]), got[63:40],
              expected, $signed(expected[15:0]), $signed(expected[31:16]), $signed(expected[39:32]), expected[63:40]));
          end else begin
            errors++;
          end
        end
      end
      $display("cell %0d: header %h, %0d of 128 bins bit-exact", c, res_header, 128 - mismatches);
      // hold the bank locked for a while, as a slow result stream would
      repeat (hold_cycles) @(negedge clk);
      @(negedge clk);
      res_done <= 1'b1;
      @(negedge clk);
      res_done <= 1'b0;
      @(negedge clk);
      check(!res_valid, "result still valid after res_done");
      cells_checked++;
    end
  endtask

  // cycles per phase, taken from the sequencer state
  localparam int PHASES = 12;

  string phase_names [PHASES] = '{"idle", "initial power", "initial drain", "exponent", "covariance",
    "covariance drain", "factor", "locked-bank wait", "solve", "solve drain", "finish", "factor setup"};
  longint phase_cycles [PHASES];
  int     iteration_start = -1;
  int     iteration_count = 0;
  longint iteration_total = 0;
  int     iteration_max = 0;
  int     iteration_min = 1 << 30;
  logic [3:0] previous_phase = 4'd0;

  always @(posedge clk) begin
    logic [3:0] phase;
    phase = dut.u_sequencer.state_q;
    phase_cycles[phase] <= phase_cycles[phase] + 1;
    // an iteration runs from its exponent phase to the end of its solve drain
    if (phase == 4'd3 && previous_phase != 4'd3) begin
      iteration_start <= cycle;
    end
    if (previous_phase == 4'd9 && phase != 4'd9 && iteration_start >= 0) begin
      iteration_count <= iteration_count + 1;
      iteration_total <= iteration_total + longint'(cycle - iteration_start);
      if (cycle - iteration_start > iteration_max) iteration_max <= cycle - iteration_start;
      if (cycle - iteration_start < iteration_min) iteration_min <= cycle - iteration_start;
    end
    previous_phase <= phase;
  end

  initial begin
    int timeout;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 0;
    end
    $readmemh({case_dir, "/dict.hex"}, dict_words);
    $readmemh({case_dir, "/regs.hex"}, regs);
    cells = int'(regs[3]);
    $readmemh({case_dir, "/snap.hex"}, snap_lines, 0, 5 * cells - 1);
    $readmemh({case_dir, $sformatf("/expect_lanes%0d.hex", LANES)}, expect_lines, 0, 129 * cells - 1);
    $display("case %s: %0d cells, ITERATIONS %0d, LOADING %h, PIVOT_FLOOR %h", case_dir, cells, regs[0], regs[1][15:0], regs[2][15:0]);

    rst_sync_n = 1'b0;
    snap_valid = 1'b0;
    snap_data = '0;
    snap_tag = 16'd0;
    cfg_enable = 1'b0;
    cfg_dict_lock = 1'b0;
    cfg_iterations = 4'd0;
    cfg_loading = 16'd0;
    cfg_pivot_floor = 16'd0;
    dict_req = 1'b0;
    dict_we = 1'b0;
    dict_addr = 11'd0;
    dict_wdata = 32'd0;
    res_rd_en = 1'b0;
    res_rd_addr = 7'd0;
    res_done = 1'b0;
    repeat (4) @(negedge clk);
    rst_sync_n <= 1'b1;
    repeat (2) @(negedge clk);

    load_dictionary();

    cfg_iterations <= regs[0][3:0];
    cfg_loading <= regs[1][15:0];
    cfg_pivot_floor <= regs[2][15:0];
    cfg_enable <= 1'b1;

    fork
      offer_cells();
      read_results();
      lock_during_last_cell();
      begin
        timeout = 200000 * cells;
        repeat (timeout) @(negedge clk);
        check(1'b0, "timeout");
        $display("state %0d", dut.u_sequencer.state_q);
        $finish;
      end
    join_any
    wait (cells_checked == cells);
    repeat (4) @(negedge clk);
    check(cell_done_count == cells, $sformatf("%0d cell_done events for %0d cells", cell_done_count, cells));

    for (int p = 1; p < PHASES; p++) begin
      if (phase_cycles[p] != 0) begin
        $display("cycles %-18s %8.1f a cell", phase_names[p], real'(phase_cycles[p]) / real'(cells));
      end
    end
    if (iteration_count > 0) begin
      $display("FIGURE iteration_cycles %0d", iteration_total / iteration_count);
      $display("iterations %0d, cycles each from %0d to %0d", iteration_count, iteration_min, iteration_max);
    end
    $display("FIGURE lanes %0d", LANES);
    $display("bins bit-exact %0d of %0d", bins_matched, 128 * cells);
    if (errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
