example change for the ECO delta run: STATUS[3] reads 1 while the engine is idle, neither busy nor holding a
result

--- a/rtl/reg_backend.sv
+++ b/rtl/reg_backend.sv
@@ -221,7 +221,7 @@
   assign write = execute & command_we_q;
   assign events = {batch_done, evt_saturated, evt_pivot_clamped, evt_framing_error, evt_cell_done};
   assign clear = (write & (command_addr_q == ADDR_STATUS)) ? command_wdata_q[12:8] : 5'd0;
-  assign status = {19'd0, sticky_q, 5'd0, result_pending, dict_loaded, core_busy};
+  assign status = {19'd0, sticky_q, 4'd0, ~core_busy & ~result_pending, result_pending, dict_loaded, core_busy};
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
