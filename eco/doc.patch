diff --git a/doc/interface.rst b/doc/interface.rst
index 05b8069..8f7f126 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -188,7 +188,8 @@ register                 address   bits     reset  function
 ``ID``                   0x000     [31:0]          0x15AD0100 + LANES, read only
 ``LANE_EN``              0x004     [5:0]    0      lane enables, bit l for lane l
 ``HYP_CTRL``             0x008     [2:0]    3      leak L of the metric average, 0 to 7
-                                   [6:4]    0      reserved, read as zero
+                                   [6:4]    0      hysteresis margin M of the hypothesis
+                                                   selection, in units of 2^9, 0 to 7
 ``LANE_BUSY``            0x00C     [5:0]    0      read only, bit l is set while lane l is in a
                                                    payload
 ``BAD_DEST``             0x010     [15:0]   0      samples with TDEST of ``LANES`` or more
@@ -204,8 +205,8 @@ register                 address   bits     reset  function
 
 Bits of ``LANE_EN`` and ``LANE_BUSY`` above ``LANES - 1`` are reserved.
 Clearing a bit of ``LANE_EN`` aborts the lane's payload in progress and
-clears the lane. A change of ``HYP_CTRL`` takes effect from the next slot
-that starts.
+clears the lane. A change of the leak takes effect from the next slot that
+starts, and a change of the margin from the next selection.
 
 The hypothesis in ``STATUS`` returns to 4 at the start of each payload. A
 disable, and a waiting payload that is aborted before it begins, leave
diff --git a/doc/plan.rst b/doc/plan.rst
index db0cb7e..34cd193 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -351,6 +351,21 @@ of fewer than nine symbols has fewer than nine frames, and makes its jump
 after its last frame, frame N, instead. The lead of 8 applies to the steps
 only, and the jump takes any larger sum.
 
+**Hysteresis.** The lane's own metric is raised by the margin M × 2^9 before
+each compare, at the jump as at a step, where M is ``HYP_CTRL[6:4]`` (0 to
+7). The margin adds to the step's lead, so at the jump b must lead by more
+than M × 2^9 and at a step by more than 8 + M × 2^9. A margin of 0 gives
+the rule above exactly. A lane whose timing lies about half-way between two
+hypotheses sees their metrics lead by turns on noise, and the margin keeps
+such wins from adding up to a step. With a margin the lane can stay off the
+true timing. At the jump the best sum leads hypothesis 4's by a few thousand
+(for clean 8DPSK at an amplitude of 900, by about 2,100 in half of the
+payloads and by 512 or less in a fifth), so a margin can keep the lane at
+hypothesis 4 after the jump, and the steps then have to bring it to the true
+timing against the same margin. The margin should therefore stay small
+against the metrics of the leak in use (about 2^L × 2,295). The input bounds
+of the *Sample word* section promise the decisions only at a margin of 0.
+
 Hypotheses 1 to 7 lie within three steps of hypothesis 4, so the jump never
 crosses the 7/0 boundary, and the start flag lies within 1.5 samples (three
 steps) of the true timing, so the jump never needs to go farther. After the
