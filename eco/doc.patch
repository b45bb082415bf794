diff --git a/doc/interface.rst b/doc/interface.rst
index daf6c44..4e98afb 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -193,7 +193,8 @@ register                 address   bits     reset  function
 ``ID``                   0x000     [31:0]          0x15AD0100 + LANES, read only
 ``LANE_EN``              0x004     [5:0]    0      lane enables, bit l for lane l
 ``HYP_CTRL``             0x008     [2:0]    3      leak L of the metric average, 0 to 7
-                                   [6:4]    0      reserved, read as zero
+                                   [6:4]    0      hysteresis margin M of the hypothesis
+                                                   selection, in units of 2^9, 0 to 7
 ``LANE_BUSY``            0x00C     [5:0]    0      read only, bit l is set while lane l is in a
                                                    payload
 ``BAD_DEST``             0x010     [15:0]   0      samples with TDEST of ``LANES`` or more
@@ -209,8 +210,8 @@ register                 address   bits     reset  function
 
 Bits of ``LANE_EN`` and ``LANE_BUSY`` above ``LANES - 1`` are reserved.
 Clearing a bit of ``LANE_EN`` aborts the lane's payload in progress and
-clears the lane. A change of ``HYP_CTRL`` takes effect from the next slot
-that starts.
+clears the lane. A change of the leak takes effect from the next slot that
+starts, and a change of the margin from the next selection.
 
 The hypothesis in ``STATUS`` returns to 4 at the start of each payload. A
 disable, and a waiting payload that is aborted before it begins, leave
diff --git a/doc/plan.rst b/doc/plan.rst
index f364636..5e6da7e 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -298,6 +298,16 @@ moves one step toward the centre of b, the shorter way round the eight.
 Otherwise it stays. A pair's centre is never four steps away, so the way is
 never in doubt.
 
+**Hysteresis.** The lane's own sum is raised by the margin M × 2^9 before the
+compare, where M is ``HYP_CTRL[6:4]`` (0 to 7), so that b must lead by more
+than the margin. A margin of 0 gives the rule above exactly. A lane whose
+timing lies about half-way between two hypotheses sees their pair sums lead by
+turns, and without a margin it steps back and forth on noise. In the case
+generator's noisy 8DPSK at leak 7, the 2,048 of M = 4 cut such steps from 31
+to none in six payloads. The margin should stay small against the pair sums
+of the leak in use (about 2^(L+1) × 2,295), because it also holds back the
+steps toward a true timing offset.
+
 The current hypothesis moves at most one step a frame (one step is an eighth
 of a symbol), which follows the symbol timing drift of a Bluetooth link
 (±20 ppm). The rule is shaped by the window metric, which is a weak timing
