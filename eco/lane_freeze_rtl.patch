diff --git a/rtl/top/rxdsp_top.sv b/rtl/top/rxdsp_top.sv
index 25d365b..47c3583 100644
--- a/rtl/top/rxdsp_top.sv
+++ b/rtl/top/rxdsp_top.sv
@@ -198,6 +198,7 @@ module rxdsp_top
         logic [11:0]    rx_data;
         logic           reset_in;
         tile_settings_t settings_in;
+        logic [4:0]     tile_freeze;
         logic           request_in_valid;
         bus_request_t   request_in;
         logic           response_in_valid;
@@ -247,6 +248,7 @@ module rxdsp_top
             .tile_cfg_write     (cfg_write),
             .tile_cfg_addr      (cfg_addr),
             .tile_cfg_wdata     (cfg_wdata),
+            .tile_cfg_freeze    (tile_freeze),
             .tile_cfg_ack       (cfg_ack),
             .tile_cfg_rdata     (cfg_rdata),
             .tile_rx_data       (rx_data),
@@ -266,7 +268,7 @@ module rxdsp_top
             .cfg_ack          (cfg_ack),
             .cfg_rdata        (cfg_rdata),
             .cfg_rate         (lane_settings[l].rate),
-            .cfg_freeze       (lane_settings[l].freeze),
+            .cfg_freeze       (tile_freeze),
             .cfg_floor_target (lane_settings[l].floor_target),
             .cfg_floor_main   (lane_settings[l].floor_main),
             .scan_en          (scan_en),
diff --git a/rtl/top/top_ahb.sv b/rtl/top/top_ahb.sv
index 301099f..bc4a3d1 100644
--- a/rtl/top/top_ahb.sv
+++ b/rtl/top/top_ahb.sv
@@ -28,7 +28,7 @@ module top_ahb (
     input  logic        core_in_reset
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h5258_4401;
+    localparam logic [31:0] ID_VALUE = 32'h5258_4402;
 
     typedef enum logic [1:0] {
         IDLE,
diff --git a/rtl/top/top_lane.sv b/rtl/top/top_lane.sv
index 7b9fac3..d6b3d47 100644
--- a/rtl/top/top_lane.sv
+++ b/rtl/top/top_lane.sv
@@ -35,6 +35,7 @@ module top_lane
     output logic           tile_cfg_write,
     output logic [5:0]     tile_cfg_addr,
     output logic [5:0]     tile_cfg_wdata,
+    output logic [4:0]     tile_cfg_freeze,
     input  logic           tile_cfg_ack,
     input  logic [13:0]    tile_cfg_rdata,
     input  logic [11:0]    tile_rx_data,
@@ -51,6 +52,7 @@ module top_lane
     localparam logic [5:0] OFFSET_COUNT0    = 6'h02;
     localparam logic [5:0] OFFSET_COUNT1    = 6'h03;
     localparam logic [5:0] OFFSET_COUNT2    = 6'h04;
+    localparam logic [5:0] OFFSET_FREEZE    = 6'h05;
     localparam logic [5:0] OFFSET_CAPTURE   = 6'h08;
 
     localparam logic [5:0] FILL_FULL    = 6'd32;
@@ -72,6 +74,7 @@ module top_lane
     logic           prbs_enable;
     logic           prbs_invert;
     logic           prbs_clear;
+    logic [4:0]     lane_freeze;
     logic [5:0]     fill;
     logic           counting;
     logic [30:0]    history [3];
@@ -156,6 +159,18 @@ module top_lane
 
     assign prbs_clear = lane_write & (lane_address == OFFSET_PRBS_CTRL) & lane_wdata[2];
 
+    // LANE FREEZE
+    // Held in this lane alone, so the settings chain to the next lane keeps ADAPT's freeze.
+    always_ff @(posedge lane_clk) begin
+        if (reset_stage) begin
+            lane_freeze <= 5'd0;
+        end else if (lane_write && lane_address == OFFSET_FREEZE) begin
+            lane_freeze <= lane_wdata[4:0];
+        end
+    end
+
+    assign tile_cfg_freeze = settings.freeze | lane_freeze;
+
     // DESKEW
     top_deskew u_deskew (
         .clk       (lane_clk),
@@ -237,6 +252,7 @@ module top_lane
             OFFSET_COUNT0:    lane_rdata = {16'd0, count[0]};
             OFFSET_COUNT1:    lane_rdata = {16'd0, count[1]};
             OFFSET_COUNT2:    lane_rdata = {16'd0, count[2]};
+            OFFSET_FREEZE:    lane_rdata = {27'd0, lane_freeze};
             OFFSET_CAPTURE:   lane_rdata = {1'b0, captured};
             default:          lane_rdata = 32'd0;
         endcase
