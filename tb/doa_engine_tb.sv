module doa_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CELLS = 8;
  localparam int RESULT_BEATS = 129;
  localparam int DICT_WORDS = 2048;
  localparam int SLOTS = 4;
  localparam int RESET_SETTLE = 4;
  localparam int FIRST_LANES = 3;
  localparam int LANE_SETS = 2;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0003;
  localparam logic [13:0] ADDR_ITERATIONS = 14'h0004;
  localparam logic [13:0] ADDR_LOADING = 14'h0005;
  localparam logic [13:0] ADDR_PIVOT_FLOOR = 14'h0006;
  localparam logic [13:0] ADDR_CELL_COUNT = 14'h0007;
  localparam logic [13:0] ADDR_DICT_PEAK = 14'h0008;
  localparam logic [13:0] ADDR_DICT = 14'h1000;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_DICT_LOCK = 32'h2;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DICT_LOADED = 1;
  localparam int STATUS_RESULT_PENDING = 2;
  localparam int STATUS_CELL_DONE = 8;
  localparam int STATUS_FRAMING_ERROR = 9;
  localparam int STATUS_PIVOT_CLAMPED = 10;
  localparam int STATUS_SATURATED = 11;

  localparam logic [31:0] ID_VALUE_HIGH = 32'h444F41;

  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABORTED = 1;
  localparam int ACCESS_TIMEOUT = 2;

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  doa_engine dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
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
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "workload";
  string cases_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.938;
  real reg_period_ns = 5.0;
  int errors = 0;
  int lanes = 0;
  bit finished = 1'b0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end
  endtask

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // clocks

  longint unsigned cycle = 0;
  realtime clk_edge_time = -1.0;
  realtime reg_clk_edge_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // reg_clk starts at an odd phase and keeps drifting against clk
  initial begin
    int unsigned phase;
    phase = 1;
    void'($value$plusargs("seed=%d", phase));
    #(1.337 + 0.173 * (phase % 7));
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
    clk_edge_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_clk_edge_time = $realtime;
  end

  // every output comes from a flop of its own clock
  bit edge_checks_on = 1'b0;

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tdata or m_axis_tuser or irq) begin
    if (edge_checks_on && $realtime != clk_edge_time) begin
      fail($sformatf("clk-domain output changed away from a clk edge at %0t", $realtime));
    end
  end

  always @(reg_ack or reg_err or reg_rdata) begin
    if (edge_checks_on && $realtime != reg_clk_edge_time) begin
      fail($sformatf("register port output changed away from a reg_clk edge at %0t", $realtime));
    end
  end

  // reset tracking

  int core_reset_age = 0;
  int core_reset_low = 0;
  int reg_reset_age = 0;
  int reg_reset_low = 0;

  always @(negedge rst_n) begin
    core_reset_age = 0;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_age = 0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      core_reset_age = 0;
      core_reset_low++;
    end else begin
      core_reset_low = 0;
      if (core_reset_age < 1000000) begin
        core_reset_age++;
      end
    end
    // test mode hands rst_n to the logic past the synchronizer, so tready may rise on the first edge
    if (rst_n && core_reset_age <= 4 && edge_checks_on && s_axis_tready && !test_mode) begin
      fail("s_axis_tready rose before the fifth clk edge after rst_n was released");
    end
    if (!rst_n && core_reset_low >= RESET_SETTLE && edge_checks_on) begin
      if (s_axis_tready) begin
        fail("s_axis_tready is 1 while rst_n is asserted");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid is 1 while rst_n is asserted");
      end
      if (irq) begin
        fail("irq is 1 while rst_n is asserted");
      end
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_age = 0;
      reg_reset_low++;
    end else begin
      reg_reset_low = 0;
      if (reg_reset_age < 1000000) begin
        reg_reset_age++;
      end
    end
    if (!reg_rst_n && reg_reset_low >= RESET_SETTLE && edge_checks_on && reg_ack) begin
      fail("reg_ack is 1 while reg_rst_n is asserted");
    end
  end

  // case files

  logic [31:0] dict_file [DICT_WORDS];
  logic [31:0] regs_file [4];
  logic [127:0] snap_file [MAX_CELLS * 5];
  logic [63:0] expect_file [MAX_CELLS * RESULT_BEATS];

  logic [31:0] dict_data [SLOTS][DICT_WORDS];
  logic [127:0] snap_data [SLOTS][MAX_CELLS * 5];
  logic [63:0] expect_data [SLOTS][LANE_SETS][MAX_CELLS * RESULT_BEATS];
  string case_name [SLOTS];
  int case_iterations [SLOTS];
  logic [15:0] case_loading [SLOTS];
  logic [15:0] case_floor [SLOTS];
  int case_cells [SLOTS];
  logic [15:0] case_peak [SLOTS];
  int case_peak_entry [SLOTS];
  bit case_loaded [SLOTS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [16:0] magnitude(logic [15:0] value);
    if (value[15]) begin
      return 17'h10000 - {1'b0, value};
    end
    return {1'b0, value};
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    logic [16:0] peak;
    folder = {cases_root, "/", name};
    case_loaded[slot] = 1'b0;
    case_name[slot] = name;
    foreach (dict_file[i]) dict_file[i] = 32'hDEAD_0BAD;
    foreach (regs_file[i]) regs_file[i] = 32'hFFFF_FFFF;
    foreach (snap_file[i]) snap_file[i] = {4{32'hDEAD_0BAD}};
    if (!file_exists({folder, "/dict.hex"}) || !file_exists({folder, "/regs.hex"}) ||
        !file_exists({folder, "/snap.hex"})) begin
      fail($sformatf("case %s is missing or incomplete in %s", name, cases_root));
      return;
    end
    $readmemh({folder, "/dict.hex"}, dict_file);
    $readmemh({folder, "/regs.hex"}, regs_file);
    $readmemh({folder, "/snap.hex"}, snap_file);
    case_iterations[slot] = int'(regs_file[0]);
    case_loading[slot] = regs_file[1][15:0];
    case_floor[slot] = regs_file[2][15:0];
    case_cells[slot] = int'(regs_file[3]);
    if (regs_file[0] > 15 || regs_file[1] > 32'hFFFF || regs_file[2] > 32'hFFFF ||
        regs_file[3] < 1 || regs_file[3] > MAX_CELLS) begin
      fail($sformatf("case %s: regs.hex is out of range", name));
      return;
    end
    if (dict_file[DICT_WORDS - 1] === 32'hDEAD_0BAD || snap_file[case_cells[slot] * 5 - 1] === {4{32'hDEAD_0BAD}}) begin
      fail($sformatf("case %s: a file is shorter than regs.hex says", name));
      return;
    end
    if (case_cells[slot] < MAX_CELLS && snap_file[case_cells[slot] * 5] !== {4{32'hDEAD_0BAD}}) begin
      fail($sformatf("case %s: a file is longer than regs.hex says", name));
      return;
    end

    // expected results for each lane count, picked by the ID register at the check
    for (int set = 0; set < LANE_SETS; set++) begin
      string path;
      path = $sformatf("%s/expect_lanes%0d.hex", folder, FIRST_LANES + set);
      foreach (expect_file[i]) expect_file[i] = {2{32'hDEAD_0BAD}};
      if (!file_exists(path)) begin
        fail($sformatf("case %s has no %s", name, path));
        return;
      end
      $readmemh(path, expect_file);
      if (expect_file[case_cells[slot] * RESULT_BEATS - 1] === {2{32'hDEAD_0BAD}} ||
          (case_cells[slot] < MAX_CELLS && expect_file[case_cells[slot] * RESULT_BEATS] !== {2{32'hDEAD_0BAD}})) begin
        fail($sformatf("case %s: %s does not hold %0d results", name, path, case_cells[slot]));
        return;
      end
      foreach (expect_file[i]) expect_data[slot][set][i] = expect_file[i];
    end
    peak = '0;
    case_peak_entry[slot] = 0;
    foreach (dict_file[i]) begin
      dict_data[slot][i] = dict_file[i];
      if (magnitude(dict_file[i][15:0]) > peak || magnitude(dict_file[i][31:16]) > peak) begin
        case_peak_entry[slot] = i;
      end
      if (magnitude(dict_file[i][15:0]) > peak) peak = magnitude(dict_file[i][15:0]);
      if (magnitude(dict_file[i][31:16]) > peak) peak = magnitude(dict_file[i][31:16]);
    end
    case_peak[slot] = peak[15:0];
    foreach (snap_file[i]) snap_data[slot][i] = snap_file[i];
    case_loaded[slot] = 1'b1;
    $display("case %s: %0d cells, %0d iterations, loading %h, floor %h, peak %h",
             name, case_cells[slot], case_iterations[slot], case_loading[slot], case_floor[slot],
             case_peak[slot]);
  endtask

  function automatic int lane_set();
    if (lanes < FIRST_LANES || lanes >= FIRST_LANES + LANE_SETS) begin
      return LANE_SETS - 1;
    end
    return lanes - FIRST_LANES;
  endfunction

  function automatic logic [15:0] cell_tag(int slot, int number);
    return snap_data[slot][number * 5][15:0];
  endfunction

  function automatic bit same_dictionary(int first, int second);
    foreach (dict_data[first][i]) begin
      if (dict_data[first][i] !== dict_data[second][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit same_first_cell(int first, int second);
    for (int i = 0; i < 5; i++) begin
      if (snap_data[first][i] !== snap_data[second][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // snapshot source

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] user;
    logic last;
  } beat_t;

  beat_t source_queue[$];
  int source_gap_percent = 0;
  bit source_hold = 1'b0;
  bit source_taken = 1'b0;
  int source_beats_taken = 0;
  int source_packets_taken = 0;
  longint unsigned source_last_packet_cycle = 0;
  int source_stall_cycles = 0;

  always @(negedge clk) begin
    if (source_taken) begin
      source_beats_taken++;
      if (s_axis_tlast) begin
        source_packets_taken++;
        source_last_packet_cycle = cycle;
      end
      void'(source_queue.pop_front());
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid) begin
      if (source_queue.size() > 0 && !source_hold && !chance(source_gap_percent)) begin
        s_axis_tdata = source_queue[0].data;
        s_axis_tuser = source_queue[0].user;
        s_axis_tlast = source_queue[0].last;
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
        s_axis_tuser = next_random();
        s_axis_tlast = next_random() % 2;
      end
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      source_stall_cycles++;
    end
    source_taken = s_axis_tvalid && s_axis_tready;
  end

  task automatic send_beats(int slot, int number, int first, int count, int last_at);
    beat_t beat;
    for (int b = first; b < first + count; b++) begin
      beat.data = snap_data[slot][number * 5 + 1 + (b % 4)];
      beat.user = b == 0 ? cell_tag(slot, number) : 16'(next_random());
      beat.last = (b == last_at);
      source_queue.push_back(beat);
    end
  endtask

  task automatic send_junk(int count, int last_at);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      beat.data = {next_random(), next_random(), next_random(), next_random()};
      beat.user = next_random();
      beat.last = (b == last_at);
      source_queue.push_back(beat);
    end
  endtask

  // result sink and checker

  int expected_slot[$];
  int expected_cell[$];
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  int sink_long_stall_percent = 0;
  int sink_stall_left = 0;
  int sink_beat = 0;
  int results_received = 0;
  int sink_stall_cycles = 0;
  int result_mismatches = 0;
  bit sink_first_seen = 1'b0;
  longint unsigned sink_first_cycle = 0;
  bit sink_result_stalled = 1'b0;
  bit sink_previous_valid = 1'b0;
  bit sink_previous_taken = 1'b0;
  logic [63:0] sink_previous_data;
  logic [15:0] sink_previous_user;
  logic sink_previous_last;

  task automatic expect_cell(int slot, int number);
    expected_slot.push_back(slot);
    expected_cell.push_back(number);
  endtask

  task automatic send_cell(int slot, int number);
    send_beats(slot, number, 0, 4, 3);
    expect_cell(slot, number);
  endtask

  // a core reset abandons whatever result was on its way
  task automatic abandon_results();
    expected_slot.delete();
    expected_cell.delete();
    sink_beat = 0;
    sink_first_seen = 1'b0;
    sink_result_stalled = 1'b0;
  endtask

  task automatic check_beat();
    int slot;
    int number;
    logic [63:0] want;
    if (!rst_n) begin
      return;
    end
    if (expected_slot.size() == 0) begin
      fail($sformatf("unexpected result beat %h tag %h", m_axis_tdata, m_axis_tuser));
      return;
    end
    slot = expected_slot[0];
    number = expected_cell[0];
    want = expect_data[slot][lane_set()][number * RESULT_BEATS + sink_beat];
    if (m_axis_tdata !== want || m_axis_tuser !== cell_tag(slot, number) ||
        m_axis_tlast !== (sink_beat == RESULT_BEATS - 1)) begin
      result_mismatches++;
      if (result_mismatches <= 12) begin
        fail($sformatf("%s cell %0d beat %0d: got %h tag %h last %b, expected %h tag %h last %b",
                       case_name[slot], number, sink_beat, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                       want, cell_tag(slot, number), sink_beat == RESULT_BEATS - 1));
      end else begin
        errors++;
      end
    end
    if (sink_beat == RESULT_BEATS - 1) begin
      sink_beat = 0;
      sink_first_seen = 1'b0;
      sink_result_stalled = 1'b0;
      results_received++;
      void'(expected_slot.pop_front());
      void'(expected_cell.pop_front());
    end else begin
      sink_beat++;
    end
  endtask

  always @(negedge clk) begin
    bit ready;
    if (sink_previous_valid && !sink_previous_taken && rst_n && core_reset_age > 1) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end else if (m_axis_tdata !== sink_previous_data || m_axis_tuser !== sink_previous_user ||
                   m_axis_tlast !== sink_previous_last) begin
        fail("m_axis beat changed while stalled");
      end
    end
    if (sink_previous_taken && sink_beat != 0 && !m_axis_tvalid && !sink_result_stalled && rst_n &&
        core_reset_age > 1) begin
      fail($sformatf("result beat %0d did not follow the previous one without back-pressure", sink_beat));
    end
    if (m_axis_tvalid && sink_beat == 0 && !sink_first_seen) begin
      sink_first_seen = 1'b1;
      sink_first_cycle = cycle;
    end
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      ready = 1'b0;
    end else if (sink_long_stall_percent > 0 && m_axis_tvalid && chance(sink_long_stall_percent)) begin
      sink_stall_left = 20 + next_random() % 200;
      ready = 1'b0;
    end else begin
      ready = chance(sink_ready_percent);
    end
    if (sink_hold) begin
      ready = 1'b0;
    end
    m_axis_tready = ready;
    if (m_axis_tvalid && !ready) begin
      sink_stall_cycles++;
      sink_result_stalled = 1'b1;
    end
    sink_previous_valid = m_axis_tvalid;
    sink_previous_taken = m_axis_tvalid && ready;
    sink_previous_data = m_axis_tdata;
    sink_previous_user = m_axis_tuser;
    sink_previous_last = m_axis_tlast;
    if (m_axis_tvalid && ready) begin
      check_beat();
    end
  end

  task automatic wait_results(int count, longint unsigned limit_cycles);
    longint unsigned start;
    start = cycle;
    while (results_received < count) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d of %0d results after %0d cycles", results_received, count, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_result_valid(longint unsigned limit_cycles);
    longint unsigned start;
    start = cycle;
    while (!m_axis_tvalid) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail("no result appeared");
        return;
      end
    end
  endtask

  function automatic longint unsigned cell_budget(int iterations);
    return longint'(iterations + 1) * 15000 + 20000;
  endfunction

  // register port monitor

  bit request_at_edge = 1'b0;
  bit write_at_edge = 1'b0;
  bit monitor_ack = 1'b0;
  bit monitor_err = 1'b0;
  logic [31:0] monitor_rdata = '0;

  always @(posedge reg_clk) begin
    request_at_edge = reg_req;
    write_at_edge = reg_we;
  end

  always @(negedge reg_clk) begin
    if (edge_checks_on && reg_rst_n && reg_reset_age > 1) begin
      if (reg_ack && !monitor_ack && !request_at_edge) begin
        fail("reg_ack rose without a request");
      end
      if (!reg_ack && monitor_ack && request_at_edge) begin
        fail("reg_ack fell while reg_req was still 1");
      end
      if (reg_ack && monitor_ack && request_at_edge &&
          ((reg_rdata !== monitor_rdata && !write_at_edge) || reg_err !== monitor_err)) begin
        fail("reg_rdata or reg_err changed while reg_ack was 1");
      end
    end
    monitor_ack = reg_ack;
    monitor_err = reg_err;
    monitor_rdata = reg_rdata;
  end

  // register host

  event request_raised;
  int access_limit = 2000;

  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int outcome,
                            input bit abort_on_reset = 1'b1);
    int waited;
    outcome = ACCESS_DONE;
    read_data = '0;
    error = 1'b0;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack && waited < access_limit) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    ->request_raised;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (abort_on_reset && !reg_rst_n) begin
        outcome = ACCESS_ABORTED;
        break;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > access_limit) begin
        outcome = ACCESS_TIMEOUT;
        break;
      end
    end
    if (outcome == ACCESS_DONE) begin
      read_data = reg_rdata;
      error = reg_err;
    end
    reg_req = 1'b0;
    reg_addr = next_random();
    reg_we = next_random() % 2;
    reg_wdata = next_random();
    if (outcome == ACCESS_DONE) begin
      waited = 0;
      while (reg_ack) begin
        @(negedge reg_clk);
        if (abort_on_reset && !reg_rst_n) begin
          break;
        end
        waited++;
        if (waited > access_limit) begin
          outcome = ACCESS_TIMEOUT;
          break;
        end
      end
    end
    if (outcome == ACCESS_TIMEOUT) begin
      fail($sformatf("register access to %h timed out", address));
    end
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    bit error;
    int outcome;
    reg_access(1'b0, address, '0, data, error, outcome);
    if (outcome == ACCESS_DONE && error) begin
      fail($sformatf("read of %h answered with reg_err", address));
    end
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int outcome;
    reg_access(1'b1, address, data, unused, error, outcome);
    if (outcome == ACCESS_DONE && error) begin
      fail($sformatf("write of %h to %h answered with reg_err", data, address));
    end
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] want,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, want, mask));
    end
  endtask

  task automatic reg_refused(input bit write, input logic [13:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int outcome;
    reg_access(write, address, data, read_data, error, outcome);
    if (outcome != ACCESS_DONE) begin
      return;
    end
    if (!error) begin
      fail($sformatf("%s of %h was not refused", write ? "write" : "read", address));
    end
    if (!write && read_data !== '0) begin
      fail($sformatf("refused read of %h returned %h", address, read_data));
    end
  endtask

  task automatic status_bit(input int position, input bit want);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[position] !== want) begin
      fail($sformatf("STATUS bit %0d is %b, expected %b (STATUS %h)", position, data[position], want, data));
    end
  endtask

  task automatic expect_irq(input bit want);
    repeat (4) @(negedge clk);
    if (irq !== want) begin
      fail($sformatf("irq is %b, expected %b", irq, want));
    end
  endtask

  // resets

  // a reset port stays low for at least four cycles of its clock
  task automatic pulse_core_reset(int cycles);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    abandon_results();
    #(period_ns * (cycles + 0.24));
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    #(reg_period_ns * 0.29);
    reg_rst_n = 1'b0;
    #(reg_period_ns * (cycles + 0.14));
    reg_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (12) @(posedge reg_clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    #(reg_period_ns * 1.7);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    edge_checks_on = 1'b1;
    read_lanes();
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data[31:8] !== ID_VALUE_HIGH[23:0]) begin
      fail($sformatf("ID reads %h", data));
    end
    lanes = data[7:0];
    if (lanes < FIRST_LANES || lanes >= FIRST_LANES + LANE_SETS) begin
      fail($sformatf("the cases hold no results for %0d lanes", lanes));
    end
  endtask

  // dictionary and configuration

  int loaded_slot = -1;

  // dictionary that the SRAMs hold, which no reset clears
  logic [31:0] dict_held [DICT_WORDS];
  bit dict_held_valid = 1'b0;

  function automatic bit dictionary_held(int slot);
    if (!dict_held_valid) return 1'b0;
    foreach (dict_held[i]) begin
      if (dict_held[i] !== dict_data[slot][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic hold_dictionary(int slot);
    foreach (dict_held[i]) dict_held[i] = dict_data[slot][i];
    dict_held_valid = 1'b1;
  endtask

  task automatic load_dictionary(int slot, bit enable_after = 1'b1);
    logic [31:0] data;
    int entry;
    int first;
    int count;

    // the SRAMs keep their words through a core reset and DICT_PEAK is formed from the writes alone, so a
    // dictionary that they already hold is armed again by writing only the word with its peak, and the readbacks
    // below and every later result check the other words
    first = 0;
    count = DICT_WORDS;
    if (dictionary_held(slot)) begin
      first = case_peak_entry[slot] / 4 * 4;
      count = 4;
    end

    reg_write(ADDR_CTRL, CTRL_DICT_LOCK);
    status_bit(STATUS_DICT_LOADED, 1'b0);
    reg_expect(ADDR_DICT_PEAK, 32'h0);
    for (int n = first; n < first + count; n++) begin
      reg_write(ADDR_DICT + 14'(n), dict_data[slot][n]);
    end
    hold_dictionary(slot);
    reg_expect(ADDR_DICT, dict_data[slot][0]);
    reg_expect(ADDR_DICT + 14'(DICT_WORDS - 1), dict_data[slot][DICT_WORDS - 1]);
    repeat (6) begin
      entry = next_random() % DICT_WORDS;
      reg_expect(ADDR_DICT + 14'(entry), dict_data[slot][entry]);
    end
    reg_expect(ADDR_DICT_PEAK, {16'h0, case_peak[slot]});
    status_bit(STATUS_DICT_LOADED, 1'b0);
    reg_write(ADDR_CTRL, enable_after ? CTRL_ENABLE : 32'h0);
    status_bit(STATUS_DICT_LOADED, 1'b1);
    reg_expect(ADDR_DICT_PEAK, {16'h0, case_peak[slot]});
    loaded_slot = slot;
  endtask

  task automatic configure(int slot);
    reg_write(ADDR_ITERATIONS, case_iterations[slot]);
    reg_write(ADDR_LOADING, {16'h0, case_loading[slot]});
    reg_write(ADDR_PIVOT_FLOOR, {16'h0, case_floor[slot]});
    reg_expect(ADDR_ITERATIONS, case_iterations[slot]);
    reg_expect(ADDR_LOADING, {16'h0, case_loading[slot]});
    reg_expect(ADDR_PIVOT_FLOOR, {16'h0, case_floor[slot]});
  endtask

  task automatic bring_up(int slot);
    reset_both();
    configure(slot);
    load_dictionary(slot);
  endtask

  // STATUS flags that the case's result headers raise
  function automatic logic [31:0] case_flags(int slot);
    logic [63:0] header;
    logic [31:0] flags;
    flags = '0;
    for (int c = 0; c < case_cells[slot]; c++) begin
      header = expect_data[slot][lane_set()][c * RESULT_BEATS];
      flags[STATUS_PIVOT_CLAMPED] |= header[24];
      flags[STATUS_SATURATED] |= header[25];
    end
    return flags;
  endfunction

  // sends every cell of a case and checks every result and the flags it raises

  task automatic run_case(int slot);
    logic [31:0] count;
    int first;
    if (!case_loaded[slot]) begin
      return;
    end
    if (loaded_slot < 0 || !same_dictionary(loaded_slot, slot)) begin
      load_dictionary(slot);
    end
    configure(slot);
    reg_read(ADDR_CELL_COUNT, count);
    first = results_received;
    for (int c = 0; c < case_cells[slot]; c++) begin
      send_cell(slot, c);
    end
    wait_results(first + case_cells[slot], case_cells[slot] * cell_budget(case_iterations[slot]));
    reg_expect(ADDR_CELL_COUNT, (count + case_cells[slot]) & 32'hFFFF);
    reg_expect(ADDR_STATUS, 32'h102 | case_flags(slot), 32'hF07);
    reg_write(ADDR_STATUS, 32'hF00);
    reg_expect(ADDR_STATUS, 32'h002, 32'hF07);
  endtask

  task automatic wait_idle(longint unsigned limit_cycles);
    logic [31:0] data;
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(ADDR_STATUS, data);
      if (!data[STATUS_BUSY]) break;
      if (cycle - start > limit_cycles) begin
        fail("STATUS.busy stays 1");
        break;
      end
    end
  endtask

  task automatic wait_busy(longint unsigned limit_cycles);
    logic [31:0] data;
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(ADDR_STATUS, data);
      if (data[STATUS_BUSY]) break;
      if (cycle - start > limit_cycles) begin
        fail("STATUS.busy never rose");
        break;
      end
    end
  endtask

  `include "batch_checks.svh"
  `include "irq_test_checks.svh"

  // runs

  task automatic run_workload();
    longint latency [2];
    int measured;
    load_case(0, "workload");
    load_case(1, "iter_min1");
    load_case(2, "iter_pair2");
    if (!case_loaded[0] || !case_loaded[1] || !case_loaded[2]) return;
    bring_up(0);
    reg_write(ADDR_IRQ_ENABLE, 32'h100);
    expect_irq(1'b0);
    source_gap_percent = 10;
    for (int c = 0; c < case_cells[0]; c++) begin
      send_cell(0, c);
    end
    wait_results(case_cells[0], case_cells[0] * cell_budget(case_iterations[0]));
    reg_expect(ADDR_CELL_COUNT, case_cells[0]);
    reg_expect(ADDR_STATUS, 32'h102, 32'hF07);
    expect_irq(1'b1);
    reg_write(ADDR_STATUS, 32'h100);
    reg_expect(ADDR_STATUS, 32'h002, 32'hF07);
    expect_irq(1'b0);

    // the same cell at two iteration counts, each sent to an idle engine
    if (!same_dictionary(1, 2) || !same_first_cell(1, 2) || case_loading[1] != case_loading[2] ||
        case_floor[1] != case_floor[2] || case_iterations[1] == case_iterations[2]) begin
      fail("iter_min1 and iter_pair2 do not hold the same cell at two iteration counts");
      return;
    end
    source_gap_percent = 0;
    for (int s = 1; s <= 2; s++) begin
      if (!same_dictionary(loaded_slot, s)) load_dictionary(s);
      configure(s);
      send_cell(s, 0);
      wait_results(case_cells[0] + s, cell_budget(case_iterations[s]));
      latency[s - 1] = longint'(sink_first_cycle) - longint'(source_last_packet_cycle);
      $display("latency %0d cycles at %0d iterations", latency[s - 1], case_iterations[s]);
    end
    measured = int'((latency[1] - latency[0]) / (case_iterations[2] - case_iterations[1]));
    $display("FIGURE iteration_cycles %0d", measured);
    $display("FIGURE lanes %0d", lanes);
    if (measured <= 0 || lanes * measured > 42000) begin
      fail($sformatf("%0d cycles an iteration at %0d lanes exceeds 42000 / LANES", measured, lanes));
    end
  endtask

  task automatic run_backpressure();
    logic [31:0] data;
    int cells;
    longint unsigned accepted;
    longint unsigned released;
    longint latency;
    load_case(0, "backpressure");
    if (!case_loaded[0]) return;
    bring_up(0);
    cells = case_cells[0] + 3;
    source_gap_percent = 20;
    sink_hold = 1'b1;
    send_cell(0, 0);
    while (source_packets_taken == 0) @(negedge clk);
    accepted = source_last_packet_cycle;
    for (int c = 1; c < cells; c++) begin
      send_cell(0, c % case_cells[0]);
    end

    // the first result waits for one cell time while the next cell runs its first iteration
    wait_result_valid(cell_budget(case_iterations[0]));
    latency = longint'(cycle) - longint'(accepted);
    status_bit(STATUS_RESULT_PENDING, 1'b1);
    repeat (latency) @(negedge clk);
    status_bit(STATUS_RESULT_PENDING, 1'b1);
    status_bit(STATUS_BUSY, 1'b1);
    if (source_stall_cycles == 0) begin
      fail("s_axis_tready never held a snapshot off");
    end

    // the next cell went on into its first iteration, so its result follows well within one cell time
    sink_hold = 1'b0;
    wait_results(1, 1000);
    released = cycle;
    wait_result_valid(cell_budget(case_iterations[0]));
    $display("second result %0d cycles after the first, one cell takes %0d", cycle - released, latency);
    if (4 * longint'(cycle - released) > 3 * latency) begin
      fail("the second cell did not run while the first result was held");
    end
    sink_ready_percent = 60;
    sink_long_stall_percent = 2;
    wait_results(cells, cells * cell_budget(case_iterations[0]));
    sink_ready_percent = 100;
    sink_long_stall_percent = 0;
    reg_expect(ADDR_CELL_COUNT, cells);
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_BUSY] || data[STATUS_RESULT_PENDING]) begin
      fail($sformatf("STATUS %h after every result was taken", data));
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    int outcome;
    int handshake;
    int cells;
    int entry;
    longint unsigned start;
    load_case(0, "backpressure");
    if (!case_loaded[0]) return;
    cells = case_cells[0];
    reset_both();

    // length of one undisturbed handshake in clk cycles
    reg_write(ADDR_ITERATIONS, 7);
    start = cycle;
    reg_read(ADDR_ITERATIONS, data);
    handshake = int'(cycle - start) + 4;
    $display("register handshake takes about %0d clk cycles", handshake);

    // core reset in every cycle of a read handshake
    for (int k = 0; k < handshake; k++) begin
      reg_write(ADDR_ITERATIONS, 7);
      fork
        reg_access(1'b0, ADDR_ITERATIONS, '0, read_data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge clk);
          pulse_core_reset(5);
        end
      join
      if (outcome != ACCESS_DONE || error || (read_data !== 32'd7 && read_data !== 32'd4)) begin
        fail($sformatf("read with rst_n at cycle %0d: outcome %0d err %b data %h", k, outcome, error,
                       read_data));
      end
      reg_expect(ADDR_LOADING, 32'h40);
    end

    // core reset in every cycle of a write handshake
    for (int k = 0; k < handshake; k++) begin
      reg_write(ADDR_ITERATIONS, 7);
      fork
        reg_access(1'b1, ADDR_ITERATIONS, 32'd9, read_data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge clk);
          pulse_core_reset(5);
        end
      join
      if (outcome != ACCESS_DONE || error) begin
        fail($sformatf("write with rst_n at cycle %0d: outcome %0d err %b", k, outcome, error));
      end
      reg_read(ADDR_ITERATIONS, data);
      if (data !== 32'd9 && data !== 32'd4) begin
        fail($sformatf("write with rst_n at cycle %0d left ITERATIONS at %h", k, data));
      end
      reg_expect(ADDR_PIVOT_FLOOR, 32'h4);
      reg_expect(ADDR_LOADING, 32'h40);
    end

    // core reset while a result streams, a cell runs and a snapshot is half in
    configure(0);
    load_dictionary(0);
    start_batch(2, 1'b1);
    sink_ready_percent = 50;
    send_cell(0, 0);
    send_cell(0, 1 % cells);
    send_beats(0, 0, 0, 2, 3);
    start = cycle;
    while ((source_queue.size() > 0 || sink_beat < 40) && results_received == 0 &&
           cycle - start < 3 * cell_budget(case_iterations[0])) begin
      @(negedge clk);
    end
    if (source_queue.size() > 0) begin
      fail("the first half of a snapshot was never taken");
    end
    $display("core reset with %0d results and %0d result beats taken", results_received, sink_beat);
    pulse_core_reset(6);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_ITERATIONS, 32'h4);
    reg_expect(ADDR_CELL_COUNT, 32'h0);
    send_beats(0, 0, 2, 2, 3);
    send_cell(0, 1 % cells);
    configure(0);
    load_dictionary(0);
    wait_results(results_received + 1, cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    reg_expect(ADDR_CELL_COUNT, 32'h1);
    check_batch_after_core_reset();
    sink_ready_percent = 100;

    // core reset in every cycle of a dictionary read: its own entry, or refused
    reg_write(ADDR_CTRL, CTRL_DICT_LOCK);
    start = cycle;
    reg_read(ADDR_DICT, data);
    handshake = int'(cycle - start) + 4;
    for (int k = 0; k < handshake; k++) begin
      entry = (37 * k + 5) % DICT_WORDS;
      reg_write(ADDR_CTRL, CTRL_DICT_LOCK);
      fork
        reg_access(1'b0, ADDR_DICT + 14'(entry), '0, read_data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge clk);
          pulse_core_reset(5);
        end
      join
      if (outcome != ACCESS_DONE || (!error && read_data !== dict_data[0][entry]) ||
          (error && read_data !== '0)) begin
        fail($sformatf("dictionary read with rst_n at cycle %0d: outcome %0d err %b data %h", k, outcome,
                       error, read_data));
      end
      status_bit(STATUS_DICT_LOADED, 1'b0);
    end
  endtask

  task automatic run_reset_reg();
    logic [31:0] read_data;
    logic [31:0] enable_value;
    bit error;
    int outcome;
    int cells;
    int entry;
    load_case(0, "backpressure");
    if (!case_loaded[0]) return;
    bring_up(0);
    cells = case_cells[0];
    sink_ready_percent = 70;
    source_gap_percent = 20;
    for (int c = 0; c < cells; c++) begin
      send_cell(0, c % case_cells[0]);
    end
    start_batch(cells);

    // register reset in every cycle of a write handshake while cells run
    enable_value = 32'h0;
    for (int k = 0; k < 16; k++) begin
      fork
        reg_access(1'b1, ADDR_IRQ_ENABLE, enable_value ^ 32'hF00, read_data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge reg_clk);
          pulse_reg_reset(4 + k % 3);
        end
      join
      repeat (3) @(posedge reg_clk);
      reg_read(ADDR_IRQ_ENABLE, read_data);
      if (read_data !== enable_value && read_data !== (enable_value ^ 32'hF00)) begin
        fail($sformatf("write with reg_rst_n at cycle %0d left IRQ_ENABLE at %h", k, read_data));
      end
      if (outcome == ACCESS_DONE && !error && read_data !== (enable_value ^ 32'hF00)) begin
        fail($sformatf("write with reg_rst_n at cycle %0d was acknowledged but not done", k));
      end
      enable_value = read_data;
      reg_expect(ADDR_CTRL, CTRL_ENABLE);
      reg_expect(ADDR_ITERATIONS, case_iterations[0]);
      reg_expect(ADDR_LOADING, {16'h0, case_loading[0]});
      reg_expect(ADDR_PIVOT_FLOOR, {16'h0, case_floor[0]});
    end

    // and of a read handshake
    for (int k = 0; k < 16; k++) begin
      fork
        reg_access(1'b0, ADDR_ITERATIONS, '0, read_data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge reg_clk);
          pulse_reg_reset(4);
        end
      join
      if (outcome == ACCESS_DONE && (error || read_data !== case_iterations[0])) begin
        fail($sformatf("read with reg_rst_n at cycle %0d: err %b data %h", k, error, read_data));
      end
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reset_reg_mid_batch(cells);
    wait_results(cells, cells * cell_budget(case_iterations[0]));
    reg_expect(ADDR_CELL_COUNT, cells);
    reg_expect(ADDR_STATUS, 32'h102, 32'hF07);

    // register reset across a dictionary read, and the next read gets its own entry
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_DICT_LOCK);
    for (int k = 0; k < 12; k++) begin
      entry = (53 * k + 11) % DICT_WORDS;
      fork
        reg_access(1'b0, ADDR_DICT + 14'(entry), '0, read_data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge reg_clk);
          pulse_reg_reset(4);
        end
      join
      if (outcome == ACCESS_DONE && (error || read_data !== dict_data[0][entry])) begin
        fail($sformatf("dictionary read with reg_rst_n at cycle %0d: err %b data %h", k, error, read_data));
      end
      entry = (entry + 1000) % DICT_WORDS;
      reg_expect(ADDR_DICT + 14'(entry), dict_data[0][entry]);
    end
    check_batch_after_reg_resets(cells);
  endtask

  task automatic run_first_access();
    logic [31:0] read_data;
    bit error;
    int outcome;
    load_case(0, "iter_min0");
    if (!case_loaded[0]) return;
    reset_both();

    // reset values, then field masks, read-only registers and holes in the map
    reg_expect(ADDR_ID, 32'h444F4100, 32'hFFFF_FF00);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_ITERATIONS, 32'h4);
    reg_expect(ADDR_LOADING, 32'h40);
    reg_expect(ADDR_PIVOT_FLOOR, 32'h4);
    reg_expect(ADDR_CELL_COUNT, 32'h0);
    reg_expect(ADDR_DICT_PEAK, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1F00);
    reg_write(ADDR_ITERATIONS, 32'hFFFF_FFF9);
    reg_expect(ADDR_ITERATIONS, 32'h9);
    reg_write(ADDR_LOADING, 32'hABCD_1234);
    reg_expect(ADDR_LOADING, 32'h1234);
    reg_write(ADDR_PIVOT_FLOOR, 32'h5A5A_0000);
    reg_expect(ADDR_PIVOT_FLOOR, 32'h0);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'h444F4100, 32'hFFFF_FF00);
    reg_write(ADDR_CELL_COUNT, 32'h1234);
    reg_expect(ADDR_CELL_COUNT, 32'h0);
    reg_write(ADDR_DICT_PEAK, 32'h1234);
    reg_expect(ADDR_DICT_PEAK, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_refused(1'b0, 14'h000A, '0);
    reg_refused(1'b1, 14'h000A, 32'hFFFF_FFFF);
    reg_refused(1'b0, 14'h0FFF, '0);
    reg_refused(1'b0, 14'h1800, '0);
    reg_refused(1'b1, 14'h3FFF, 32'h1);
    reg_refused(1'b0, ADDR_DICT, '0);
    reg_refused(1'b1, ADDR_DICT + 14'h3, 32'h1234_5678);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1F00);
    reg_expect(ADDR_ITERATIONS, 32'h9);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // a request raised during the core reset waits for its release
    reg_write(ADDR_ITERATIONS, 7);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    fork
      reg_access(1'b0, ADDR_ITERATIONS, '0, read_data, error, outcome);
      begin
        repeat (30) begin
          @(negedge reg_clk);
          if (reg_ack) fail("a request was acknowledged while rst_n was asserted");
        end
        #(period_ns * 0.53);
        rst_n = 1'b1;
      end
    join
    if (outcome != ACCESS_DONE || error || read_data !== 32'h4) begin
      fail($sformatf("read raised during rst_n: outcome %0d err %b data %h", outcome, error, read_data));
    end

    // a read and a write in the first cycle after rst_n is released
    reg_write(ADDR_ITERATIONS, 7);
    pulse_core_reset(10);
    reg_access(1'b0, ADDR_ITERATIONS, '0, read_data, error, outcome);
    if (outcome != ACCESS_DONE || error || read_data !== 32'h4) begin
      fail($sformatf("first read after rst_n: outcome %0d err %b data %h", outcome, error, read_data));
    end
    pulse_core_reset(10);
    reg_write(ADDR_ITERATIONS, 5);
    reg_expect(ADDR_ITERATIONS, 5);

    // a request raised during the register reset waits for its release
    reg_write(ADDR_ITERATIONS, 7);
    #(reg_period_ns * 0.31);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    fork
      reg_access(1'b0, ADDR_ITERATIONS, '0, read_data, error, outcome, 1'b0);
      begin
        repeat (12) begin
          @(negedge reg_clk);
          if (reg_ack) fail("a request was acknowledged while reg_rst_n was asserted");
        end
        #(reg_period_ns * 0.21);
        reg_rst_n = 1'b1;
      end
    join
    if (outcome != ACCESS_DONE || error || read_data !== 32'h7) begin
      fail($sformatf("read raised during reg_rst_n: outcome %0d err %b data %h", outcome, error, read_data));
    end

    // a read and a write in the first cycle after reg_rst_n is released
    pulse_reg_reset(4);
    reg_access(1'b0, ADDR_ITERATIONS, '0, read_data, error, outcome);
    if (outcome != ACCESS_DONE || error || read_data !== 32'h7) begin
      fail($sformatf("first read after reg_rst_n: outcome %0d err %b data %h", outcome, error, read_data));
    end
    pulse_reg_reset(4);
    reg_write(ADDR_ITERATIONS, 6);
    reg_expect(ADDR_ITERATIONS, 6);

    // both resets, released in the other order
    #(period_ns * 0.7);
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(posedge reg_clk);
    #(reg_period_ns * 0.13);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.77);
    rst_n = 1'b1;
    reg_expect(ADDR_ITERATIONS, 4);
    reg_expect(ADDR_STATUS, 32'h0);

    // a snapshot beat in the first cycle after rst_n is released
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    send_cell(0, 0);
    repeat (20) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    if (source_beats_taken == 0) begin
      fail("s_axis_tready did not rise after rst_n was released");
    end
    configure(0);
    load_dictionary(0);
    wait_results(1, cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b0);
    reg_expect(ADDR_CELL_COUNT, 1);
    check_batches();
    check_irq_test();

    // test mode with scan_en low: each reset net goes straight to the logic
    test_mode = 1'b1;
    reset_both();
    reg_expect(ADDR_ITERATIONS, 32'h4);
    reg_write(ADDR_ITERATIONS, 32'hB);
    reg_expect(ADDR_ITERATIONS, 32'hB);
    reg_write(ADDR_LOADING, 32'h5A5A);
    reg_expect(ADDR_LOADING, 32'h5A5A);
    pulse_core_reset(4);
    reg_expect(ADDR_ITERATIONS, 32'h4);
    test_mode = 1'b0;
  endtask

  task automatic run_dict_busy();
    // growth first, whose dictionary the scaling test leaves in the SRAMs
    string others [5] = '{"growth", "loading", "pivot_floor0", "saturation", "weak_bins"};
    int entry;
    int taken;
    longint unsigned start;
    load_case(1, "iter_min0");
    if (!case_loaded[1]) return;
    foreach (others[i]) begin
      load_case(0, others[i]);
      if (case_loaded[0] && !same_dictionary(0, 1) && case_iterations[0] > 0) break;
      case_loaded[0] = 1'b0;
    end
    if (!case_loaded[0]) begin
      fail("dict_busy found no case with another dictionary");
      return;
    end
    bring_up(0);

    // refused while unlocked and idle, on a word-storing channel and another
    entry = 16 * 37 + 7;
    reg_refused(1'b1, ADDR_DICT + 14'(entry), ~dict_data[0][entry]);
    reg_refused(1'b0, ADDR_DICT + 14'(entry), '0);
    reg_refused(1'b1, ADDR_DICT + 14'(entry - 2), ~dict_data[0][entry - 2]);

    // refused while busy, unlocked and then locked; the running cell still finishes
    send_cell(0, 0);
    wait_busy(20000);
    reg_refused(1'b0, ADDR_DICT + 14'(entry), '0);
    reg_refused(1'b1, ADDR_DICT + 14'(entry), ~dict_data[0][entry]);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_DICT_LOCK);
    status_bit(STATUS_BUSY, 1'b1);
    status_bit(STATUS_DICT_LOADED, 1'b0);
    reg_expect(ADDR_DICT_PEAK, 32'h0);
    reg_refused(1'b1, ADDR_DICT + 14'(entry), ~dict_data[0][entry]);
    reg_refused(1'b1, ADDR_DICT + 14'(entry - 1), ~dict_data[0][entry - 1]);
    reg_refused(1'b0, ADDR_DICT + 14'(entry), '0);
    status_bit(STATUS_BUSY, 1'b1);
    wait_results(1, cell_budget(case_iterations[0]));
    wait_idle(20000);
    reg_expect(ADDR_DICT + 14'(entry), dict_data[0][entry]);
    reg_expect(ADDR_DICT + 14'(entry - 1), dict_data[0][entry - 1]);
    reg_expect(ADDR_DICT + 14'(entry - 2), dict_data[0][entry - 2]);

    // with dict_lock set no cell starts, and the ingest takes two snapshots and no more
    taken = source_beats_taken;
    for (int c = 0; c < 3; c++) begin
      send_cell(1, 0);
    end
    configure(1);
    for (int n = 0; n < DICT_WORDS; n++) begin
      reg_write(ADDR_DICT + 14'(n), dict_data[1][n]);
      if (n % 512 == 100) begin
        status_bit(STATUS_BUSY, 1'b0);
      end
    end
    if (source_beats_taken - taken != 8 || s_axis_tready) begin
      fail($sformatf("with both snapshot buffers full the ingest took %0d beats, tready %b",
                     source_beats_taken - taken, s_axis_tready));
    end
    if (results_received != 1 || sink_beat != 0 || m_axis_tvalid) begin
      fail("a cell started while dict_lock was set");
    end
    hold_dictionary(1);
    reg_expect(ADDR_DICT_PEAK, {16'h0, case_peak[1]});
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    loaded_slot = 1;
    status_bit(STATUS_DICT_LOADED, 1'b1);
    wait_results(4, 3 * cell_budget(case_iterations[1]));

    // with enable cleared no cell starts either
    reg_write(ADDR_CTRL, 32'h0);
    send_cell(1, 0);
    start = cycle;
    while (cycle - start < 3000) @(negedge clk);
    status_bit(STATUS_BUSY, 1'b0);
    if (results_received != 4 || sink_beat != 0 || m_axis_tvalid) begin
      fail("a cell started while enable was 0");
    end
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_results(5, cell_budget(case_iterations[1]));
    reg_expect(ADDR_CELL_COUNT, 5);
  endtask

  task automatic run_framing();
    int cells;
    load_case(0, "iter_min0");
    if (!case_loaded[0]) return;
    bring_up(0);
    cells = case_cells[0];
    reg_write(ADDR_IRQ_ENABLE, 32'h200);

    // a clean cell leaves the bit alone
    send_cell(0, 0);
    wait_results(1, cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b0);
    expect_irq(1'b0);

    // tlast on the second beat
    send_beats(0, 1 % cells, 0, 2, 1);
    send_cell(0, 1 % cells);
    wait_results(2, cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    expect_irq(1'b1);
    reg_write(ADDR_STATUS, 32'h0);
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    reg_write(ADDR_STATUS, 32'h100);
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    reg_write(ADDR_STATUS, 32'h200);
    status_bit(STATUS_FRAMING_ERROR, 1'b0);
    expect_irq(1'b0);

    // no tlast on the fourth beat: dropped up to the next tlast
    send_beats(0, 2 % cells, 0, 4, -1);
    send_junk(2, 1);
    send_cell(0, 2 % cells);
    wait_results(3, cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    reg_write(ADDR_STATUS, 32'h200);

    // tlast on the first beat
    send_junk(1, 0);
    send_cell(0, 3 % cells);
    wait_results(4, cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    reg_write(ADDR_STATUS, 32'h200);

    // a whole snapshot after a missing tlast is dropped with it
    send_beats(0, 0, 0, 4, -1);
    send_beats(0, 1 % cells, 0, 4, 3);
    send_cell(0, 2 % cells);
    wait_results(5, 2 * cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    reg_write(ADDR_STATUS, 32'h200);

    // tlast on the third beat, the next snapshot right behind it
    source_gap_percent = 0;
    send_beats(0, 3 % cells, 0, 3, 2);
    send_cell(0, 0);
    send_cell(0, 1 % cells);
    wait_results(7, 2 * cell_budget(case_iterations[0]));
    status_bit(STATUS_FRAMING_ERROR, 1'b1);
    reg_expect(ADDR_CELL_COUNT, 7);
    reg_write(ADDR_STATUS, 32'hF00);
    reg_expect(ADDR_STATUS, 32'h002, 32'hF07);
    expect_irq(1'b0);
  endtask

  task automatic run_flag_case(string name);
    load_case(0, name);
    if (!case_loaded[0]) return;
    bring_up(0);
    if (case_flags(0) == 0) begin
      fail($sformatf("case %s raises no flag at %0d lanes", name, lanes));
    end
    reg_write(ADDR_IRQ_ENABLE, case_flags(0));
    expect_irq(1'b0);
    for (int c = 0; c < case_cells[0]; c++) begin
      send_cell(0, c);
    end
    wait_results(case_cells[0], case_cells[0] * cell_budget(case_iterations[0]));
    reg_expect(ADDR_STATUS, 32'h102 | case_flags(0), 32'hF07);
    expect_irq(case_flags(0) != 0);
    reg_write(ADDR_STATUS, case_flags(0));
    reg_expect(ADDR_STATUS, 32'h102, 32'hF07);
    expect_irq(1'b0);
  endtask

  task automatic run_iter_min();
    logic [31:0] count;
    int cells;
    int taken;
    int first;
    int total;
    longint unsigned accepted;
    longint unsigned hold;
    run_cases("iter_min0", "iter_min1");
    if (!case_loaded[0] || !case_loaded[1]) return;
    cells = case_cells[0];
    if (cells < 2) begin
      fail("iter_min0 needs two different cells");
      return;
    end
    configure(0);

    // a result held for half a cell while the next cell runs: that cell keeps the bank it started with
    first = results_received;
    taken = source_packets_taken;
    sink_hold = 1'b1;
    send_cell(0, 0);
    while (source_packets_taken == taken) @(negedge clk);
    accepted = source_last_packet_cycle;
    send_cell(0, 1);
    wait_result_valid(cell_budget(case_iterations[0]));
    hold = (cycle - accepted) / 2;
    repeat (hold) @(negedge clk);
    status_bit(STATUS_BUSY, 1'b1);
    sink_hold = 1'b0;
    wait_results(first + 2, 2 * cell_budget(case_iterations[0]));
    $display("first result held %0d cycles while the second cell ran", hold);

    // CELL_COUNT past 512
    reg_read(ADDR_CELL_COUNT, count);
    total = 515;
    count_long_batches(int'(count), total, cells);
    reg_expect(ADDR_CELL_COUNT, total);
  endtask

  task automatic run_cases(string first, string second = "", string third = "", string fourth = "");
    string names [SLOTS];
    names = '{first, second, third, fourth};
    for (int s = 0; s < SLOTS; s++) begin
      if (names[s] != "") load_case(s, names[s]);
    end
    if (!case_loaded[0]) return;
    bring_up(0);
    for (int s = 0; s < SLOTS; s++) begin
      if (names[s] != "") run_case(s);
    end
  endtask

  // watchdog, restarted by every test of the run

  int tests_started = 0;
  realtime test_start_time = 0.0;

  initial begin
    real limit_us;
    int watched;
    limit_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    forever begin
      watched = tests_started;
      #(test_start_time + limit_us * 1000.0 - $realtime);
      if (tests_started == watched) begin
        fail($sformatf("watchdog: test %s did not finish in %0.0f us", test_name, limit_us));
        finish_bench();
      end
    end
  end

  // tests

  longint unsigned test_start_cycle = 0;

  // source, sink and counters start as in a new run, and each test resets the engine itself
  task automatic start_test(string name);
    test_name = name;
    tests_started++;
    test_start_time = $realtime;
    test_start_cycle = cycle;
    source_gap_percent = 0;
    source_hold = 1'b0;
    source_beats_taken = 0;
    source_packets_taken = 0;
    source_stall_cycles = 0;
    sink_ready_percent = 100;
    sink_hold = 1'b0;
    sink_long_stall_percent = 0;
    sink_stall_left = 0;
    results_received = 0;
    sink_stall_cycles = 0;
    result_mismatches = 0;
    loaded_slot = -1;
    foreach (case_loaded[s]) case_loaded[s] = 1'b0;
  endtask

  task automatic run_test(string name);
    start_test(name);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "first_access": run_first_access();
      "dict_busy": run_dict_busy();
      "framing": run_framing();
      "pivot_floor0": run_flag_case("pivot_floor0");
      "saturation": run_flag_case("saturation");
      "iter_min": run_iter_min();
      "iter_max": run_cases("iter_max");
      "scaling": run_cases("clean_source", "weak_bins", "loading", "growth");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (200) @(negedge clk);
    if (expected_slot.size() != 0) begin
      fail($sformatf("%0d results never arrived", expected_slot.size()));
    end
    if (source_queue.size() != 0) begin
      fail($sformatf("%0d snapshot beats were never taken", source_queue.size()));
    end
    $display("%0d results checked in %0d clk cycles, %0d cycles of snapshot stall, %0d of result stall",
             results_received, cycle - test_start_cycle, source_stall_cycles, sink_stall_cycles);
  endtask

  // +test= takes one test or a comma-separated list, which runs in order in one simulation
  initial begin
    string tests;
    string names [$];
    int start;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    if (seed == 0) seed = 1;
    $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", tests, seed, period_ns, reg_period_ns);
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests.getc(i) == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end

    // a failing test ends the run, so that a fault is reported without waiting for the tests behind it. Each test
    // is forked, because Verilator inlines every task and a loop around the inlined tests made the bench's C++
    // take two and a half times as long to compile.
    foreach (names[n]) begin
      fork
        run_test(names[n]);
      join
      if (errors != 0) break;
    end
    finish_bench();
  end

endmodule
