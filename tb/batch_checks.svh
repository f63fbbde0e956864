  localparam logic [13:0] ADDR_BATCH = 14'h0009;
  localparam int STATUS_BATCH_DONE = 12;
  localparam logic [31:0] STATUS_STICKY = 32'h1F00;
  localparam logic [31:0] STATUS_SEEN = 32'h1F06;

  // irq edges, by the clk cycle in which each is first seen

  longint unsigned irq_rises [$];
  longint unsigned irq_falls [$];
  int irq_rise_results [$];
  bit irq_was_high = 1'b0;

  always @(negedge clk) begin
    if (irq === 1'b1 && !irq_was_high) begin
      irq_rises.push_back(cycle);
      irq_rise_results.push_back(results_received);
    end
    if (irq !== 1'b1 && irq_was_high) begin
      irq_falls.push_back(cycle);
    end
    irq_was_high = irq === 1'b1;
  end

  task automatic forget_irq_edges();
    irq_rises.delete();
    irq_falls.delete();
    irq_rise_results.delete();
  endtask

  function automatic string edge_list(longint unsigned edges [$]);
    string text;
    text = "";
    foreach (edges[i]) text = {text, $sformatf(" %0d", edges[i])};
    return text == "" ? " none" : text;
  endfunction

  function automatic bit same_edges(longint unsigned seen [$], longint unsigned want [$]);
    if (seen.size() != want.size()) return 1'b0;
    foreach (want[i]) begin
      if (seen[i] != want[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic expect_irq_edges(string what, longint unsigned rises [$], longint unsigned falls [$]);
    if (!same_edges(irq_rises, rises) || !same_edges(irq_falls, falls)) begin
      fail($sformatf("%s: irq rose at%s and fell at%s, expected rises at%s and falls at%s", what,
                     edge_list(irq_rises), edge_list(irq_falls), edge_list(rises), edge_list(falls)));
    end
  endtask

  // aimed accesses

  // Both clocks come back to the same phase after a common period, so a request raised from a clk edge one or
  // more such periods after another executes the same number of clk cycles after its edge. Each event and each
  // access is timed by the cycle in which irq shows it, two cycles after the cycle of the event or access.
  int phase_period = 0;
  longint unsigned aim_origin = 0;
  longint access_lag = 0;
  longint event_lag = 0;
  longint intake_lag = 0;

  function automatic int common_period_cycles();
    longint clk_ps;
    longint reg_ps;
    longint a;
    longint b;
    longint r;
    clk_ps = 2 * longint'($rtoi(period_ns * 500.0 + 0.5));
    reg_ps = 2 * longint'($rtoi(reg_period_ns * 500.0 + 0.5));
    a = clk_ps;
    b = reg_ps;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return int'(reg_ps / a);
  endfunction

  task automatic wait_cycle(longint unsigned at);
    if (cycle >= at) begin
      fail($sformatf("cycle %0d was already past when the bench aimed at it", at));
      return;
    end
    while (cycle < at) @(negedge clk);
  endtask

  // a quarter period after the clk edge, so that the source presents the first beat at the next edge
  task automatic push_cell(longint unsigned at);
    wait_cycle(at);
    #(period_ns / 4.0);
    send_cell(0, 0);
  endtask

  // a clk edge ahead from which the next reg_clk edge is well clear of either clock's edges
  task automatic find_clean_phase(output longint unsigned at);
    real since;
    @(negedge clk);
    at = cycle + 4;
    forever begin
      since = $realtime + real'(at - cycle) * period_ns - reg_clk_edge_time;
      since = since - reg_period_ns * $floor(since / reg_period_ns);
      if ((since > 0.2 && since < reg_period_ns / 2.0 - 0.2) ||
          (since > reg_period_ns / 2.0 + 0.2 && since < reg_period_ns - 0.2)) begin
        break;
      end
      at++;
    end
  endtask

  task automatic aimed_access(longint unsigned at, bit write, logic [13:0] address, logic [31:0] data,
                              output logic [31:0] read_data);
    bit error;
    int outcome;
    wait_cycle(at);
    reg_access(write, address, data, read_data, error, outcome);
    if (outcome != ACCESS_DONE || error) begin
      fail($sformatf("aimed access to %h: outcome %0d err %b", address, outcome, error));
    end
  endtask

  task automatic cell_result(longint unsigned pushed, int target);
    wait_results(target, cell_budget(0));
    if (longint'(source_last_packet_cycle) - longint'(pushed) != intake_lag) begin
      fail($sformatf("a snapshot pushed at cycle %0d was taken by cycle %0d, %0d cycles later than calibrated",
                     pushed, source_last_packet_cycle,
                     longint'(source_last_packet_cycle) - longint'(pushed) - intake_lag));
    end
  endtask

  // a cell whose events are seen 'offset' cycles before the access; returns the cycle in which irq shows the
  // events
  task automatic meet_cell(int offset, bit write, logic [13:0] address, logic [31:0] data,
                           output logic [31:0] read_data, output longint unsigned event_seen);
    longint unsigned aim;
    longint unsigned pushed;
    int target;
    target = results_received + 1;
    aim = aim_origin;
    while (longint'(aim) + access_lag - event_lag - longint'(offset) < longint'(cycle) + 8) aim += phase_period;
    pushed = longint'(aim) + access_lag - event_lag - longint'(offset);
    event_seen = pushed + event_lag;
    forget_irq_edges();
    push_cell(pushed);
    aimed_access(aim, write, address, data, read_data);
    cell_result(pushed, target);
  endtask

  // the same cell twice on an idle engine: from push to cell_done, and from an aim point to a clear of it
  task automatic calibrate_aim();
    longint unsigned pushed;
    logic [31:0] unused;
    int target;
    phase_period = common_period_cycles();
    if (phase_period > 20000) begin
      fail($sformatf("the two clocks share a period only every %0d clk cycles", phase_period));
    end
    reg_write(ADDR_STATUS, STATUS_STICKY);
    reg_write(ADDR_IRQ_ENABLE, 32'h100);
    expect_irq(1'b0);

    forget_irq_edges();
    target = results_received + 1;
    pushed = cycle + 8;
    push_cell(pushed);
    wait_results(target, cell_budget(0));
    intake_lag = longint'(source_last_packet_cycle) - longint'(pushed);
    if (irq_rises.size() != 1) begin
      fail($sformatf("calibration cell: irq rose %0d times", irq_rises.size()));
      return;
    end
    event_lag = longint'(irq_rises[0]) - longint'(pushed);

    find_clean_phase(aim_origin);
    forget_irq_edges();
    aimed_access(aim_origin, 1'b1, ADDR_STATUS, 32'h100, unused);
    expect_irq(1'b0);
    if (irq_falls.size() != 1) begin
      fail($sformatf("calibration clear: irq fell %0d times", irq_falls.size()));
      return;
    end
    access_lag = longint'(irq_falls[0]) - longint'(aim_origin);
    $display("aim: events seen %0d cycles after the push, accesses %0d cycles after the aim, phase period %0d",
             event_lag, access_lag, phase_period);
  endtask

  // one cell on an idle engine, with IRQ_ENABLE at 0x1000 and batch_done clear; batch_done must rise with the
  // cell's cell_done or not at all, and is cleared again unless kept
  task automatic batch_cell(string what, bit done, bit keep = 1'b0);
    longint unsigned pushed;
    longint unsigned none [$];
    int target;
    target = results_received + 1;
    forget_irq_edges();
    pushed = cycle + 8;
    push_cell(pushed);
    cell_result(pushed, target);
    if (done) begin
      expect_irq_edges(what, '{pushed + event_lag}, none);
    end else begin
      expect_irq_edges(what, none, none);
    end
    status_bit(STATUS_BATCH_DONE, done);
    if (done && !keep) begin
      reg_write(ADDR_STATUS, 32'h1000);
      expect_irq(1'b0);
    end
  endtask

  // a cell while batch_done is held set, which must not complete the batch; the next cells show that
  task automatic held_cell(string what);
    longint unsigned pushed;
    longint unsigned none [$];
    int target;
    target = results_received + 1;
    forget_irq_edges();
    pushed = cycle + 8;
    push_cell(pushed);
    cell_result(pushed, target);
    expect_irq_edges(what, none, none);
    expect_irq(1'b1);
    status_bit(STATUS_BATCH_DONE, 1'b1);
  endtask

  // register, reset value and address map

  task automatic check_batch_register();
    reg_expect(ADDR_BATCH, 32'h0);
    reg_write(ADDR_BATCH, 32'hFFFF_FF5A);
    reg_expect(ADDR_BATCH, 32'h5A);
    reg_write(ADDR_BATCH, 32'h0000_00A5);
    reg_expect(ADDR_BATCH, 32'hA5);
    reg_write(ADDR_BATCH, 32'h1234_56FF);
    reg_expect(ADDR_BATCH, 32'hFF);
    reg_write(ADDR_BATCH, 32'h0000_0100);
    reg_expect(ADDR_BATCH, 32'h0);
    reg_write(ADDR_BATCH, 32'h3C);
    reg_refused(1'b1, 14'h000A, 32'h0000_00C3);
    reg_refused(1'b0, 14'h000B, '0);
    reg_refused(1'b1, 14'h0019, 32'h0000_00C3);
    reg_write(ADDR_DICT_PEAK, 32'h0000_00C3);
    reg_write(ADDR_CELL_COUNT, 32'h0000_00C3);
    reg_write(ADDR_LOADING, {16'h0, case_loading[0]});
    reg_expect(ADDR_BATCH, 32'h3C);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_1000);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1000);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_EFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0F00);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_BATCH, 32'h0);
  endtask

  // batch count, meeting cases and resets, on an engine with iter_min0 loaded and idle

  task automatic check_batches();
    logic [31:0] data;
    longint unsigned seen;
    longint unsigned none [$];
    check_batch_register();

    // BATCH at 0: cell_done alone
    calibrate_aim();
    reg_expect(ADDR_STATUS, 32'h002, STATUS_SEEN);

    // BATCH at 1: batch_done with the cell, then irq by enable
    reg_write(ADDR_BATCH, 32'h1);
    reg_write(ADDR_IRQ_ENABLE, 32'h1000);
    batch_cell("BATCH 1", 1'b1, 1'b1);
    reg_expect(ADDR_STATUS, 32'h1102, STATUS_SEEN);
    reg_write(ADDR_IRQ_ENABLE, 32'h0E00);
    expect_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0100);
    expect_irq(1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0);
    reg_write(ADDR_STATUS, 32'h0000_0F00);
    reg_expect(ADDR_STATUS, 32'h1002, STATUS_SEEN);
    reg_write(ADDR_IRQ_ENABLE, 32'h0F00);
    expect_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h1F00);
    expect_irq(1'b1);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_EFFF);
    reg_expect(ADDR_STATUS, 32'h1002, STATUS_SEEN);
    expect_irq(1'b1);
    reg_write(ADDR_STATUS, 32'h1000);
    reg_expect(ADDR_STATUS, 32'h0002, STATUS_SEEN);
    expect_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h1000);

    // BATCH at 3, restarting at each third cell
    reg_write(ADDR_BATCH, 32'h3);
    batch_cell("BATCH 3, cell 1", 1'b0);
    batch_cell("BATCH 3, cell 2", 1'b0);
    batch_cell("BATCH 3, cell 3", 1'b1);
    batch_cell("BATCH 3, cell 4", 1'b0);
    batch_cell("BATCH 3, cell 5", 1'b0);
    batch_cell("BATCH 3, cell 6", 1'b1);

    // written below and at the count reached: the count restarts and the write sets nothing
    batch_cell("BATCH 3, cell 7", 1'b0);
    batch_cell("BATCH 3, cell 8", 1'b0);
    forget_irq_edges();
    reg_write(ADDR_BATCH, 32'h1);
    status_bit(STATUS_BATCH_DONE, 1'b0);
    expect_irq_edges("BATCH 1 written at count 2", none, none);
    batch_cell("BATCH 1 after count 2", 1'b1);
    reg_write(ADDR_BATCH, 32'h2);
    batch_cell("BATCH 2, cell 1", 1'b0);
    forget_irq_edges();
    reg_write(ADDR_BATCH, 32'h1);
    status_bit(STATUS_BATCH_DONE, 1'b0);
    expect_irq_edges("BATCH 1 written at count 1", none, none);
    batch_cell("BATCH 1 after count 1", 1'b1);

    // BATCH written from 2 to 3 around the cycle of the second cell's cell_done
    for (int offset = -1; offset <= 1; offset++) begin
      string what;
      what = $sformatf("BATCH written %0d cycles after cell_done", offset);
      reg_write(ADDR_BATCH, 32'h2);
      batch_cell({what, ", first cell"}, 1'b0);
      reg_write(ADDR_STATUS, STATUS_STICKY);
      reg_write(ADDR_IRQ_ENABLE, 32'h0100);
      meet_cell(offset, 1'b1, ADDR_BATCH, 32'h3, data, seen);
      expect_irq_edges(what, '{seen}, none);
      status_bit(STATUS_BATCH_DONE, offset >= 0);
      reg_expect(ADDR_BATCH, 32'h3);
      reg_write(ADDR_STATUS, STATUS_STICKY);
      reg_write(ADDR_IRQ_ENABLE, 32'h1000);
      expect_irq(1'b0);
      if (offset >= 0) begin
        batch_cell({what, ", new batch cell 1"}, 1'b0);
      end
      batch_cell({what, ", new batch cell 2"}, 1'b0);
      batch_cell({what, ", new batch cell 3"}, 1'b1);
    end

    // write-one-to-clear of batch_done and cell_done around the cycle that sets them
    reg_write(ADDR_BATCH, 32'h1);
    batch_cell("BATCH 1 before the clears", 1'b1, 1'b1);
    status_bit(STATUS_CELL_DONE, 1'b1);
    for (int offset = -1; offset <= 1; offset++) begin
      string what;
      what = $sformatf("batch_done cleared %0d cycles after it is set", offset);
      meet_cell(offset, 1'b1, ADDR_STATUS, 32'h1100, data, seen);
      expect_irq(offset <= 0);
      if (offset < 0) begin
        expect_irq_edges(what, '{seen}, '{seen - 1});
      end else if (offset == 0) begin
        expect_irq_edges(what, none, none);
      end else begin
        expect_irq_edges(what, none, '{seen + 1});
      end
      reg_expect(ADDR_STATUS, offset <= 0 ? 32'h1102 : 32'h0002, STATUS_SEEN);
    end

    // STATUS and BATCH read around the cycle of the events
    for (int offset = -1; offset <= 2; offset++) begin
      string what;
      logic [31:0] want;
      what = $sformatf("%s read %0d cycles after batch_done is set", offset == 2 ? "BATCH" : "STATUS",
                       offset == 2 ? 0 : offset);
      meet_cell(offset == 2 ? 0 : offset, 1'b0, offset == 2 ? ADDR_BATCH : ADDR_STATUS, '0, data, seen);
      expect_irq_edges(what, '{seen}, none);
      case (offset)
        -1: want = 32'h0002;
        0: want = 32'h0006;
        1: want = 32'h1106;
        default: want = 32'h0001;
      endcase
      if (offset == 2 ? data !== want : (data & STATUS_SEEN) !== want) begin
        fail($sformatf("%s gave %h, expected %h", what, data, want));
      end
      reg_write(ADDR_STATUS, STATUS_STICKY);
      expect_irq(1'b0);
    end

    // reg_rst_n alone in mid-batch keeps BATCH, the count and STATUS
    reg_write(ADDR_BATCH, 32'h2);
    batch_cell("BATCH 2 before the register reset, cell 1", 1'b0);
    batch_cell("BATCH 2 before the register reset, cell 2", 1'b1, 1'b1);
    held_cell("BATCH 2 before the register reset, cell 3");
    forget_irq_edges();
    pulse_reg_reset(4);
    reg_expect(ADDR_BATCH, 32'h2);
    pulse_reg_reset(4);
    reg_expect(ADDR_STATUS, 32'h1102, STATUS_SEEN);
    expect_irq_edges("register reset with batch_done set", none, none);
    pulse_reg_reset(4);
    reg_write(ADDR_STATUS, 32'h1100);
    reg_expect(ADDR_STATUS, 32'h0002, STATUS_SEEN);
    expect_irq(1'b0);
    batch_cell("BATCH 2 after the register reset", 1'b1, 1'b1);
    pulse_reg_reset(4);
    reg_write(ADDR_BATCH, 32'h7E);
    reg_expect(ADDR_BATCH, 32'h7E);

    // rst_n alone in mid-batch returns BATCH and STATUS to 0 and drops irq
    reg_write(ADDR_BATCH, 32'h2);
    held_cell("BATCH 2 before the core reset");
    forget_irq_edges();
    pulse_core_reset(10);
    reg_expect(ADDR_BATCH, 32'h0);
    if (irq_falls.size() != 1 || irq !== 1'b0) begin
      fail("irq did not fall with the core reset");
    end
    pulse_core_reset(10);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    pulse_core_reset(10);
    reg_write(ADDR_BATCH, 32'h81);
    reg_expect(ADDR_BATCH, 32'h81);
    pulse_core_reset(10);
    reg_write(ADDR_STATUS, STATUS_STICKY);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_BATCH, 32'h0);
  endtask

  // BATCH at 0 up to the 256th cell since the core reset, then at 255 for 255 cells and the rest
  task automatic count_long_batches(int done, int total, int cells);
    int first;
    int batch_start;
    if (done >= 256 || total < 511) begin
      fail($sformatf("a count from %0d to %0d cells does not pass 256 cells and a batch of 255", done, total));
      return;
    end
    reg_expect(ADDR_BATCH, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h1000);
    forget_irq_edges();
    first = results_received;
    for (int c = done; c < 256; c++) begin
      send_cell(0, c % cells);
    end
    wait_results(first + 256 - done, (256 - done) * cell_budget(case_iterations[0]));
    if (irq_rises.size() != 0) begin
      fail($sformatf("irq rose after %0d results with BATCH at 0", irq_rise_results[0] - first));
    end
    status_bit(STATUS_BATCH_DONE, 1'b0);

    reg_write(ADDR_BATCH, 32'hFF);
    batch_start = results_received;
    for (int c = 256; c < total; c++) begin
      send_cell(0, c % cells);
    end
    wait_results(batch_start + total - 256, (total - 256) * cell_budget(case_iterations[0]));
    if (irq_rises.size() != 1 || irq_rise_results[0] != batch_start + 254) begin
      fail($sformatf("BATCH 255: irq rose %0d times, first after %0d results of the batch", irq_rises.size(),
                     irq_rises.size() == 0 ? -1 : irq_rise_results[0] - batch_start));
    end
    status_bit(STATUS_BATCH_DONE, 1'b1);
  endtask

  // BATCH written while cells are queued, before the first is done

  task automatic start_batch(int batch, bit enable_irq = 1'b0);
    reg_write(ADDR_BATCH, batch);
    status_bit(STATUS_CELL_DONE, 1'b0);
    if (enable_irq) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1000);
    end
    forget_irq_edges();
  endtask

  task automatic check_batch_after_core_reset();
    reg_expect(ADDR_BATCH, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    status_bit(STATUS_BATCH_DONE, 1'b0);
  endtask

  // reg_rst_n after the first cell of a batch that ends with the last cell of the run

  task automatic reset_reg_mid_batch(int batch);
    reg_write(ADDR_IRQ_ENABLE, 32'h1000);
    forget_irq_edges();
    wait_results(1, cell_budget(case_iterations[0]));
    pulse_reg_reset(4);
    if (results_received != 1 || batch < 2) begin
      fail($sformatf("the register reset came after %0d of %0d cells", results_received, batch));
    end
    reg_expect(ADDR_BATCH, batch);
    status_bit(STATUS_BATCH_DONE, 1'b0);
  endtask

  task automatic check_batch_after_reg_resets(int batch);
    if (irq_rises.size() != 1 || irq_rise_results[0] != batch - 1) begin
      fail($sformatf("BATCH %0d across register resets: irq rose %0d times, first after %0d results", batch,
                     irq_rises.size(), irq_rises.size() == 0 ? -1 : irq_rise_results[0]));
    end
    status_bit(STATUS_BATCH_DONE, 1'b1);
    reg_expect(ADDR_BATCH, batch);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1000);
    if (irq !== 1'b1) begin
      fail("irq fell with a register reset");
    end
  endtask
