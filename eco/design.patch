diff --git a/design.json b/design.json
index 4a2d0a0..2f855a9 100644
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "isar_demod",
   "files": [
-    "rtl/isar_axil_front.sv",
-    "rtl/isar_clock_gate.sv",
-    "rtl/isar_demod.sv",
-    "rtl/isar_event_counter.sv",
-    "rtl/isar_hyp_select.sv",
-    "rtl/isar_input_demux.sv",
-    "rtl/isar_interpolator.sv",
-    "rtl/isar_lane.sv",
-    "rtl/isar_lane_ctrl.sv",
-    "rtl/isar_output_packer.sv",
-    "rtl/isar_phase.sv",
-    "rtl/isar_phase_history.sv",
-    "rtl/isar_regs.sv",
-    "rtl/isar_reset_sync.sv",
-    "rtl/isar_sample_buffer.sv",
-    "rtl/isar_skid_buffer.sv",
-    "rtl/isar_sram_256x32.sv",
-    "rtl/isar_sram_512x32.sv",
-    "rtl/isar_window_search.sv",
-    "rtl/isar_write_fifo.sv"
+    "build/eco/src/rtl/isar_axil_front.sv",
+    "build/eco/src/rtl/isar_clock_gate.sv",
+    "build/eco/src/rtl/isar_demod.sv",
+    "build/eco/src/rtl/isar_event_counter.sv",
+    "build/eco/src/rtl/isar_hyp_select.sv",
+    "build/eco/src/rtl/isar_input_demux.sv",
+    "build/eco/src/rtl/isar_interpolator.sv",
+    "build/eco/src/rtl/isar_lane.sv",
+    "build/eco/src/rtl/isar_lane_ctrl.sv",
+    "build/eco/src/rtl/isar_output_packer.sv",
+    "build/eco/src/rtl/isar_phase.sv",
+    "build/eco/src/rtl/isar_phase_history.sv",
+    "build/eco/src/rtl/isar_regs.sv",
+    "build/eco/src/rtl/isar_reset_sync.sv",
+    "build/eco/src/rtl/isar_sample_buffer.sv",
+    "build/eco/src/rtl/isar_skid_buffer.sv",
+    "build/eco/src/rtl/isar_sram_256x32.sv",
+    "build/eco/src/rtl/isar_sram_512x32.sv",
+    "build/eco/src/rtl/isar_window_search.sv",
+    "build/eco/src/rtl/isar_write_fifo.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,30 +50,31 @@
   "bench": {
     "top": "isar_demod_tb",
     "files": [
-      "tb/isar_demod_tb.sv"
+      "build/eco/src/tb/isar_demod_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "timescale": "1ns/1ps",
-    "seconds": 20,
+    "seconds": 22,
     "plusargs": [
-      "+test=workload",
-      "+test=dqpsk",
-      "+test=wrap",
-      "+test=leak",
-      "+test=resets",
-      "+test=lanes",
-      "+test=ready",
-      "+test=stall",
-      "+test=mixed",
-      "+test=counters",
-      "+test=credits"
+      "+test=workload +cases=build/eco/src/tests/cases",
+      "+test=dqpsk +cases=build/eco/src/tests/cases",
+      "+test=wrap +cases=build/eco/src/tests/cases",
+      "+test=leak +cases=build/eco/src/tests/cases",
+      "+test=resets +cases=build/eco/src/tests/cases",
+      "+test=lanes +cases=build/eco/src/tests/cases",
+      "+test=ready +cases=build/eco/src/tests/cases",
+      "+test=stall +cases=build/eco/src/tests/cases",
+      "+test=mixed +cases=build/eco/src/tests/cases",
+      "+test=counters +cases=build/eco/src/tests/cases",
+      "+test=credits +cases=build/eco/src/tests/cases",
+      "+test=margin +cases=build/eco/src/tests/cases"
     ]
   },
-  "spec": "doc/plan.rst",
-  "model": "model/isar_model.py",
+  "spec": "build/eco/src/doc/plan.rst",
+  "model": "build/eco/src/model/isar_model.py",
   "macros": [
     "sky130_sram_2kbyte_1rw1r_32x512_8",
     "sky130_sram_1kbyte_1rw1r_32x256_8"
