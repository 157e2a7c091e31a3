PORT_GATE_OFF keeps its value through a core reset
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -153,7 +153,6 @@
       intake_bit <= 1'b1;
       issue_bit <= 1'b1;
       count_bit <= 1'b1;
-      port_gate_off_bit <= 1'b0;
       age_limit <= AGE_RESET;
     end else if (write_ok && word == CTRL) begin
       intake_bit <= wdata[0];
