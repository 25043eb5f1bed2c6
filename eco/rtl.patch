--- a/rtl/metric_lane.sv
+++ b/rtl/metric_lane.sv
@@ -103,9 +103,13 @@
   end
 
   // Eligibility
+  // A user with se_index 0 or a sweep with prb 0 has a zero rate, so that user
+  // has no place in the list
   logic eligible;
+  logic rate_nonzero;
 
-  assign eligible = capture_attached & (capture_group == sweep_group) & (|capture_queue);
+  assign rate_nonzero = (|capture_se_index) & (|sweep_prb);
+  assign eligible = capture_attached & (capture_group == sweep_group) & (|capture_queue) & rate_nonzero;
 
   // Weight of the lowest non-empty LCG
   logic [7:0] lcg_weight;
