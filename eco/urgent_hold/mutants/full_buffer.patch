URGENT_HOLD misses the holds while the intake buffer is full
--- a/rtl/wfu.sv
+++ b/rtl/wfu.sv
@@ -451,7 +451,7 @@
     .bist_start      (bist_start),
     .pools_live      (any_live),
     .issue_busy      (intake_busy | lookup_busy | commit_busy | output_busy),
-    .urgent_waiting  (urgent_waiting),
+    .urgent_waiting  (urgent_waiting & ~u_intake.full_next),
     .bist_busy       (bist_busy),
     .bist_done       (bist_done),
     .bist_fail       (bist_fail)
