diff --git a/rtl/top/top_standby.sv b/rtl/top/top_standby.sv
index d60cbd4..9248a89 100644
--- a/rtl/top/top_standby.sv
+++ b/rtl/top/top_standby.sv
@@ -24,20 +24,22 @@ module top_standby (
     localparam logic [4:0] REFILL_LAST = 5'd31;
 
     state_t      state;
-    state_t      state_next;
-    logic [15:0] enable_next;
     state_t      state_for [2];
-    logic [15:0] enable_for [2];
     logic [4:0]  refill_count;
     logic        after_reset;   // REFILL that follows a core reset
     logic [4:0]  enabled_count;
 
+    (* keep *) state_t      state_input [2];    // by the value of the request
+    (* keep *) logic [15:0] enable_input [2];
+    (* keep *) logic        after_reset_input [2];
+    (* keep *) logic        valid_input [2];
+    (* keep *) logic        ack_input [2];
+
     // NEXT STATE FOR EITHER REQUEST
     // The request port arrives late in the cycle, so it only selects between the two outcomes.
     always_comb begin
         for (int high = 0; high < 2; high++) begin
             state_for[high] = state;
-            enable_for[high] = lane_enable;
             case (state)
                 RUN: begin
                     if (high) begin
@@ -49,31 +51,25 @@ module top_standby (
                         state_for[high] = REFILL;
                     end else if (!bus_busy) begin
                         state_for[high] = STOP;
-                        enable_for[high] = {lane_enable[14:0], 1'b0};
                     end
                 end
                 STOP: begin
                     if (!high) begin
-                        enable_for[high] = {1'b1, lane_enable[15:1]};
-                        state_for[high] = (&enable_for[high]) ? REFILL : RESUME;
+                        state_for[high] = (&lane_enable[15:1]) ? REFILL : RESUME;
                     end else begin
-                        enable_for[high] = {lane_enable[14:0], 1'b0};
-                        state_for[high] = (|enable_for[high]) ? STOP : STANDBY;
+                        state_for[high] = (|lane_enable[14:0]) ? STOP : STANDBY;
                     end
                 end
                 STANDBY: begin
                     if (!high) begin
-                        enable_for[high] = {lane_enable[14:0], 1'b1};
                         state_for[high] = START;
                     end
                 end
                 START: begin
-                    enable_for[high] = {lane_enable[14:0], 1'b1};
-                    state_for[high] = (&enable_for[high]) ? REFILL : START;
+                    state_for[high] = (&lane_enable[14:0]) ? REFILL : START;
                 end
                 RESUME: begin
-                    enable_for[high] = {1'b1, lane_enable[15:1]};
-                    state_for[high] = (&enable_for[high]) ? REFILL : RESUME;
+                    state_for[high] = (&lane_enable[15:1]) ? REFILL : RESUME;
                 end
                 REFILL: begin
                     if (after_reset && high) begin
@@ -89,31 +85,57 @@ module top_standby (
         end
     end
 
-    assign state_next = state_for[standby_request];
-    assign enable_next = enable_for[standby_request];
+    // REGISTER INPUTS FOR EITHER REQUEST
+    // The core reset is taken into both inputs, so that the request is the last select before every
+    // register it reaches. The inputs are kept nets, because synthesis otherwise folds the request back
+    // into the enable and reset logic of the registers.
+    always_comb begin
+        for (int high = 0; high < 2; high++) begin
+            state_input[high] = state_for[high];
+            after_reset_input[high] = after_reset & (state_for[high] == REFILL);
+            valid_input[high] = state_for[high] == RUN;
+            ack_input[high] = (state_for[high] == STANDBY) | (standby_ack & ((state_for[high] == START) | (state_for[high] == REFILL)));
+
+            // Lane steps
+            if ((state == START) || (state == STANDBY && !high)) begin
+                enable_input[high] = {lane_enable[14:0], 1'b1};
+            end else if ((state == RESUME) || (state == STOP && !high)) begin
+                enable_input[high] = {1'b1, lane_enable[15:1]};
+            end else if ((state == STOP && high) || (state == DRAIN && high && !bus_busy)) begin
+                enable_input[high] = {lane_enable[14:0], 1'b0};
+            end else begin
+                enable_input[high] = lane_enable;
+            end
+
+            // During reset the enables fill with ones from lane 0, one lane per cycle, whatever they held
+            // before.
+            if (reset) begin
+                state_input[high] = REFILL;
+                enable_input[high] = {lane_enable[14:0], 1'b1};
+                after_reset_input[high] = 1'b1;
+                valid_input[high] = 1'b0;
+                ack_input[high] = 1'b0;
+            end
+        end
+    end
 
     // STATE REGISTERS
-    // During reset the enables fill with ones from lane 0, one lane per cycle, whatever
-    // they held before.
+    always_ff @(posedge clk_core) begin
+        state <= standby_request ? state_input[1] : state_input[0];
+        lane_enable <= standby_request ? enable_input[1] : enable_input[0];
+        after_reset <= standby_request ? after_reset_input[1] : after_reset_input[0];
+        link_valid <= standby_request ? valid_input[1] : valid_input[0];
+        standby_ack <= standby_request ? ack_input[1] : ack_input[0];
+    end
+
+    // REFILL COUNT
     always_ff @(posedge clk_core) begin
         if (reset) begin
-            state <= REFILL;
-            lane_enable <= {lane_enable[14:0], 1'b1};
             refill_count <= 5'd0;
-            after_reset <= 1'b1;
-            link_valid <= 1'b0;
-            standby_ack <= 1'b0;
+        end else if (state == REFILL) begin
+            refill_count <= refill_count + 5'd1;
         end else begin
-            state <= state_next;
-            lane_enable <= enable_next;
-            after_reset <= after_reset & (state_next == REFILL);
-            link_valid <= state_next == RUN;
-            standby_ack <= (state_next == STANDBY) | (standby_ack & ((state_next == START) | (state_next == REFILL)));
-            if (state == REFILL) begin
-                refill_count <= refill_count + 5'd1;
-            end else begin
-                refill_count <= 5'd0;
-            end
+            refill_count <= 5'd0;
         end
     end
 
