--- a/rtl/top/top_ahb.sv
+++ b/rtl/top/top_ahb.sv
@@ -29,7 +29,7 @@
 );
 
     localparam logic [23:0] ID_DEVICE = 24'h52_5844;
-    localparam logic [7:0]  ID_REVISION = 8'h02;
+    localparam logic [7:0]  ID_REVISION = 8'h03;
 
     typedef enum logic [1:0] {
         IDLE,
--- a/rtl/top/top_lane.sv
+++ b/rtl/top/top_lane.sv
@@ -73,6 +73,7 @@
     logic [1:0]     deskew_symbols;
     logic           prbs_enable;
     logic           prbs_invert;
+    logic           prbs_hold;
     logic           prbs_clear;
     logic [4:0]     lane_freeze;
     logic [5:0]     fill;
@@ -148,12 +149,14 @@
             deskew_symbols <= 2'd0;
             prbs_enable <= 1'b0;
             prbs_invert <= 1'b0;
+            prbs_hold <= 1'b0;
         end else if (lane_write && lane_address == OFFSET_DESKEW) begin
             deskew_cycles <= lane_wdata[2:0];
             deskew_symbols <= lane_wdata[5:4];
         end else if (lane_write && lane_address == OFFSET_PRBS_CTRL) begin
             prbs_enable <= lane_wdata[0];
             prbs_invert <= lane_wdata[1];
+            prbs_hold <= lane_wdata[3];
         end
     end
 
@@ -196,7 +199,8 @@
         end
     end
 
-    assign counting = prbs_enable & (fill == FILL_FULL);
+    // A held lane keeps checking but adds no error of the held cycles to its counts
+    assign counting = prbs_enable & (fill == FILL_FULL) & ~prbs_hold;
 
     // PRBS CHECKERS
     for (genvar s = 0; s < 3; s++) begin : subchannel
@@ -248,7 +252,7 @@
     always_comb begin
         case (lane_address)
             OFFSET_DESKEW:    lane_rdata = {26'd0, deskew_symbols, 1'b0, deskew_cycles};
-            OFFSET_PRBS_CTRL: lane_rdata = {30'd0, prbs_invert, prbs_enable};
+            OFFSET_PRBS_CTRL: lane_rdata = {28'd0, prbs_hold, 1'b0, prbs_invert, prbs_enable};
             OFFSET_COUNT0:    lane_rdata = {16'd0, count[0]};
             OFFSET_COUNT1:    lane_rdata = {16'd0, count[1]};
             OFFSET_COUNT2:    lane_rdata = {16'd0, count[2]};
