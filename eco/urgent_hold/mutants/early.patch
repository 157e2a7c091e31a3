URGENT_HOLD takes the urgency of the same cycle, one cycle early
--- a/rtl/wfu_regs.sv
+++ b/rtl/wfu_regs.sv
@@ -196,7 +196,7 @@
       event_q <= '0;
       lanes_q <= '0;
     end else begin
-      event_q <= {ev_intake_stall & urgent_q, ev_credit_stall, ev_intake_stall, ev_urgent,
+      event_q <= {ev_intake_stall & urgent_waiting, ev_credit_stall, ev_intake_stall, ev_urgent,
                   ev_lanes_valid, ev_issue, ev_direct, ev_alloc, ev_join, ev_merge,
                   ev_outcome} & {COUNTERS{count_bit}};
       lanes_q <= ev_lanes;
