diff --git a/rtl/isar_axil_front.sv b/rtl/isar_axil_front.sv
index 09c25ba..024dc9c 100644
--- a/rtl/isar_axil_front.sv
+++ b/rtl/isar_axil_front.sv
@@ -75,7 +75,9 @@ module isar_axil_front #(
     .out_pop   (aw_pop)
   );
 
-  // Store only the write data bits that some register takes
+  // Store only the write data bits that some register takes. The strobe
+  // keeps entry bit 6, where the base revision has it, and data from bit 6
+  // up sits above it, so WRITE_BITS must be 7 or more.
   isar_skid_buffer #(.WIDTH(WRITE_BITS + 1)) u_w (
     .clk       (clk),
     .rst_n     (ready_rst_n),
@@ -84,7 +86,7 @@ module isar_axil_front #(
     .mark      (core_down),
     .in_valid  (s_axil_wvalid),
     .in_ready  (s_axil_wready),
-    .in_data   ({s_axil_wstrb[0], s_axil_wdata[WRITE_BITS-1:0]}),
+    .in_data   ({s_axil_wdata[WRITE_BITS-1:6], s_axil_wstrb[0], s_axil_wdata[5:0]}),
     .out_valid (w_valid),
     .out_data  (w_payload),
     .out_mark  (w_cut),
@@ -152,8 +154,8 @@ module isar_axil_front #(
   assign request = request_q;
   assign request_write = request_write_q;
   assign request_addr = request_write_q ? aw_addr : ar_addr;
-  assign request_data = w_payload[WRITE_BITS-1:0];
-  assign request_strb = w_payload[WRITE_BITS];
+  assign request_data = {w_payload[WRITE_BITS:7], w_payload[5:0]};
+  assign request_strb = w_payload[6];
 
   // Release the buffer entries of a finished access
   assign aw_pop = ((finish || cut_off) && request_write_q) || fail_write;
diff --git a/rtl/isar_demod.sv b/rtl/isar_demod.sv
index 50f0218..8cf1d6c 100644
--- a/rtl/isar_demod.sv
+++ b/rtl/isar_demod.sv
@@ -134,6 +134,7 @@ module isar_demod #(
   // Lanes
   logic [LANES-1:0]       lane_enable;
   logic [2:0]             leak;
+  logic [2:0]             margin;
   logic [LANES-1:0]       drop;
   logic [LANES-1:0]       dec_pop;
   logic [LANES-1:0]       dec_valid;
@@ -154,6 +155,7 @@ module isar_demod #(
       .scan_en      (scan_en),
       .enable       (lane_enable[lane]),
       .leak         (leak),
+      .margin       (margin),
       .sample_valid (sample_valid[lane]),
       .sample_data  ({5'd0, sample_data[lane]}),
       .drop         (drop[lane]),
@@ -218,6 +220,7 @@ module isar_demod #(
     .s_axil_rready     (s_axil_rready),
     .lane_enable       (lane_enable),
     .leak              (leak),
+    .margin            (margin),
     .lane_busy         (busy),
     .lane_hypothesis   (hypothesis),
     .lane_ref_phase    (ref_phase),
diff --git a/rtl/isar_hyp_select.sv b/rtl/isar_hyp_select.sv
index 7ed7adf..4819619 100644
--- a/rtl/isar_hyp_select.sv
+++ b/rtl/isar_hyp_select.sv
@@ -9,6 +9,7 @@ module isar_hyp_select (
   input  logic        restart,
   input  logic        payload_begin,
   input  logic [2:0]  leak,
+  input  logic [2:0]  margin,
   input  logic [3:0]  short_symbols,
   input  logic        slot_start,
   input  logic [2:0]  slot_hyp,
@@ -219,9 +220,11 @@ module isar_hyp_select (
     end
   end
 
-  // Compare in the cycle after hypothesis 7's write. The scores are 20 bits wide, so that a
-  // margin can be added to the current one here, off the accumulation path.
-  assign current_bar = compare_pair;
+  // Compare in the cycle after hypothesis 7's write, with the margin added in units of 2^9 to
+  // the lane's own metric, which carries the step's lead from frame 10 on, off the accumulation
+  // path. A metric stays below 2^19, so with the lead and the largest margin (3,584) the sum
+  // still fits in 20 bits.
+  assign current_bar = compare_pair + {8'd0, margin, 9'd0};
   assign better = best_pair > current_bar;
 
   // Jump once, after frame 9 or after the last frame of a shorter payload. Before it no
diff --git a/rtl/isar_lane.sv b/rtl/isar_lane.sv
index 335a907..ead0b31 100644
--- a/rtl/isar_lane.sv
+++ b/rtl/isar_lane.sv
@@ -6,6 +6,7 @@ module isar_lane (
   input  logic        scan_en,
   input  logic        enable,
   input  logic [2:0]  leak,
+  input  logic [2:0]  margin,
   input  logic        sample_valid,
   input  logic [31:0] sample_data,
   output logic        drop,
@@ -201,6 +202,7 @@ module isar_lane (
     .restart       (restart),
     .payload_begin (payload_begin),
     .leak          (leak),
+    .margin        (margin),
     .short_symbols (short_symbols),
     .slot_start    (slot_start),
     .slot_hyp      (slot_hyp),
diff --git a/rtl/isar_regs.sv b/rtl/isar_regs.sv
index 00510ab..ba6a5cd 100644
--- a/rtl/isar_regs.sv
+++ b/rtl/isar_regs.sv
@@ -32,6 +32,7 @@ module isar_regs #(
 
   output logic [LANES-1:0]      lane_enable,
   output logic [2:0]            leak,
+  output logic [2:0]            margin,
   input  logic [LANES-1:0]      lane_busy,
   input  logic [LANES-1:0][2:0] lane_hypothesis,
   input  logic [LANES-1:0][9:0] lane_ref_phase,
@@ -46,7 +47,8 @@ module isar_regs #(
   // Register bits above 26 are zero but for ID bit 28, which equals ID
   // bit 26, so the read path carries bits 26 to 0 only.
   localparam int READ_BITS = 27;
-  localparam int WRITE_BITS = (LANES > 3) ? LANES : 3;
+  // Write data reaches bit 6, the top of the HYP_CTRL margin.
+  localparam int WRITE_BITS = (LANES > 7) ? LANES : 7;
 
   // Front end in the axil_clk domain
   logic                  request;
@@ -182,12 +184,14 @@ module isar_regs #(
     if (!core_rst_n) begin
       lane_enable <= '0;
       leak <= 3'd3;
+      margin <= '0;
     end else if (write_strobe && global_page && strb_q) begin
       if (addr_q[5:0] == 6'd1) begin
         lane_enable <= data_q[LANES-1:0];
       end
       if (addr_q[5:0] == 6'd2) begin
         leak <= data_q[2:0];
+        margin <= data_q[6:4];
       end
     end
   end
@@ -241,7 +245,7 @@ module isar_regs #(
     case (addr_q[5:0])
       6'd0: global_data = ID;
       6'd1: global_data = 32'(lane_enable);
-      6'd2: global_data = 32'(leak);
+      6'd2: global_data = 32'({margin, 1'b0, leak});
       6'd3: global_data = 32'(lane_busy);
       6'd4: global_data = 32'(bad_dest_count);
       default: global_data = '0;
