  localparam logic [31:0] IRQ_KEY = 32'hA500_0000;
  localparam logic [31:0] IRQ_TEST = 32'h0000_8000;
  localparam int OTHER_REGISTERS = 9;

  task automatic write_irq_test(bit value);
    reg_write(ADDR_IRQ_ENABLE, IRQ_KEY | (value ? IRQ_TEST : 32'h0));
  endtask

  // registers that irq_test must leave alone

  logic [31:0] other_values [OTHER_REGISTERS];

  function automatic logic [13:0] other_address(int index);
    case (index)
      0: return ADDR_ID;
      1: return ADDR_CTRL;
      2: return ADDR_STATUS;
      3: return ADDR_ITERATIONS;
      4: return ADDR_LOADING;
      5: return ADDR_PIVOT_FLOOR;
      6: return ADDR_CELL_COUNT;
      7: return ADDR_DICT_PEAK;
      default: return ADDR_BATCH;
    endcase
  endfunction

  task automatic keep_other_registers();
    for (int i = 0; i < OTHER_REGISTERS; i++) begin
      reg_read(other_address(i), other_values[i]);
    end
  endtask

  task automatic compare_other_registers(string what);
    logic [31:0] data;
    for (int i = 0; i < OTHER_REGISTERS; i++) begin
      reg_read(other_address(i), data);
      if (data !== other_values[i]) begin
        fail($sformatf("%s: register %h reads %h, %h before", what, other_address(i), data, other_values[i]));
      end
    end
  endtask

  task automatic expect_irq_edge_count(string what, int rises, int falls);
    if (irq_rises.size() != rises || irq_falls.size() != falls) begin
      fail($sformatf("%s: irq rose %0d times and fell %0d times, expected %0d and %0d", what, irq_rises.size(),
                     irq_falls.size(), rises, falls));
    end
  endtask

  // aimed keyed writes

  function automatic longint unsigned next_aim();
    longint unsigned aim;
    aim = aim_origin;
    while (aim < cycle + 8) aim += phase_period;
    return aim;
  endfunction

  // irq must move once, in the cycle in which it shows a write-one-to-clear aimed at the same point
  task automatic aimed_irq_test(bit value, string what);
    longint unsigned aim;
    longint unsigned none [$];
    logic [31:0] unused;
    aim = next_aim();
    forget_irq_edges();
    aimed_access(aim, 1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | (value ? IRQ_TEST : 32'h0), unused);
    expect_irq(value);
    if (value) begin
      expect_irq_edges(what, '{aim + access_lag}, none);
    end else begin
      expect_irq_edges(what, none, '{aim + access_lag});
    end
  endtask

  // clk edges from the fall of rst_n to the edge at which irq falls
  task automatic core_reset_with_irq(string what, int cycles);
    longint unsigned fallen;
    int edges;
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq is %b before the reset", what, irq));
    end
    edges = 0;
    @(negedge clk);
    fork
      pulse_core_reset(cycles);
      begin
        @(negedge rst_n);
        fallen = cycle;
        @(negedge clk);
        while (irq === 1'b1 && cycle - fallen < 20) @(negedge clk);
        edges = int'(cycle - fallen);
      end
    join
    if (edges != 3) begin
      fail($sformatf("%s: irq fell at clk edge %0d after rst_n fell, expected the third", what, edges));
    end
  endtask

  // writes to IRQ_ENABLE, each read back
  task automatic irq_enable_writes(string what, logic [31:0] writes [$], logic [31:0] reads [$]);
    logic [31:0] data;
    foreach (writes[i]) begin
      reg_write(ADDR_IRQ_ENABLE, writes[i]);
      reg_read(ADDR_IRQ_ENABLE, data);
      if (data !== reads[i]) begin
        fail($sformatf("%s: IRQ_ENABLE reads %h after a write of %h, expected %h", what, data, writes[i], reads[i]));
      end
    end
  endtask

  // field, key and read-back, on an idle engine with every sticky bit clear

  task automatic check_irq_test_register();
    logic [31:0] data;
    logic [31:0] enables;
    logic [31:0] writes [$];
    logic [31:0] reads [$];
    logic [13:0] refused [3];
    bit error;
    int outcome;
    logic [7:0] near [11] = '{8'h00, 8'hFF, 8'h5A, 8'hA4, 8'hA7, 8'hA1, 8'hAD, 8'hB5, 8'h85, 8'hE5, 8'h25};

    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0);
    keep_other_registers();

    // keyed set, read back and clear
    forget_irq_edges();
    irq_enable_writes("keyed set", '{IRQ_KEY | IRQ_TEST}, '{IRQ_TEST});
    expect_irq(1'b1);
    compare_other_registers("irq_test set");
    irq_enable_writes("keyed clear", '{IRQ_KEY}, '{32'h0});
    expect_irq(1'b0);
    expect_irq_edge_count("irq_test set and cleared", 1, 1);

    // keyed writes leave the enables
    irq_enable_writes("keyed writes",
                      '{32'h0000_1500, 32'hA5FF_FFFF, 32'hA500_8A00, 32'hA5FF_7FFF, 32'h0, 32'hA500_9F00},
                      '{32'h1500, 32'h9500, 32'h9500, 32'h1500, 32'h0, IRQ_TEST});
    expect_irq(1'b1);

    // unkeyed writes leave irq_test at 1 with bit 15 at 0, and at 0 with bit 15 at 1
    foreach (near[i]) begin
      enables = 32'((i * 7 + 3) % 32) << 8;
      writes.push_back({near[i], 24'h0} | enables);
      reads.push_back(IRQ_TEST | enables);
    end
    writes.push_back(32'h00A5_0300);
    reads.push_back(32'h8300);
    writes.push_back(32'h0000_60A5);
    reads.push_back(IRQ_TEST);
    writes.push_back(IRQ_KEY);
    reads.push_back(32'h0);
    foreach (near[i]) begin
      enables = 32'((i * 5 + 1) % 32) << 8;
      writes.push_back({near[i], 24'h0} | IRQ_TEST | enables);
      reads.push_back(enables);
    end
    writes.push_back(32'hFFFF_FFFF);
    reads.push_back(32'h1F00);
    writes.push_back(32'hFFFF_EFFF);
    reads.push_back(32'h0F00);
    writes.push_back(32'h00A5_8000);
    reads.push_back(32'h0);
    forget_irq_edges();
    irq_enable_writes("unkeyed writes", writes, reads);
    expect_irq(1'b0);
    expect_irq_edge_count("unkeyed writes and one keyed clear", 0, 1);

    // the key on every other register, on refused writes and on a read
    forget_irq_edges();
    for (int i = 0; i < OTHER_REGISTERS; i++) begin
      reg_write(other_address(i), IRQ_KEY | IRQ_TEST | (other_values[i] & 32'h7FFF));
    end
    refused = '{14'h000A, 14'h0013, ADDR_DICT + 14'h3};
    foreach (refused[i]) begin
      reg_refused(1'b1, refused[i], IRQ_KEY | IRQ_TEST);
    end
    reg_access(1'b0, ADDR_IRQ_ENABLE, IRQ_KEY | IRQ_TEST, data, error, outcome);
    if (outcome != ACCESS_DONE || error || data !== 32'h0) begin
      fail($sformatf("read of IRQ_ENABLE with the key on reg_wdata: outcome %0d err %b data %h", outcome, error,
                     data));
    end
    reg_expect(ADDR_LOADING, IRQ_TEST | {16'h0, case_loading[0]});
    reg_expect(ADDR_PIVOT_FLOOR, IRQ_TEST | {16'h0, case_floor[0]});
    reg_write(ADDR_LOADING, {16'h0, case_loading[0]});
    reg_write(ADDR_PIVOT_FLOOR, {16'h0, case_floor[0]});
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    compare_other_registers("the key on other addresses");
    expect_irq(1'b0);
    expect_irq_edge_count("the key on other addresses", 0, 0);
  endtask

  // irq with irq_test alone, with sticky bits, and with their clears

  task automatic check_irq_test_sticky();
    longint unsigned pushed;
    longint unsigned none [$];
    int target;

    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0);
    aimed_irq_test(1'b1, "keyed set aimed");
    reg_expect(ADDR_STATUS, 32'h0000_0002);
    aimed_irq_test(1'b0, "keyed clear aimed");

    // a cell with irq_test at 1: its bit is set and irq does not move
    write_irq_test(1'b1);
    expect_irq(1'b1);
    forget_irq_edges();
    target = results_received + 1;
    pushed = cycle + 8;
    push_cell(pushed);
    cell_result(pushed, target);
    expect_irq(1'b1);
    expect_irq_edges("a cell with irq_test at 1", none, none);
    reg_expect(ADDR_STATUS, 32'h0000_0102);

    // pending and not enabled, then enabled
    write_irq_test(1'b0);
    expect_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0100);
    expect_irq(1'b1);
    forget_irq_edges();
    irq_enable_writes("irq_test with an enabled bit pending", '{IRQ_KEY | IRQ_TEST, IRQ_KEY, IRQ_KEY | IRQ_TEST},
                      '{32'h8100, 32'h0100, 32'h8100});
    expect_irq(1'b1);
    expect_irq_edges("irq_test with an enabled bit pending", none, none);

    // the bit and its enable cleared while irq_test holds irq
    reg_write(ADDR_STATUS, 32'h100);
    reg_expect(ADDR_STATUS, 32'h0000_0002);
    irq_enable_writes("enables cleared with irq_test at 1", '{32'h0}, '{IRQ_TEST});
    expect_irq(1'b1);
    expect_irq_edges("the bit and its enable cleared with irq_test at 1", none, none);
    aimed_irq_test(1'b0, "keyed clear aimed after the bit was cleared");
  endtask

  // keyed writes and clears aimed around the cycle at whose end cell_done is set

  task automatic check_irq_test_meetings();
    logic [31:0] data;
    longint unsigned seen;
    longint unsigned none [$];
    string what;

    // irq rises with whichever comes first
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("irq_test set %0d cycles after cell_done", offset);
      reg_write(ADDR_IRQ_ENABLE, 32'h0100);
      meet_cell(offset, 1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | IRQ_TEST, data, seen);
      expect_irq(1'b1);
      expect_irq_edges(what, '{offset < 0 ? seen - 1 : seen}, none);
      reg_expect(ADDR_IRQ_ENABLE, 32'h8100);
      status_bit(STATUS_CELL_DONE, 1'b1);
      write_irq_test(1'b0);
      expect_irq(1'b1);
      reg_write(ADDR_STATUS, STATUS_STICKY);
      expect_irq(1'b0);
    end

    // a clear ahead of the event drops irq for one cycle
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("irq_test cleared %0d cycles after cell_done", offset);
      reg_write(ADDR_IRQ_ENABLE, 32'h0100);
      write_irq_test(1'b1);
      expect_irq(1'b1);
      meet_cell(offset, 1'b1, ADDR_IRQ_ENABLE, IRQ_KEY, data, seen);
      expect_irq(1'b1);
      if (offset < 0) begin
        expect_irq_edges(what, '{seen}, '{seen - 1});
      end else begin
        expect_irq_edges(what, none, none);
      end
      reg_expect(ADDR_IRQ_ENABLE, 32'h0100);
      status_bit(STATUS_CELL_DONE, 1'b1);
      reg_write(ADDR_STATUS, STATUS_STICKY);
      expect_irq(1'b0);
    end

    // write-one-to-clear of cell_done around its event, with irq_test at 1
    write_irq_test(1'b1);
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("cell_done cleared %0d cycles after it is set, irq_test at 1", offset);
      meet_cell(offset, 1'b1, ADDR_STATUS, 32'h100, data, seen);
      expect_irq(1'b1);
      expect_irq_edges(what, none, none);
      status_bit(STATUS_CELL_DONE, offset <= 0);
      reg_write(ADDR_STATUS, STATUS_STICKY);
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'h8100);
    write_irq_test(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0);
  endtask

  // each reset alone, and the first access after it

  task automatic check_irq_test_resets();
    logic [31:0] data;
    bit error;
    int outcome;
    int handshake;
    int first;
    int changes;
    bit value;
    int done_before;
    int done_after;
    longint unsigned start;

    // reg_rst_n in every cycle of a keyed write, while two cells run; framing_error and batch_done stay clear
    reg_write(ADDR_IRQ_ENABLE, 32'h1200);
    forget_irq_edges();
    first = results_received;
    send_cell(0, 0);
    send_cell(0, 1);
    value = 1'b0;
    changes = 0;
    for (int k = 0; k < 16; k++) begin
      fork
        reg_access(1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | (value ? 32'h0 : IRQ_TEST) | 32'h0D00, data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge reg_clk);
          pulse_reg_reset(4 + k % 3);
        end
      join
      repeat (3) @(posedge reg_clk);
      reg_read(ADDR_IRQ_ENABLE, data);
      if (data !== 32'h1200 && data !== (32'h1200 | IRQ_TEST)) begin
        fail($sformatf("keyed write with reg_rst_n at cycle %0d left IRQ_ENABLE at %h", k, data));
      end
      if (outcome == ACCESS_DONE && !error && data[15] === value) begin
        fail($sformatf("keyed write with reg_rst_n at cycle %0d was acknowledged but not done", k));
      end
      if (data[15] !== value) changes++;
      value = data[15];
      expect_irq(value);
    end
    $display("keyed writes cut by reg_rst_n: %0d of 16 done", changes);
    wait_results(first + 2, 2 * cell_budget(case_iterations[0]));
    status_bit(STATUS_CELL_DONE, 1'b1);
    expect_irq(value);
    expect_irq_edge_count("keyed writes cut by reg_rst_n", (changes + 1) / 2, changes / 2);
    reg_write(ADDR_STATUS, STATUS_STICKY);

    // reg_rst_n alone keeps irq_test
    write_irq_test(1'b1);
    expect_irq(1'b1);
    forget_irq_edges();
    pulse_reg_reset(4);
    reg_expect(ADDR_IRQ_ENABLE, 32'h9200);
    expect_irq(1'b1);
    expect_irq_edge_count("irq_test across a register reset", 0, 0);
    pulse_reg_reset(4);
    write_irq_test(1'b0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1200);
    expect_irq(1'b0);
    pulse_reg_reset(4);
    write_irq_test(1'b1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h9200);
    expect_irq(1'b1);
    pulse_reg_reset(5);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_TEST);
    expect_irq(1'b1);
    expect_irq_edge_count("first accesses after register resets", 1, 1);

    // rst_n in mid-traffic, with irq from irq_test alone
    sink_ready_percent = 50;
    forget_irq_edges();
    first = results_received;
    send_cell(0, 2);
    send_cell(0, 3);
    start = cycle;
    while ((source_queue.size() > 0 || sink_beat < 40) && results_received == first &&
           cycle - start < 3 * cell_budget(case_iterations[0])) begin
      @(negedge clk);
    end
    if (source_queue.size() > 0 || results_received != first) begin
      fail("the core reset with irq_test set did not meet a running cell and a streaming result");
    end
    core_reset_with_irq("core reset in mid-traffic", 6);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    sink_ready_percent = 100;
    expect_irq(1'b0);
    expect_irq_edge_count("core reset in mid-traffic", 0, 1);

    // a keyed set as the first access after rst_n, and rst_n again
    pulse_core_reset(10);
    write_irq_test(1'b1);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_TEST);
    expect_irq(1'b1);
    core_reset_with_irq("core reset with irq_test set", 10);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0);

    // rst_n in every cycle of a keyed write: done before the reset and cleared by it, or done after it
    start = cycle;
    reg_read(ADDR_IRQ_ENABLE, data);
    handshake = int'(cycle - start) + 4;
    done_before = 0;
    done_after = 0;
    for (int k = 0; k < handshake; k++) begin
      fork
        reg_access(1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | IRQ_TEST | 32'h1F00, data, error, outcome);
        begin
          @(request_raised);
          repeat (k) @(posedge clk);
          pulse_core_reset(5);
        end
      join
      if (outcome != ACCESS_DONE || error) begin
        fail($sformatf("keyed write with rst_n at cycle %0d: outcome %0d err %b", k, outcome, error));
      end
      reg_read(ADDR_IRQ_ENABLE, data);
      if (data !== 32'h0 && data !== IRQ_TEST) begin
        fail($sformatf("keyed write with rst_n at cycle %0d left IRQ_ENABLE at %h", k, data));
      end
      expect_irq(data[15]);
      if (data[15]) begin
        done_after++;
        write_irq_test(1'b0);
        expect_irq(1'b0);
      end else begin
        done_before++;
      end
    end
    $display("keyed writes cut by rst_n: %0d done before the reset, %0d after it", done_before, done_after);
    if (done_before == 0 || done_after == 0) begin
      fail($sformatf("keyed writes cut by rst_n: none done %s the reset", done_before > 0 ? "after" : "before"));
    end
  endtask

  task automatic check_irq_test();
    configure(0);
    load_dictionary(0);
    check_irq_test_register();
    calibrate_aim();
    check_irq_test_sticky();
    check_irq_test_meetings();
    check_irq_test_resets();
  endtask
