URGENT_HOLD stops counting at 40
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -221,7 +221,7 @@
       if (rst || clear_counters) begin
         value <= '0;
       end else if (event_q[i]) begin
-        value <= value + increment;
+        value <= value + ((i == COUNTERS - 1 && value == 32'd40) ? 32'd0 : increment);
       end
     end
 
