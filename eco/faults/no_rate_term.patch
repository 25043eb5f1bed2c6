deliberate test bug: the lane's eligibility loses the rate term of release 1.2,
so users with se_index 0 and sweeps with prb 0 are ranked as in release 1.1
--- a/build/eco/src/rtl/metric_lane.sv
+++ b/build/eco/src/rtl/metric_lane.sv
@@ -109,7 +109,7 @@
   logic rate_nonzero;
 
   assign rate_nonzero = (|capture_se_index) & (|sweep_prb);
-  assign eligible = capture_attached & (capture_group == sweep_group) & (|capture_queue) & rate_nonzero;
+  assign eligible = capture_attached & (capture_group == sweep_group) & (|capture_queue);
 
   // Weight of the lowest non-empty LCG
   logic [7:0] lcg_weight;
