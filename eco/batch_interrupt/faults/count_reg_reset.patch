deliberate test bug: the batch count restarts while reg_rst_n holds the register handshake in reset, where a reset
of reg_rst_n alone must keep BATCH and the count, so a batch across a register reset ends late

--- a/build/eco/src/rtl/reg_backend.sv
+++ b/build/eco/src/rtl/reg_backend.sv
@@ -317,7 +317,7 @@
         batch_q <= command_wdata_q[7:0];
       end
 
-      if (batch_write | batch_done) begin
+      if (batch_write | batch_done | ~handshake_rst_sync_n) begin
         batch_count_q <= 8'd0;
       end else if (batch_counting) begin
         batch_count_q <= batch_count_q + 8'd1;
