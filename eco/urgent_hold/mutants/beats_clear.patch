a hold in the cycle of a CLEAR write keeps URGENT_HOLD from clearing
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -218,7 +218,7 @@
     );
 
     always_ff @(posedge counter_clk) begin
-      if (rst || clear_counters) begin
+      if (rst || (clear_counters && !(i == 10 && event_q[i]))) begin
         value <= '0;
       end else if (event_q[i]) begin
         value <= value + increment;
