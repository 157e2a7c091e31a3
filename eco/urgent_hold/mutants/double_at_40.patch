URGENT_HOLD counts two for its 41st event, one too high from then on
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -221,7 +221,7 @@
       if (rst || clear_counters) begin
         value <= '0;
       end else if (event_q[i]) begin
-        value <= value + increment;
+        value <= value + ((i == COUNTERS - 1 && value == 32'd40) ? 32'd2 : increment);
       end
     end
 
