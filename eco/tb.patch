diff --git a/tb/isar_demod_tb.sv b/tb/isar_demod_tb.sv
index 5772ec7..81449e8 100644
--- a/tb/isar_demod_tb.sv
+++ b/tb/isar_demod_tb.sv
@@ -173,6 +173,7 @@ module isar_demod_tb;
   longint accesses_checked = 0;
   longint cycle_limit = 64'd2_000_000;
   string test_name = "workload";
+  string case_dir = "tests/cases";
 
   bit finished = 1'b0;
 
@@ -398,8 +399,8 @@ module isar_demod_tb;
     int extra_lines;
     int first_extra;
     packet_t packet;
-    stim_file = {"tests/cases/", test_name, ".stim.hex"};
-    expect_file = {"tests/cases/", test_name, ".exp.hex"};
+    stim_file = {case_dir, "/", test_name, ".stim.hex"};
+    expect_file = {case_dir, "/", test_name, ".exp.hex"};
     foreach (stim[n])
       stim[n] = {4'(OP_END), 60'd0};
     foreach (expect_words[n])
@@ -514,6 +515,7 @@ module isar_demod_tb;
   // tracked register state
   logic [5:0]  lane_en_shadow = '0;
   logic [2:0]  leak_shadow = 3'd3;
+  logic [2:0]  margin_shadow = '0;
   logic [15:0] drops_tracked [LANES];
   logic [15:0] packets_tracked [LANES];
   logic [15:0] aborts_tracked [LANES];
@@ -526,6 +528,7 @@ module isar_demod_tb;
   task automatic core_reset_tracking();
     lane_en_shadow = '0;
     leak_shadow = 3'd3;
+    margin_shadow = '0;
     bad_dest_tracked = '0;
     for (int lane = 0; lane < LANES; lane++) begin
       drops_tracked[lane] = '0;
@@ -544,7 +547,7 @@ module isar_demod_tb;
     if (word == ADDR_LANE_EN)
       return {26'd0, lane_en_shadow};
     if (word == ADDR_HYP_CTRL)
-      return {29'd0, leak_shadow};
+      return {25'd0, margin_shadow, 1'b0, leak_shadow};
     if (word == ADDR_BAD_DEST)
       return {16'd0, bad_dest_tracked};
     if (word[11:8] == 4'h1 && lane < LANES) begin
@@ -566,8 +569,10 @@ module isar_demod_tb;
     lane = int'(word[7:4]);
     if (word == ADDR_LANE_EN && strobe[0])
       lane_en_shadow = data[5:0];
-    if (word == ADDR_HYP_CTRL && strobe[0])
+    if (word == ADDR_HYP_CTRL && strobe[0]) begin
       leak_shadow = data[2:0];
+      margin_shadow = data[6:4];
+    end
     if (word == ADDR_BAD_DEST)
       bad_dest_tracked = '0;
     if (word[11:8] == 4'h1 && lane < LANES) begin
@@ -1019,7 +1024,7 @@ module isar_demod_tb;
           4: queue_access(1'b0, 12'h100 + 12'(16 * $urandom_range(0, LANES - 1)), 0, CHECK_TRACKED);
           5: queue_access(1'b0, 12'h7F0, 0);
           6: queue_access(1'b1, 12'h020, $urandom, CHECK_EXACT, 4'($urandom), int'($urandom_range(0, 6)) - 3);
-          7: queue_access(1'b1, ADDR_HYP_CTRL, ($urandom & 32'hFFFF_FF88) | 32'(leak_shadow),
+          7: queue_access(1'b1, ADDR_HYP_CTRL, ($urandom & 32'hFFFF_FF88) | tracked_value(ADDR_HYP_CTRL),
                           CHECK_EXACT, 4'hF, int'($urandom_range(0, 6)) - 3);
           default: queue_access(1'b1, ADDR_LANE_EN, ($urandom & 32'hFFFF_FFC0) | 32'(lane_en_shadow),
                                 CHECK_EXACT, 4'hF, int'($urandom_range(0, 6)) - 3);
@@ -1413,6 +1418,7 @@ module isar_demod_tb;
         fail($sformatf("%s: HYP_CTRL is %0d after the write that followed the reset", label, final_value));
     end
     leak_shadow = final_value[2:0];
+    margin_shadow = final_value[6:4];
   endtask
 
   task automatic reset_sweep();
@@ -1862,13 +1868,13 @@ module isar_demod_tb;
     read_checked(ADDR_LANE_EN, 32'h3F, "LANE_EN reserved bits");
     write_checked(ADDR_LANE_EN, 32'd0);
     write_checked(ADDR_HYP_CTRL, 32'hFFFF_FFFF);
-    read_checked(ADDR_HYP_CTRL, 32'h7, "HYP_CTRL reserved bits");
-    write_checked(ADDR_HYP_CTRL, 32'h0000_0075);
-    read_checked(ADDR_HYP_CTRL, 32'h5, "HYP_CTRL bits [6:4]");
+    read_checked(ADDR_HYP_CTRL, 32'h77, "HYP_CTRL reserved bits");
+    write_checked(ADDR_HYP_CTRL, 32'h0000_0035);
+    read_checked(ADDR_HYP_CTRL, 32'h35, "HYP_CTRL margin bits [6:4]");
 
     // write with partial byte strobes
-    write_checked(ADDR_HYP_CTRL, 32'h0000_0002, 4'hE);
-    read_checked(ADDR_HYP_CTRL, 32'h5, "HYP_CTRL after a write without byte 0");
+    write_checked(ADDR_HYP_CTRL, 32'h0000_0042, 4'hE);
+    read_checked(ADDR_HYP_CTRL, 32'h35, "HYP_CTRL after a write without byte 0");
     write_checked(ADDR_LANE_EN, 32'h0000_002A, 4'h0);
     read_checked(ADDR_LANE_EN, 32'h0, "LANE_EN after a write with no strobe");
     write_checked(ADDR_LANE_EN, 32'h0000_002A, 4'h1);
@@ -2029,6 +2035,8 @@ module isar_demod_tb;
     longint start;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
     for (int lane = 0; lane < LANES; lane++) begin
       next_packet[lane] = 0;
       lane_packet_count[lane] = 0;
