deliberate test bug: irq takes irq_test in the cycles of the core reset, as a term ORed into irq's data input
without the register's own reset would, so irq falls one clk edge late when rst_n meets irq_test at 1

--- a/build/eco/src/rtl/reg_backend.sv
+++ b/build/eco/src/rtl/reg_backend.sv
@@ -289,7 +289,7 @@
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       sticky_q <= 5'd0;
-      irq <= 1'b0;
+      irq <= irq_test_q;
     end else begin
       sticky_q <= (sticky_q & ~clear) | events;
       irq <= |(sticky_q & irq_enable_q) | irq_test_q;
