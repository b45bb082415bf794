--- a/rtl/isar_lane_ctrl.sv
+++ b/rtl/isar_lane_ctrl.sv
@@ -132,7 +132,7 @@
   // Disable, a start before the end flag, or a drop before the frames are over. While a start
   // waits, the payload in progress has seen its end flag, so no start aborts it then.
   assign abort_now = payload_active & ~complete_now &
-                     (~enable | (start_seen & ~end_seen) | (drop_now & ~frames_done));
+                     (~enable | (start_seen & ~end_seen) | (drop_now & (~frames_done | payload_begin)));
 
   // Each aborted payload leaves one end entry, pushed when the packer has room
   assign end_push = end_pending & (credits != 4'd0);
