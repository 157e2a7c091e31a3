URGENT_HOLD takes the urgency of two cycles before, one cycle late
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -80,6 +80,7 @@
   logic                     refused;
 
   logic                     urgent_q;
+  logic                     urgent_q2;
   logic [COUNTERS-1:0]      event_q;
   logic [5:0]               lanes_q;
   logic                     clear_counters;
@@ -186,8 +187,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       urgent_q <= 1'b0;
+      urgent_q2 <= 1'b0;
     end else begin
       urgent_q <= urgent_waiting;
+      urgent_q2 <= urgent_q;
     end
   end
 
@@ -196,7 +199,7 @@
       event_q <= '0;
       lanes_q <= '0;
     end else begin
-      event_q <= {ev_intake_stall & urgent_q, ev_credit_stall, ev_intake_stall, ev_urgent,
+      event_q <= {ev_intake_stall & urgent_q2, ev_credit_stall, ev_intake_stall, ev_urgent,
                   ev_lanes_valid, ev_issue, ev_direct, ev_alloc, ev_join, ev_merge,
                   ev_outcome} & {COUNTERS{count_bit}};
       lanes_q <= ev_lanes;
