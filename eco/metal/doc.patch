diff --git a/doc/interface.rst b/doc/interface.rst
index 698f48d..6aab743 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -156,7 +156,7 @@ them. All registers reset to the values given.
 =======================  ========  =======  =====  ==============================================
 register                 address   bits     reset  function
 =======================  ========  =======  =====  ==============================================
-``ID``                   0x000     [31:0]          0x15AD0100 + LANES, read only
+``ID``                   0x000     [31:0]          0x1DAD0100 + LANES, read only
 ``LANE_EN``              0x004     [5:0]    0      lane enables, bit l for lane l
 ``HYP_CTRL``             0x008     [2:0]    3      leak L of the metric average, 0 to 7
                                    [6:4]    0      reserved, read as zero
@@ -173,6 +173,10 @@ register                 address   bits     reset  function
                          + 0x10 l  [25:16]         read only, reference phase of the last release
 =======================  ========  =======  =====  ==============================================
 
+Bit 27 of ``ID`` is set in the metal revision, which reads 0x1DAD0106 at
+six lanes. The base and hysteresis revisions read 0x15AD0106 with the bit
+clear, so software can tell the metal revision by it.
+
 Bits of ``LANE_EN`` and ``LANE_BUSY`` above ``LANES - 1`` are reserved.
 Clearing a bit of ``LANE_EN`` aborts the lane's payload in progress and
 clears the lane. A change of ``HYP_CTRL`` takes effect from the next slot
