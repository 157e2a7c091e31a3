PORT_GATE_OFF loads from write data bit 2 instead of bit 3
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -159,7 +159,7 @@
       intake_bit <= wdata[0];
       issue_bit <= wdata[1];
       count_bit <= wdata[2];
-      port_gate_off_bit <= wdata[3];
+      port_gate_off_bit <= wdata[2];
     end else if (write_ok && word == AGE) begin
       age_limit <= wdata[5:0];
     end
