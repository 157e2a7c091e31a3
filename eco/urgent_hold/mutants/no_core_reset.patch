URGENT_HOLD keeps its count over a core reset
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -218,7 +218,7 @@
     );
 
     always_ff @(posedge counter_clk) begin
-      if (rst || clear_counters) begin
+      if ((rst && i != 10) || clear_counters) begin
         value <= '0;
       end else if (event_q[i]) begin
         value <= value + increment;
