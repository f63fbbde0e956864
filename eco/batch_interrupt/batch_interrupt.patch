--- a/rtl/reg_backend.sv
+++ b/rtl/reg_backend.sv
@@ -49,18 +49,24 @@
   localparam logic [13:0] ADDR_PIVOT_FLOOR = 14'h0006;
   localparam logic [13:0] ADDR_CELL_COUNT  = 14'h0007;
   localparam logic [13:0] ADDR_DICT_PEAK   = 14'h0008;
+  localparam logic [13:0] ADDR_BATCH       = 14'h0009;
   localparam logic [7:0]  LANE_COUNT       = 8'(LANES);
 
   logic        write;
   logic [1:0]  ctrl_q;
-  logic [3:0]  irq_enable_q;
+  logic [4:0]  irq_enable_q;
   logic [3:0]  iterations_q;
   logic [15:0] loading_q;
   logic [15:0] pivot_floor_q;
   logic [15:0] cell_count_q;
-  logic [3:0]  sticky_q;
-  logic [3:0]  events;
-  logic [3:0]  clear;
+  logic [7:0]  batch_q;
+  logic [7:0]  batch_count_q;
+  logic        batch_write;
+  logic        batch_counting;
+  logic        batch_done;
+  logic [4:0]  sticky_q;
+  logic [4:0]  events;
+  logic [4:0]  clear;
   logic [31:0] status;
   logic [31:0] read_value;
 
@@ -98,7 +104,7 @@
 
   assign capture = req_sync & ~captured_q & ~waiting_q & ~cross_ack & ~dict_outstanding_q & ~dict_req;
   assign execute = captured_q & rst_sync_n;
-  assign register_hit = command_addr_q <= ADDR_DICT_PEAK;
+  assign register_hit = command_addr_q <= ADDR_BATCH;
   assign dict_hit = command_addr_q[13:11] == 3'b010;
   assign dict_done = waiting_q & dict_ack;
   assign dict_abandoned = waiting_q & ~dict_ack & ~rst_sync_n;
@@ -126,12 +132,13 @@
       ADDR_ID:          read_value = {24'h444F41, LANE_COUNT};
       ADDR_CTRL:        read_value = {30'd0, cfg_dict_lock, cfg_enable};
       ADDR_STATUS:      read_value = status;
-      ADDR_IRQ_ENABLE:  read_value = {20'd0, irq_enable_q, 8'd0};
+      ADDR_IRQ_ENABLE:  read_value = {19'd0, irq_enable_q, 8'd0};
       ADDR_ITERATIONS:  read_value = {28'd0, cfg_iterations};
       ADDR_LOADING:     read_value = {16'd0, cfg_loading};
       ADDR_PIVOT_FLOOR: read_value = {16'd0, cfg_pivot_floor};
       ADDR_CELL_COUNT:  read_value = {16'd0, cell_count_q};
       ADDR_DICT_PEAK:   read_value = {16'd0, dict_peak};
+      ADDR_BATCH:       read_value = {24'd0, batch_q};
       default:          read_value = 32'd0;
     endcase
   end
@@ -212,19 +219,19 @@
 
   // configuration and status registers, reset with the core
   assign write = execute & command_we_q;
-  assign events = {evt_saturated, evt_pivot_clamped, evt_framing_error, evt_cell_done};
-  assign clear = (write & (command_addr_q == ADDR_STATUS)) ? command_wdata_q[11:8] : 4'd0;
-  assign status = {20'd0, sticky_q, 5'd0, result_pending, dict_loaded, core_busy};
+  assign events = {batch_done, evt_saturated, evt_pivot_clamped, evt_framing_error, evt_cell_done};
+  assign clear = (write & (command_addr_q == ADDR_STATUS)) ? command_wdata_q[12:8] : 5'd0;
+  assign status = {19'd0, sticky_q, 5'd0, result_pending, dict_loaded, core_busy};
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       ctrl_q <= 2'd0;
-      irq_enable_q <= 4'd0;
+      irq_enable_q <= 5'd0;
       iterations_q <= 4'd4;
     end else if (write) begin
       case (command_addr_q)
         ADDR_CTRL:        ctrl_q <= command_wdata_q[1:0];
-        ADDR_IRQ_ENABLE:  irq_enable_q <= command_wdata_q[11:8];
+        ADDR_IRQ_ENABLE:  irq_enable_q <= command_wdata_q[12:8];
         ADDR_ITERATIONS:  iterations_q <= command_wdata_q[3:0];
         default:          ;
       endcase
@@ -268,7 +275,7 @@
   // an event in the cycle of its write-one-to-clear keeps the bit set
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      sticky_q <= 4'd0;
+      sticky_q <= 5'd0;
       irq <= 1'b0;
     end else begin
       sticky_q <= (sticky_q & ~clear) | events;
@@ -294,6 +301,30 @@
     end
   end
 
+  // batch count
+  // A write to BATCH in the cycle of a cell's event still judges that cell
+  // against the old batch, then restarts the count without it.
+  assign batch_write = write & (command_addr_q == ADDR_BATCH);
+  assign batch_counting = evt_cell_done & (batch_q != 8'd0);
+  assign batch_done = batch_counting & (batch_count_q + 8'd1 == batch_q);
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      batch_q <= 8'd0;
+      batch_count_q <= 8'd0;
+    end else begin
+      if (batch_write) begin
+        batch_q <= command_wdata_q[7:0];
+      end
+
+      if (batch_write | batch_done) begin
+        batch_count_q <= 8'd0;
+      end else if (batch_counting) begin
+        batch_count_q <= batch_count_q + 8'd1;
+      end
+    end
+  end
+
   assign cfg_enable = ctrl_q[0];
   assign cfg_dict_lock = ctrl_q[1];
   assign cfg_iterations = iterations_q;
