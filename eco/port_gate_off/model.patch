--- a/model/wfu_ref_pkg.sv
+++ b/model/wfu_ref_pkg.sv
@@ -10,7 +10,7 @@
   localparam int SETS_MAX = 32;
   localparam int POOLS = WAYS * SETS;
   localparam int CREDITS = 8;
-  localparam int REVISION = 1;
+  localparam int REVISION = 3;
 
   // latency, in clk cycles from the acceptance of the outcome
   localparam int IDLE_POOL_LATENCY = 11;
@@ -520,6 +520,7 @@
   localparam logic [31:0] CTRL_INTAKE_EN = 32'h1;
   localparam logic [31:0] CTRL_ISSUE_EN = 32'h2;
   localparam logic [31:0] CTRL_COUNT_EN = 32'h4;
+  localparam logic [31:0] CTRL_PORT_GATE_OFF = 32'h8;
   localparam logic [31:0] BIST_START = 32'h1;
   localparam logic [31:0] BIST_RUNNING = 32'h100;
   localparam logic [31:0] BIST_DONE = 32'h200;
@@ -557,7 +558,7 @@
   // bits that read back what was written
   function automatic logic [31:0] reg_stored_bits(logic [11:0] address);
     case (address)
-      REG_CTRL: return 32'h7;
+      REG_CTRL: return 32'hF;
       REG_AGE: return 32'h3F;
       default: return 32'h0;
     endcase
