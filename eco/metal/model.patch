diff --git a/model/gen_cases.py b/model/gen_cases.py
index d32ad53..f373a70 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -30,7 +30,7 @@ LANE_EN = 0x004
 HYP_CTRL = 0x008
 LANE_BUSY = 0x00C
 BAD_DEST = 0x010
-ID_VALUE = 0x15AD0100 + LANES
+ID_VALUE = 0x1DAD0100 + LANES
 
 
 def drops_address(lane):
