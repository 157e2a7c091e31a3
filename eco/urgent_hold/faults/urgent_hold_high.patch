Deliberate test bug: URGENT_HOLD restarts at 1 after a reset or CLEAR, so that every read is one too high.

--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -219,7 +219,7 @@
 
     always_ff @(posedge counter_clk) begin
       if (rst || clear_counters) begin
-        value <= '0;
+        value <= 32'(i == COUNTERS - 1);
       end else if (event_q[i]) begin
         value <= value + increment;
       end
