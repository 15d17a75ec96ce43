--- a/rtl/top/top_ahb.sv
+++ b/rtl/top/top_ahb.sv
@@ -28,7 +28,8 @@
     input  logic        core_in_reset
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h5258_4402;
+    localparam logic [23:0] ID_DEVICE = 24'h52_5844;
+    localparam logic [7:0]  ID_REVISION = 8'h02;
 
     typedef enum logic [1:0] {
         IDLE,
@@ -44,15 +45,25 @@
     logic [31:0] fabric_rdata;
     logic        pending_write;
     logic [13:0] pending_address;
+    logic [7:0]  revision;
 
     // ADDRESS PHASE
     assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
     assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[31:16] == 16'd0);
     assign is_core = (ahb_haddr[15:8] == 8'h01) | (ahb_haddr[15:12] == 4'h1) | (ahb_haddr[15:12] == 4'h8);
 
+    // IDENTIFICATION
+    // The revision byte comes from tie cells, so that a metal-only fix can set the next revision
+    metal_constant #(
+        .WIDTH (8),
+        .VALUE (ID_REVISION)
+    ) u_revision (
+        .value (revision)
+    );
+
     always_comb begin
         case (ahb_haddr[15:0])
-            16'h0000: fabric_rdata = ID_VALUE;
+            16'h0000: fabric_rdata = {ID_DEVICE, revision};
             16'h0004: fabric_rdata = {30'd0, core_in_reset, core_ready};
             default:  fabric_rdata = 32'd0;
         endcase
