PORT_GATE_OFF is 1 from reset on and never loads 0
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -153,13 +153,13 @@
       intake_bit <= 1'b1;
       issue_bit <= 1'b1;
       count_bit <= 1'b1;
-      port_gate_off_bit <= 1'b0;
+      port_gate_off_bit <= 1'b1;
       age_limit <= AGE_RESET;
     end else if (write_ok && word == CTRL) begin
       intake_bit <= wdata[0];
       issue_bit <= wdata[1];
       count_bit <= wdata[2];
-      port_gate_off_bit <= wdata[3];
+      port_gate_off_bit <= 1'b1;
     end else if (write_ok && word == AGE) begin
       age_limit <= wdata[5:0];
     end
