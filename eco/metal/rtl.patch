diff --git a/rtl/isar_regs.sv b/rtl/isar_regs.sv
index 211275f..eb67f0a 100644
--- a/rtl/isar_regs.sv
+++ b/rtl/isar_regs.sv
@@ -39,10 +39,10 @@ module isar_regs #(
   input  logic                  bad_dest
 );
 
-  localparam logic [31:0] ID = 32'h15AD0100 + 32'(LANES);
+  localparam logic [31:0] ID = 32'h1DAD0100 + 32'(LANES);
 
-  // Register bits above 26 are zero but for ID bit 28, which equals ID
-  // bit 26, so the read path carries bits 26 to 0 only.
+  // Register bits above 26 are zero but for ID bits 28 and 27, which
+  // equal ID bit 26, so the read path carries bits 26 to 0 only.
   localparam int READ_BITS = 27;
   localparam int WRITE_BITS = (LANES > 3) ? LANES : 3;
 
@@ -93,7 +93,7 @@ module isar_regs #(
 
   assign s_axil_bresp = {bresp_error, 1'b0};
   assign s_axil_rresp = {rresp_error, 1'b0};
-  assign s_axil_rdata = {3'b000, rdata[26], 1'b0, rdata};
+  assign s_axil_rdata = {3'b000, rdata[26], rdata[26], rdata};
 
   // Core half of the hand-off. The request is a level held by the
   // front end until it sees the acknowledge, so both halves go idle
