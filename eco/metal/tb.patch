diff --git a/tb/isar_demod_tb.sv b/tb/isar_demod_tb.sv
index 968f58f..b77fece 100644
--- a/tb/isar_demod_tb.sv
+++ b/tb/isar_demod_tb.sv
@@ -5,7 +5,7 @@
 module isar_demod_tb;
 
   localparam int LANES = 6;
-  localparam logic [31:0] ID_VALUE = 32'h15AD0100 + LANES;
+  localparam logic [31:0] ID_VALUE = 32'h1DAD0100 + LANES;
   localparam int STIM_WORDS = 1 << 17;
   localparam int EXPECT_WORDS = 1 << 16;
 
@@ -166,6 +166,7 @@ module isar_demod_tb;
   longint accesses_checked = 0;
   longint cycle_limit = 64'd2_000_000;
   string test_name = "workload";
+  string case_dir = "tests/cases";
 
   bit finished = 1'b0;
 
@@ -295,8 +296,8 @@ module isar_demod_tb;
     int position;
     logic [63:0] count_word;
     packet_t packet;
-    stim_file = {"tests/cases/", test_name, ".stim.hex"};
-    expect_file = {"tests/cases/", test_name, ".exp.hex"};
+    stim_file = {case_dir, "/", test_name, ".stim.hex"};
+    expect_file = {case_dir, "/", test_name, ".exp.hex"};
     foreach (stim[n])
       stim[n] = {4'(OP_END), 60'd0};
     foreach (expect_words[n])
@@ -1476,6 +1477,8 @@ module isar_demod_tb;
     longint start;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
     for (int lane = 0; lane < LANES; lane++) begin
       next_packet[lane] = 0;
       lane_packet_count[lane] = 0;
diff --git a/tb/isar_reset_x_tb.sv b/tb/isar_reset_x_tb.sv
index ed5f500..794c86a 100644
--- a/tb/isar_reset_x_tb.sv
+++ b/tb/isar_reset_x_tb.sv
@@ -13,7 +13,7 @@ module isar_reset_x_tb;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_LANE_EN = 12'h004;
   localparam logic [11:0] ADDR_STATUS_0 = 12'h10C;
-  localparam logic [31:0] ID_VALUE = 32'h15AD0100 + LANES;
+  localparam logic [31:0] ID_VALUE = 32'h1DAD0100 + LANES;
   localparam logic [1:0] OKAY = 2'd0;
 
   // clocks and resets
