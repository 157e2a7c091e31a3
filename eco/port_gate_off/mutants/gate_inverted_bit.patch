the port clock gate takes PORT_GATE_OFF inverted, so it stays open with the bit at 0
--- a/rtl/wfu_issue.sv
+++ b/rtl/wfu_issue.sv
@@ -118,7 +118,7 @@
 
   wfu_clock_gate u_port_clock_gate (
     .clk         (clk),
-    .enable      (o_valid | port_gate_off),
+    .enable      (o_valid | !port_gate_off),
     .test_enable (cg_test),
     .gated_clk   (port_clk)
   );
