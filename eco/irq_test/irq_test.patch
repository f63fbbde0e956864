--- a/rtl/reg_backend.sv
+++ b/rtl/reg_backend.sv
@@ -55,6 +55,8 @@
   logic        write;
   logic [1:0]  ctrl_q;
   logic [4:0]  irq_enable_q;
+  logic        irq_test_q;
+  logic        irq_key;
   logic [3:0]  iterations_q;
   logic [15:0] loading_q;
   logic [15:0] pivot_floor_q;
@@ -132,7 +134,7 @@
       ADDR_ID:          read_value = {24'h444F41, LANE_COUNT};
       ADDR_CTRL:        read_value = {30'd0, cfg_dict_lock, cfg_enable};
       ADDR_STATUS:      read_value = status;
-      ADDR_IRQ_ENABLE:  read_value = {19'd0, irq_enable_q, 8'd0};
+      ADDR_IRQ_ENABLE:  read_value = {16'd0, irq_test_q, 2'd0, irq_enable_q, 8'd0};
       ADDR_ITERATIONS:  read_value = {28'd0, cfg_iterations};
       ADDR_LOADING:     read_value = {16'd0, cfg_loading};
       ADDR_PIVOT_FLOOR: read_value = {16'd0, cfg_pivot_floor};
@@ -223,15 +225,26 @@
   assign clear = (write & (command_addr_q == ADDR_STATUS)) ? command_wdata_q[12:8] : 5'd0;
   assign status = {19'd0, sticky_q, 5'd0, result_pending, dict_loaded, core_busy};
 
+  // irq_test has a writer of its own: a write to IRQ_ENABLE with the key 0xA5 in bits 31:24 loads it and leaves the
+  // enables, and any other write loads the enables and leaves it
+  assign irq_key = command_wdata_q[31:24] == 8'hA5;
+
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       ctrl_q <= 2'd0;
       irq_enable_q <= 5'd0;
+      irq_test_q <= 1'b0;
       iterations_q <= 4'd4;
     end else if (write) begin
       case (command_addr_q)
         ADDR_CTRL:        ctrl_q <= command_wdata_q[1:0];
-        ADDR_IRQ_ENABLE:  irq_enable_q <= command_wdata_q[12:8];
+        ADDR_IRQ_ENABLE: begin
+          if (irq_key) begin
+            irq_test_q <= command_wdata_q[15];
+          end else begin
+            irq_enable_q <= command_wdata_q[12:8];
+          end
+        end
         ADDR_ITERATIONS:  iterations_q <= command_wdata_q[3:0];
         default:          ;
       endcase
@@ -279,7 +292,7 @@
       irq <= 1'b0;
     end else begin
       sticky_q <= (sticky_q & ~clear) | events;
-      irq <= |(sticky_q & irq_enable_q);
+      irq <= |(sticky_q & irq_enable_q) | irq_test_q;
     end
   end
 
--- a/tb/irq_test_checks.svh
+++ b/tb/irq_test_checks.svh
@@ -0,0 +1,443 @@
+  localparam logic [31:0] IRQ_KEY = 32'hA500_0000;
+  localparam logic [31:0] IRQ_TEST = 32'h0000_8000;
+  localparam int OTHER_REGISTERS = 9;
+
+  task automatic write_irq_test(bit value);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_KEY | (value ? IRQ_TEST : 32'h0));
+  endtask
+
+  // registers that irq_test must leave alone
+
+  logic [31:0] other_values [OTHER_REGISTERS];
+
+  function automatic logic [13:0] other_address(int index);
+    case (index)
+      0: return ADDR_ID;
+      1: return ADDR_CTRL;
+      2: return ADDR_STATUS;
+      3: return ADDR_ITERATIONS;
+      4: return ADDR_LOADING;
+      5: return ADDR_PIVOT_FLOOR;
+      6: return ADDR_CELL_COUNT;
+      7: return ADDR_DICT_PEAK;
+      default: return ADDR_BATCH;
+    endcase
+  endfunction
+
+  task automatic keep_other_registers();
+    for (int i = 0; i < OTHER_REGISTERS; i++) begin
+      reg_read(other_address(i), other_values[i]);
+    end
+  endtask
+
+  task automatic compare_other_registers(string what);
+    logic [31:0] data;
+    for (int i = 0; i < OTHER_REGISTERS; i++) begin
+      reg_read(other_address(i), data);
+      if (data !== other_values[i]) begin
+        fail($sformatf("%s: register %h reads %h, %h before", what, other_address(i), data, other_values[i]));
+      end
+    end
+  endtask
+
+  task automatic expect_irq_edge_count(string what, int rises, int falls);
+    if (irq_rises.size() != rises || irq_falls.size() != falls) begin
+      fail($sformatf("%s: irq rose %0d times and fell %0d times, expected %0d and %0d", what, irq_rises.size(),
+                     irq_falls.size(), rises, falls));
+    end
+  endtask
+
+  // aimed keyed writes
+
+  function automatic longint unsigned next_aim();
+    longint unsigned aim;
+    aim = aim_origin;
+    while (aim < cycle + 8) aim += phase_period;
+    return aim;
+  endfunction
+
+  // irq must move once, in the cycle in which it shows a write-one-to-clear aimed at the same point
+  task automatic aimed_irq_test(bit value, string what);
+    longint unsigned aim;
+    longint unsigned none [$];
+    logic [31:0] unused;
+    aim = next_aim();
+    forget_irq_edges();
+    aimed_access(aim, 1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | (value ? IRQ_TEST : 32'h0), unused);
+    expect_irq(value);
+    if (value) begin
+      expect_irq_edges(what, '{aim + access_lag}, none);
+    end else begin
+      expect_irq_edges(what, none, '{aim + access_lag});
+    end
+  endtask
+
+  // clk edges from the fall of rst_n to the edge at which irq falls
+  task automatic core_reset_with_irq(string what, int cycles);
+    longint unsigned fallen;
+    int edges;
+    if (irq !== 1'b1) begin
+      fail($sformatf("%s: irq is %b before the reset", what, irq));
+    end
+    edges = 0;
+    @(negedge clk);
+    fork
+      pulse_core_reset(cycles);
+      begin
+        @(negedge rst_n);
+        fallen = cycle;
+        @(negedge clk);
+        while (irq === 1'b1 && cycle - fallen < 20) @(negedge clk);
+        edges = int'(cycle - fallen);
+      end
+    join
+    if (edges != 3) begin
+      fail($sformatf("%s: irq fell at clk edge %0d after rst_n fell, expected the third", what, edges));
+    end
+  endtask
+
+  // writes to IRQ_ENABLE, each read back
+  task automatic irq_enable_writes(string what, logic [31:0] writes [$], logic [31:0] reads [$]);
+    logic [31:0] data;
+    foreach (writes[i]) begin
+      reg_write(ADDR_IRQ_ENABLE, writes[i]);
+      reg_read(ADDR_IRQ_ENABLE, data);
+      if (data !== reads[i]) begin
+        fail($sformatf("%s: IRQ_ENABLE reads %h after a write of %h, expected %h", what, data, writes[i], reads[i]));
+      end
+    end
+  endtask
+
+  // field, key and read-back, on an idle engine with every sticky bit clear
+
+  task automatic check_irq_test_register();
+    logic [31:0] data;
+    logic [31:0] enables;
+    logic [31:0] writes [$];
+    logic [31:0] reads [$];
+    logic [13:0] refused [3];
+    bit error;
+    int outcome;
+    logic [7:0] near [11] = '{8'h00, 8'hFF, 8'h5A, 8'hA4, 8'hA7, 8'hA1, 8'hAD, 8'hB5, 8'h85, 8'hE5, 8'h25};
+
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+    keep_other_registers();
+
+    // keyed set, read back and clear
+    forget_irq_edges();
+    irq_enable_writes("keyed set", '{IRQ_KEY | IRQ_TEST}, '{IRQ_TEST});
+    expect_irq(1'b1);
+    compare_other_registers("irq_test set");
+    irq_enable_writes("keyed clear", '{IRQ_KEY}, '{32'h0});
+    expect_irq(1'b0);
+    expect_irq_edge_count("irq_test set and cleared", 1, 1);
+
+    // keyed writes leave the enables
+    irq_enable_writes("keyed writes",
+                      '{32'h0000_1500, 32'hA5FF_FFFF, 32'hA500_8A00, 32'hA5FF_7FFF, 32'h0, 32'hA500_9F00},
+                      '{32'h1500, 32'h9500, 32'h9500, 32'h1500, 32'h0, IRQ_TEST});
+    expect_irq(1'b1);
+
+    // unkeyed writes leave irq_test at 1 with bit 15 at 0, and at 0 with bit 15 at 1
+    foreach (near[i]) begin
+      enables = 32'((i * 7 + 3) % 32) << 8;
+      writes.push_back({near[i], 24'h0} | enables);
+      reads.push_back(IRQ_TEST | enables);
+    end
+    writes.push_back(32'h00A5_0300);
+    reads.push_back(32'h8300);
+    writes.push_back(32'h0000_60A5);
+    reads.push_back(IRQ_TEST);
+    writes.push_back(IRQ_KEY);
+    reads.push_back(32'h0);
+    foreach (near[i]) begin
+      enables = 32'((i * 5 + 1) % 32) << 8;
+      writes.push_back({near[i], 24'h0} | IRQ_TEST | enables);
+      reads.push_back(enables);
+    end
+    writes.push_back(32'hFFFF_FFFF);
+    reads.push_back(32'h1F00);
+    writes.push_back(32'hFFFF_EFFF);
+    reads.push_back(32'h0F00);
+    writes.push_back(32'h00A5_8000);
+    reads.push_back(32'h0);
+    forget_irq_edges();
+    irq_enable_writes("unkeyed writes", writes, reads);
+    expect_irq(1'b0);
+    expect_irq_edge_count("unkeyed writes and one keyed clear", 0, 1);
+
+    // the key on every other register, on refused writes and on a read
+    forget_irq_edges();
+    for (int i = 0; i < OTHER_REGISTERS; i++) begin
+      reg_write(other_address(i), IRQ_KEY | IRQ_TEST | (other_values[i] & 32'h7FFF));
+    end
+    refused = '{14'h000A, 14'h0013, ADDR_DICT + 14'h3};
+    foreach (refused[i]) begin
+      reg_refused(1'b1, refused[i], IRQ_KEY | IRQ_TEST);
+    end
+    reg_access(1'b0, ADDR_IRQ_ENABLE, IRQ_KEY | IRQ_TEST, data, error, outcome);
+    if (outcome != ACCESS_DONE || error || data !== 32'h0) begin
+      fail($sformatf("read of IRQ_ENABLE with the key on reg_wdata: outcome %0d err %b data %h", outcome, error,
+                     data));
+    end
+    reg_expect(ADDR_LOADING, IRQ_TEST | {16'h0, case_loading[0]});
+    reg_expect(ADDR_PIVOT_FLOOR, IRQ_TEST | {16'h0, case_floor[0]});
+    reg_write(ADDR_LOADING, {16'h0, case_loading[0]});
+    reg_write(ADDR_PIVOT_FLOOR, {16'h0, case_floor[0]});
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
+    compare_other_registers("the key on other addresses");
+    expect_irq(1'b0);
+    expect_irq_edge_count("the key on other addresses", 0, 0);
+  endtask
+
+  // irq with irq_test alone, with sticky bits, and with their clears
+
+  task automatic check_irq_test_sticky();
+    longint unsigned pushed;
+    longint unsigned none [$];
+    int target;
+
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+    aimed_irq_test(1'b1, "keyed set aimed");
+    reg_expect(ADDR_STATUS, 32'h0000_0002);
+    aimed_irq_test(1'b0, "keyed clear aimed");
+
+    // a cell with irq_test at 1: its bit is set and irq does not move
+    write_irq_test(1'b1);
+    expect_irq(1'b1);
+    forget_irq_edges();
+    target = results_received + 1;
+    pushed = cycle + 8;
+    push_cell(pushed);
+    cell_result(pushed, target);
+    expect_irq(1'b1);
+    expect_irq_edges("a cell with irq_test at 1", none, none);
+    reg_expect(ADDR_STATUS, 32'h0000_0102);
+
+    // pending and not enabled, then enabled
+    write_irq_test(1'b0);
+    expect_irq(1'b0);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0100);
+    expect_irq(1'b1);
+    forget_irq_edges();
+    irq_enable_writes("irq_test with an enabled bit pending", '{IRQ_KEY | IRQ_TEST, IRQ_KEY, IRQ_KEY | IRQ_TEST},
+                      '{32'h8100, 32'h0100, 32'h8100});
+    expect_irq(1'b1);
+    expect_irq_edges("irq_test with an enabled bit pending", none, none);
+
+    // the bit and its enable cleared while irq_test holds irq
+    reg_write(ADDR_STATUS, 32'h100);
+    reg_expect(ADDR_STATUS, 32'h0000_0002);
+    irq_enable_writes("enables cleared with irq_test at 1", '{32'h0}, '{IRQ_TEST});
+    expect_irq(1'b1);
+    expect_irq_edges("the bit and its enable cleared with irq_test at 1", none, none);
+    aimed_irq_test(1'b0, "keyed clear aimed after the bit was cleared");
+  endtask
+
+  // keyed writes and clears aimed around the cycle at whose end cell_done is set
+
+  task automatic check_irq_test_meetings();
+    logic [31:0] data;
+    longint unsigned seen;
+    longint unsigned none [$];
+    string what;
+
+    // irq rises with whichever comes first
+    for (int offset = -1; offset <= 1; offset++) begin
+      what = $sformatf("irq_test set %0d cycles after cell_done", offset);
+      reg_write(ADDR_IRQ_ENABLE, 32'h0100);
+      meet_cell(offset, 1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | IRQ_TEST, data, seen);
+      expect_irq(1'b1);
+      expect_irq_edges(what, '{offset < 0 ? seen - 1 : seen}, none);
+      reg_expect(ADDR_IRQ_ENABLE, 32'h8100);
+      status_bit(STATUS_CELL_DONE, 1'b1);
+      write_irq_test(1'b0);
+      expect_irq(1'b1);
+      reg_write(ADDR_STATUS, STATUS_STICKY);
+      expect_irq(1'b0);
+    end
+
+    // a clear ahead of the event drops irq for one cycle
+    for (int offset = -1; offset <= 1; offset++) begin
+      what = $sformatf("irq_test cleared %0d cycles after cell_done", offset);
+      reg_write(ADDR_IRQ_ENABLE, 32'h0100);
+      write_irq_test(1'b1);
+      expect_irq(1'b1);
+      meet_cell(offset, 1'b1, ADDR_IRQ_ENABLE, IRQ_KEY, data, seen);
+      expect_irq(1'b1);
+      if (offset < 0) begin
+        expect_irq_edges(what, '{seen}, '{seen - 1});
+      end else begin
+        expect_irq_edges(what, none, none);
+      end
+      reg_expect(ADDR_IRQ_ENABLE, 32'h0100);
+      status_bit(STATUS_CELL_DONE, 1'b1);
+      reg_write(ADDR_STATUS, STATUS_STICKY);
+      expect_irq(1'b0);
+    end
+
+    // write-one-to-clear of cell_done around its event, with irq_test at 1
+    write_irq_test(1'b1);
+    for (int offset = -1; offset <= 1; offset++) begin
+      what = $sformatf("cell_done cleared %0d cycles after it is set, irq_test at 1", offset);
+      meet_cell(offset, 1'b1, ADDR_STATUS, 32'h100, data, seen);
+      expect_irq(1'b1);
+      expect_irq_edges(what, none, none);
+      status_bit(STATUS_CELL_DONE, offset <= 0);
+      reg_write(ADDR_STATUS, STATUS_STICKY);
+    end
+    reg_expect(ADDR_IRQ_ENABLE, 32'h8100);
+    write_irq_test(1'b0);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+  endtask
+
+  // each reset alone, and the first access after it
+
+  task automatic check_irq_test_resets();
+    logic [31:0] data;
+    bit error;
+    int outcome;
+    int handshake;
+    int first;
+    int changes;
+    bit value;
+    int done_before;
+    int done_after;
+    longint unsigned start;
+
+    // reg_rst_n in every cycle of a keyed write, while two cells run; framing_error and batch_done stay clear
+    reg_write(ADDR_IRQ_ENABLE, 32'h1200);
+    forget_irq_edges();
+    first = results_received;
+    send_cell(0, 0);
+    send_cell(0, 1);
+    value = 1'b0;
+    changes = 0;
+    for (int k = 0; k < 16; k++) begin
+      fork
+        reg_access(1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | (value ? 32'h0 : IRQ_TEST) | 32'h0D00, data, error, outcome);
+        begin
+          @(request_raised);
+          repeat (k) @(posedge reg_clk);
+          pulse_reg_reset(4 + k % 3);
+        end
+      join
+      repeat (3) @(posedge reg_clk);
+      reg_read(ADDR_IRQ_ENABLE, data);
+      if (data !== 32'h1200 && data !== (32'h1200 | IRQ_TEST)) begin
+        fail($sformatf("keyed write with reg_rst_n at cycle %0d left IRQ_ENABLE at %h", k, data));
+      end
+      if (outcome == ACCESS_DONE && !error && data[15] === value) begin
+        fail($sformatf("keyed write with reg_rst_n at cycle %0d was acknowledged but not done", k));
+      end
+      if (data[15] !== value) changes++;
+      value = data[15];
+      expect_irq(value);
+    end
+    $display("keyed writes cut by reg_rst_n: %0d of 16 done", changes);
+    wait_results(first + 2, 2 * cell_budget(case_iterations[0]));
+    status_bit(STATUS_CELL_DONE, 1'b1);
+    expect_irq(value);
+    expect_irq_edge_count("keyed writes cut by reg_rst_n", (changes + 1) / 2, changes / 2);
+    reg_write(ADDR_STATUS, STATUS_STICKY);
+
+    // reg_rst_n alone keeps irq_test
+    write_irq_test(1'b1);
+    expect_irq(1'b1);
+    forget_irq_edges();
+    pulse_reg_reset(4);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h9200);
+    expect_irq(1'b1);
+    expect_irq_edge_count("irq_test across a register reset", 0, 0);
+    pulse_reg_reset(4);
+    write_irq_test(1'b0);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h1200);
+    expect_irq(1'b0);
+    pulse_reg_reset(4);
+    write_irq_test(1'b1);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h9200);
+    expect_irq(1'b1);
+    pulse_reg_reset(5);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_TEST);
+    expect_irq(1'b1);
+    expect_irq_edge_count("first accesses after register resets", 1, 1);
+
+    // rst_n in mid-traffic, with irq from irq_test alone
+    sink_ready_percent = 50;
+    forget_irq_edges();
+    first = results_received;
+    send_cell(0, 2);
+    send_cell(0, 3);
+    start = cycle;
+    while ((source_queue.size() > 0 || sink_beat < 40) && results_received == first &&
+           cycle - start < 3 * cell_budget(case_iterations[0])) begin
+      @(negedge clk);
+    end
+    if (source_queue.size() > 0 || results_received != first) begin
+      fail("the core reset with irq_test set did not meet a running cell and a streaming result");
+    end
+    core_reset_with_irq("core reset in mid-traffic", 6);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
+    sink_ready_percent = 100;
+    expect_irq(1'b0);
+    expect_irq_edge_count("core reset in mid-traffic", 0, 1);
+
+    // a keyed set as the first access after rst_n, and rst_n again
+    pulse_core_reset(10);
+    write_irq_test(1'b1);
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_TEST);
+    expect_irq(1'b1);
+    core_reset_with_irq("core reset with irq_test set", 10);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+
+    // rst_n in every cycle of a keyed write: done before the reset and cleared by it, or done after it
+    start = cycle;
+    reg_read(ADDR_IRQ_ENABLE, data);
+    handshake = int'(cycle - start) + 4;
+    done_before = 0;
+    done_after = 0;
+    for (int k = 0; k < handshake; k++) begin
+      fork
+        reg_access(1'b1, ADDR_IRQ_ENABLE, IRQ_KEY | IRQ_TEST | 32'h1F00, data, error, outcome);
+        begin
+          @(request_raised);
+          repeat (k) @(posedge clk);
+          pulse_core_reset(5);
+        end
+      join
+      if (outcome != ACCESS_DONE || error) begin
+        fail($sformatf("keyed write with rst_n at cycle %0d: outcome %0d err %b", k, outcome, error));
+      end
+      reg_read(ADDR_IRQ_ENABLE, data);
+      if (data !== 32'h0 && data !== IRQ_TEST) begin
+        fail($sformatf("keyed write with rst_n at cycle %0d left IRQ_ENABLE at %h", k, data));
+      end
+      expect_irq(data[15]);
+      if (data[15]) begin
+        done_after++;
+        write_irq_test(1'b0);
+        expect_irq(1'b0);
+      end else begin
+        done_before++;
+      end
+    end
+    $display("keyed writes cut by rst_n: %0d done before the reset, %0d after it", done_before, done_after);
+    if (done_before == 0 || done_after == 0) begin
+      fail($sformatf("keyed writes cut by rst_n: none done %s the reset", done_before > 0 ? "after" : "before"));
+    end
+  endtask
+
+  task automatic check_irq_test();
+    configure(0);
+    load_dictionary(0);
+    check_irq_test_register();
+    calibrate_aim();
+    check_irq_test_sticky();
+    check_irq_test_meetings();
+    check_irq_test_resets();
+  endtask
--- a/tb/doa_engine_tb.sv
+++ b/tb/doa_engine_tb.sv
@@ -933,6 +933,7 @@
   endtask
 
   `include "batch_checks.svh"
+  `include "irq_test_checks.svh"
 
   // runs
 
@@ -1374,6 +1375,7 @@
     status_bit(STATUS_FRAMING_ERROR, 1'b0);
     reg_expect(ADDR_CELL_COUNT, 1);
     check_batches();
+    check_irq_test();
 
     // test mode with scan_en low: each reset net goes straight to the logic
     test_mode = 1'b1;
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -176,7 +176,7 @@
      - IRQ_ENABLE
      - RW
      - 0x0
-     - [12:8] enables for the sticky STATUS bits
+     - [12:8] enables for the sticky STATUS bits; [15] irq_test, written only by a keyed write
    * - 0x0004
      - ITERATIONS
      - RW
@@ -213,7 +213,7 @@
      - kept
      - dictionary entry of bin k, channel c at 0x1000 + 16k + c; [15:0] I, [31:16] Q
 
-Release 1.2 adds BATCH, STATUS.batch_done and its enable IRQ_ENABLE[12] to release 1.1 as an ECO on the 1.1 layout. Every other register, port and timing is as in 1.1.
+Release 1.2 adds BATCH, STATUS.batch_done and its enable IRQ_ENABLE[12] to release 1.1 as an ECO on the 1.1 layout, and release 1.4 adds irq_test at IRQ_ENABLE[15] as an ECO on the 1.3 layout. Every other register, port and timing is as in 1.1.
 
 Unused bits read as 0 and ignore writes. Writes to RO registers are ignored without an error. An access to an address outside the table is acknowledged with reg_err = 1, reads 0 and changes nothing.
 
@@ -225,7 +225,11 @@
 
 The batch count lets the host take one interrupt for a batch of cells. It counts the cells whose STATUS.cell_done is set while BATCH is not 0. STATUS.batch_done is set in the same cycle as STATUS.cell_done for the cell that completes BATCH cells since the count last restarted, and the count restarts at that cell. The count also restarts at every write to BATCH, whatever the value written, and at rst_n. reg_rst_n alone leaves both BATCH and the count as they are. While BATCH is 0 the count stays at 0 and batch_done is never set. With BATCH at 1 every cell sets batch_done, and with BATCH at 255 every 255th cell does. The count itself cannot be read.
 
-irq is 1 while any of STATUS[12:8] is set together with its bit in IRQ_ENABLE[12:8]. It is registered on clk, so it follows the STATUS bits and IRQ_ENABLE by one cycle, and it falls one cycle after the write that clears the last such bit or enable.
+irq is 1 while irq_test is 1, and while any of STATUS[12:8] is set together with its bit in IRQ_ENABLE[12:8]. It is registered on clk, so it follows the STATUS bits, the enables and irq_test by one cycle, and it falls one cycle after the write that clears the last such bit, enable or irq_test.
+
+irq_test lets the SoC test the interrupt line from the engine's irq flop onwards without waiting for a cell event. It is written only by a keyed write, which is a write to IRQ_ENABLE whose bits 31:24 hold the key 0xA5. A keyed write loads irq_test from bit 15 and leaves the enables as they are. Any other write to IRQ_ENABLE loads the enables from bits 12:8 and leaves irq_test. The enables and irq_test therefore need no read-modify-write, and a write of all ones sets every enable and leaves irq_test at 0. The key has no meaning in a read or in a write to another address. irq_test resets to 0 with rst_n and keeps its value through a reset of reg_rst_n alone. It sets no STATUS bit and changes no other register.
+
+A keyed write executed in clk cycle N loads irq_test at the end of cycle N, and irq takes the new value at the end of cycle N+1. That is the edge at which irq follows a write to the enables or a write-one-to-clear executed in cycle N, and a sticky bit set at the end of cycle N.
 
 Cells and the dictionary
 ------------------------
@@ -258,6 +262,12 @@
      - Refused with reg_err = 1 while STATUS.busy is 1, with or without dict_lock. With ITERATIONS = 0 a finished cell waiting to post its result has STATUS.busy at 0, and a DICT access is then accepted if dict_lock is 1. The waiting cell no longer reads the dictionary, and no cell can start while dict_lock is 1.
    * - write-one-to-clear of a STATUS bit in the cycle of its event
      - The bit stays set.
+   * - keyed write that sets irq_test, executed in the clk cycle at whose end a sticky STATUS bit is set
+     - The bit is set, and irq is 1 from the end of the next cycle, whether the bit is enabled or not.
+   * - keyed write that clears irq_test, executed in the clk cycle at whose end an enabled sticky STATUS bit is set
+     - irq stays 1 without a gap. If the bit is set one cycle later instead, irq is 0 for exactly one cycle.
+   * - keyed write and a write-one-to-clear
+     - They never meet in one cycle, because requests are executed one at a time. A write-one-to-clear while irq_test is 1 clears its bits as usual, in the cycle of their events too, and irq stays 1.
    * - read of STATUS or CELL_COUNT in the cycle of an event
      - The value from before the event.
    * - CELL_COUNT at 0xFFFF when a cell is done
@@ -288,9 +298,9 @@
    * - Event
      - Behaviour
    * - rst_n alone
-     - The cell in progress is abandoned. Snapshot buffers empty, s_axis_tready and m_axis_tvalid fall, irq falls, and every clk-domain register except the register handshake takes its reset value. CELL_COUNT, BATCH and the batch count return to 0. SRAM contents are kept, but STATUS.dict_loaded falls and DICT_PEAK returns to 0, so the dictionary must be written again under dict_lock before the next cell. A register request that the core had already taken completes with its own acknowledge and data. A request that arrives during the reset waits without an acknowledge until the core's reset has been released.
+     - The cell in progress is abandoned. Snapshot buffers empty, s_axis_tready and m_axis_tvalid fall, irq falls, and every clk-domain register except the register handshake takes its reset value. CELL_COUNT, BATCH, the batch count and irq_test return to 0. irq falls at the third clk edge after rst_n falls, as given below, even while irq_test is 1. SRAM contents are kept, but STATUS.dict_loaded falls and DICT_PEAK returns to 0, so the dictionary must be written again under dict_lock before the next cell. A register request that the core had already taken completes with its own acknowledge and data. A request that arrives during the reset waits without an acknowledge until the core's reset has been released.
    * - reg_rst_n alone
-     - Only the reg_clk front end and the clk-domain half of the handshake reset, and the engine keeps running. BATCH, the batch count and STATUS keep their values. A request already taken by the core completes there and its acknowledge is dropped. A request not yet taken is discarded.
+     - Only the reg_clk front end and the clk-domain half of the handshake reset, and the engine keeps running. BATCH, the batch count, STATUS and IRQ_ENABLE with irq_test keep their values. A request already taken by the core completes there and its acknowledge is dropped. A request not yet taken is discarded.
    * - both
      - Either order of release is legal and ends in the reset state of both domains.
 
