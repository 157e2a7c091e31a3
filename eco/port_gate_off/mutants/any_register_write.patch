PORT_GATE_OFF loads bit 3 of every register write, not only of CTRL writes
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -153,15 +153,21 @@
       intake_bit <= 1'b1;
       issue_bit <= 1'b1;
       count_bit <= 1'b1;
-      port_gate_off_bit <= 1'b0;
       age_limit <= AGE_RESET;
     end else if (write_ok && word == CTRL) begin
       intake_bit <= wdata[0];
       issue_bit <= wdata[1];
       count_bit <= wdata[2];
-      port_gate_off_bit <= wdata[3];
     end else if (write_ok && word == AGE) begin
       age_limit <= wdata[5:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      port_gate_off_bit <= 1'b0;
+    end else if (write_ok) begin
+      port_gate_off_bit <= wdata[3];
     end
   end
 
