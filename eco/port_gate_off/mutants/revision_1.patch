PARAMS.REVISION stays at 1
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -48,7 +48,7 @@
 
   localparam int COUNTERS = 11;
   localparam int LANES_COUNTER = 6;
-  localparam logic [3:0] REVISION = 4'd3;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [5:0] AGE_RESET = 6'd32;
 
   // word addresses
