CTRL reads COUNT_EN at bit 3 as well as at bit 2
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -130,7 +130,7 @@
       end
     end else begin
       case (word)
-        CTRL: read_value = {28'd0, port_gate_off_bit, count_bit, issue_bit, intake_bit};
+        CTRL: read_value = {28'd0, count_bit, count_bit, issue_bit, intake_bit};
         AGE: read_value = {26'd0, age_limit};
         STATUS: read_value = {29'd0, urgent_waiting, issue_busy, pools_live};
         BIST: read_value = {8'd0, bist_fail, 5'd0, refused, bist_done, bist_busy, 8'd0};
