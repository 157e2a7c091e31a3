--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -45,8 +45,9 @@
   input  logic [7:0]  bist_fail
 );
 
-  localparam int COUNTERS = 10;
+  localparam int COUNTERS = 11;
   localparam int LANES_COUNTER = 6;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [5:0] AGE_RESET = 6'd32;
 
   // word addresses
@@ -58,7 +59,7 @@
   localparam logic [9:0] PARAMS = 10'h005;
   localparam logic [9:0] COUNTER_BASE = 10'h010;
 
-  localparam logic [31:0] PARAMS_VALUE = {12'd0, 4'(CREDITS), 8'(SETS), 8'(4 * SETS)};
+  localparam logic [31:0] PARAMS_VALUE = {4'd0, REVISION, 4'd0, 4'(CREDITS), 8'(SETS), 8'(4 * SETS)};
 
   logic                     req_sync;
   logic                     armed;
@@ -78,6 +79,7 @@
   logic                     start_allowed;
   logic                     refused;
 
+  logic                     urgent_q;
   logic [COUNTERS-1:0]      event_q;
   logic [5:0]               lanes_q;
   logic                     clear_counters;
@@ -180,13 +182,23 @@
   // counters
   assign clear_counters = write_ok && word == CLEAR && wdata[0];
 
+  // urgency term of the intake rule, one cycle behind like br_ready
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      urgent_q <= 1'b0;
+    end else begin
+      urgent_q <= urgent_waiting;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       event_q <= '0;
       lanes_q <= '0;
     end else begin
-      event_q <= {ev_credit_stall, ev_intake_stall, ev_urgent, ev_lanes_valid, ev_issue,
-                  ev_direct, ev_alloc, ev_join, ev_merge, ev_outcome} & {COUNTERS{count_bit}};
+      event_q <= {ev_intake_stall & urgent_q, ev_credit_stall, ev_intake_stall, ev_urgent,
+                  ev_lanes_valid, ev_issue, ev_direct, ev_alloc, ev_join, ev_merge,
+                  ev_outcome} & {COUNTERS{count_bit}};
       lanes_q <= ev_lanes;
     end
   end
