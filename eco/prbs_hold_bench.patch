--- a/tb/rxdsp_top_link.sv
+++ b/tb/rxdsp_top_link.sv
@@ -108,7 +108,9 @@
     // PRBS CHECKER MODEL
     bit [30:0] model_history [LANES][3];
     int  model_count [LANES][3];
+    int  model_count_at [LANES][3][RING];  // model_count at the end of each cycle
     bit  model_invert [LANES];
+    bit  model_hold [LANES];               // PRBS_CTRL's HOLD as the bench wrote it
     bit  model_on = 1'b0;
 
     function automatic void fail(string message);
@@ -168,6 +170,7 @@
             lane_check[l] = 1'b1;
             hold_until[l] = 0;
             model_invert[l] = 1'b0;
+            model_hold[l] = 1'b0;
             pattern_on[l] = 1'b0;
             raw_samples[l] = 1'b0;
             datapath_model[l] = 1'b0;
@@ -319,27 +322,37 @@
     endfunction
 
     // PRBS MODEL
-    function automatic void model_cycle();
+    // A held lane keeps its history and counts nothing
+    function automatic void model_cycle(int t);
         bit [3:0] bits;
         bit predicted;
+        int errors;
         for (int l = 0; l < LANES; l++)
             for (int s = 0; s < 3; s++) begin
                 bits = link_data[12 * l + 4 * s +: 4] ^ {4{model_invert[l]}};
+                errors = 0;
                 if (model_history[l][s] == '0) begin
-                    model_count[l][s] += 4;
+                    errors = 4;
                     for (int k = 0; k < 4; k++)
                         model_history[l][s] = {model_history[l][s][29:0], bits[k]};
                 end else begin
                     for (int k = 0; k < 4; k++) begin
                         predicted = model_history[l][s][30] ^ model_history[l][s][27];
                         if (bits[k] != predicted)
-                            model_count[l][s]++;
+                            errors++;
                         model_history[l][s] = {model_history[l][s][29:0], bits[k]};
                     end
                 end
+                if (!model_hold[l])
+                    model_count[l][s] += errors;
+                model_count_at[l][s][ring_index(t)] = model_count[l][s];
             end
     endfunction
 
+    function automatic int model_count_of(int l, int s, int t);
+        return model_count_at[l][s][ring_index(t)];
+    endfunction
+
     // FREEZE TRACKING
     function automatic void track_cycle(int t);
         logic [11:0] current;
@@ -491,7 +504,7 @@
         if (track_on)
             track_cycle(t);
         if (model_on)
-            model_cycle();
+            model_cycle(t);
         for (int l = 0; l < LANES; l++) begin
             observed_subchannel0[l][ring_index(t)] = link_data[12 * l +: 4];
             previous_word[l] = lane_word(l);
--- a/tb/rxdsp_top_tb.sv
+++ b/tb/rxdsp_top_tb.sv
@@ -18,7 +18,7 @@
     localparam logic [31:0] FLOOR_ADDRESS = 32'h0104;
     localparam logic [31:0] POWER_ADDRESS = 32'h0108;
     localparam logic [31:0] CAPTURE_ADDRESS = 32'h010C;
-    localparam logic [31:0] ID_VALUE = 32'h5258_4402;
+    localparam logic [31:0] ID_VALUE = 32'h5258_4403;
     localparam logic [31:0] ADAPT_RESET = 32'h0000_01F0;
     localparam logic [31:0] FLOOR_RESET = 32'h0000_0802;
 
@@ -28,6 +28,10 @@
     localparam int FREEZE_OFFSET = 'h14;
     localparam int LANE_CAPTURE_OFFSET = 'h20;
 
+    localparam logic [31:0] PRBS_ENABLE = 32'h1;
+    localparam logic [31:0] PRBS_CLEAR = 32'h4;
+    localparam logic [31:0] PRBS_HOLD = 32'h8;
+
     localparam int COEF_T = 'h20;
     localparam int COEF_H = 'h1C;
     localparam int COEF_F = 'h10;
@@ -498,7 +502,7 @@
         // Lane registers at reset
         for (int l = 0; l < LANES; l++) begin
             expect_read(lane_address(l, DESKEW_OFFSET), 32'h0, 32'h37, $sformatf("DESKEW %0d reset", l));
-            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'h7, $sformatf("PRBS_CTRL %0d reset", l));
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'hF, $sformatf("PRBS_CTRL %0d reset", l));
             for (int s = 0; s < 3; s++)
                 expect_read(lane_address(l, PRBS_COUNT_OFFSET + 4 * s), 32'h0, 32'hFFFF,
                             $sformatf("PRBS_COUNT %0d.%0d reset", l, s));
@@ -520,7 +524,7 @@
             expect_write(lane_address(l, 'h90), 32'hFF, $sformatf("unused offset of lane %0d", l));
         end
         for (int l = 0; l < LANES; l++)
-            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'h7, $sformatf("PRBS_CTRL %0d after other writes", l));
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'hF, $sformatf("PRBS_CTRL %0d after other writes", l));
 
         link.hold_until[6] = 32'h7FFF_FFFF;
         expect_write(lane_address(6, DESKEW_OFFSET), 32'hFFFF_FFFF, "DESKEW 6 all ones");
@@ -528,7 +532,7 @@
         link.hold_until[6] = core_cycle + 8;
         expect_read(lane_address(6, DESKEW_OFFSET), 32'h37, 32'h37, "DESKEW 6 all ones");
         expect_write(lane_address(9, PRBS_CTRL_OFFSET), 32'h7, "PRBS_CTRL 9");
-        expect_read(lane_address(9, PRBS_CTRL_OFFSET), 32'h3, 32'h7, "PRBS_CTRL 9 clear bit reads 0");
+        expect_read(lane_address(9, PRBS_CTRL_OFFSET), 32'h3, 32'hF, "PRBS_CTRL 9 clear bit reads 0");
         expect_write(lane_address(9, PRBS_CTRL_OFFSET), 32'h0, "PRBS_CTRL 9");
         read_count(9, 0, count);
         if (count == 0)
@@ -2306,7 +2310,7 @@
         localparam int COUNT = 24;
         logic [31:0] register [9];
         logic [31:0] reset_value [9] = '{32'h0, 32'h0, 32'h0, 32'h0480, 32'h0480, 32'h0480, 32'h0, 32'h0, 32'h0};
-        logic [31:0] mask [9] = '{32'h7, 32'h7, 32'h7, 32'h3FFF, 32'h3FFF, 32'h3FFF, 32'h37, 32'h37, 32'h37};
+        logic [31:0] mask [9] = '{32'hF, 32'hF, 32'hF, 32'h3FFF, 32'h3FFF, 32'h3FFF, 32'h37, 32'h37, 32'h37};
         logic [31:0] expected [9];
         int          centre_target [5] = '{1, 1, 7, 4, 4};
         bit          centre_write [5] = '{1, 0, 0, 1, 0};
@@ -3624,6 +3628,387 @@
         expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
     endtask
 
+    // PRBS HOLD TEST
+    int          hold_set [6] = '{0, 4, 7, 8, 11, 15};
+    logic [31:0] prbs_control [LANES];   // PRBS_CTRL as last written, as it reads back
+
+    function automatic logic [31:0] control_pattern(int l);
+        bit hold = (l + l / 4) % 2 == 0;
+        bit clear = l % 5 < 2;
+        bit invert = l % 3 != 1;
+        return {28'h0, hold, clear, invert, 1'b0};
+    endfunction
+
+    // The model stops counting a lane whose HOLD is set. Every write is made with no error in flight, so
+    // the exact edge does not matter to the scoreboard.
+    task automatic write_prbs_control(input int l, input logic [31:0] value, input string what);
+        expect_write(lane_address(l, PRBS_CTRL_OFFSET), value, $sformatf("PRBS_CTRL %0d %s", l, what));
+        prbs_control[l] = value & 32'hB;
+        link.model_hold[l] = value[3];
+        if (value[2])
+            for (int s = 0; s < 3; s++)
+                saved_counts[l][s] = 0;
+    endtask
+
+    task automatic expect_controls(input string what);
+        for (int l = 0; l < LANES; l++)
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), prbs_control[l], 32'hFFFF_FFFF,
+                        $sformatf("PRBS_CTRL %0d %s", l, what));
+    endtask
+
+    task automatic expect_saved_counts(input string what);
+        int count;
+        for (int l = 0; l < LANES; l++)
+            for (int s = 0; s < 3; s++) begin
+                read_count(l, s, count);
+                if (count != saved_counts[l][s])
+                    fail($sformatf("%s: PRBS_COUNT lane %0d subchannel %0d = %0d, expected %0d", what, l, s, count,
+                                   saved_counts[l][s]));
+            end
+    endtask
+
+    // One or two bit errors in every subchannel, and a dead window in subchannel 1 of dead_lane and in
+    // subchannel 2 of the lane beside it. Every counter is then checked against the model.
+    task automatic hold_window(input int dead_lane, input string what);
+        int model_before [LANES][3];
+        int other = dead_lane ^ 1;
+
+        snapshot_model(model_before);
+        for (int round = 0; round < 2; round++) begin
+            for (int l = 0; l < LANES; l++)
+                for (int s = 0; s < 3; s++)
+                    if (round == 0 || (l + s) % 2 == 0)
+                        link.flip_next[l][s] = 4'(1 << ((l + 2 * s + round) % 4));
+            core_wait(12);
+        end
+        if (dead_lane >= 0) begin
+            link.stuck_value[dead_lane][1] = 1'b0;
+            link.stuck_value[other][2] = 1'b0;
+            link.stuck[dead_lane][1] = 1'b1;
+            link.stuck[other][2] = 1'b1;
+            core_wait(16);
+            link.stuck[dead_lane][1] = 1'b0;
+            link.stuck[other][2] = 1'b0;
+        end
+        core_wait(40);
+        compare_counts(model_before, what);
+    endtask
+
+    // REGISTER
+    task automatic hold_registers();
+        // Reset value, and bits 4 to 31 read 0
+        for (int l = 0; l < LANES; l++)
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'hFFFF_FFFF, $sformatf("PRBS_CTRL %0d reset", l));
+
+        // HOLD alone with every bit above it set, then every bit but HOLD
+        for (int l = 0; l < LANES; l++)
+            expect_write(lane_address(l, PRBS_CTRL_OFFSET), 32'hFFFF_FFF8, $sformatf("PRBS_CTRL %0d HOLD alone", l));
+        for (int l = 0; l < LANES; l++)
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h8, 32'hFFFF_FFFF, $sformatf("PRBS_CTRL %0d HOLD alone", l));
+        for (int l = 0; l < LANES; l++)
+            expect_write(lane_address(l, PRBS_CTRL_OFFSET), 32'hFFFF_FFF4, $sformatf("PRBS_CTRL %0d clear alone", l));
+        for (int l = 0; l < LANES; l++)
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'hFFFF_FFFF,
+                        $sformatf("PRBS_CTRL %0d after a clear without HOLD", l));
+
+        // Lane decode: a different pattern in every lane, read back after all are written. The checkers
+        // stay disabled, and the clear bit reads 0.
+        for (int l = 0; l < LANES; l++)
+            write_prbs_control(l, control_pattern(l), "pattern");
+        expect_controls("pattern");
+
+        // Writes to the lane's other offsets leave PRBS_CTRL as it was
+        for (int l = 0; l < LANES; l++) begin
+            expect_write(lane_address(l, PRBS_COUNT_OFFSET + 4 * (l % 3)), 32'hFF, $sformatf("PRBS_COUNT %0d", l));
+            expect_write(lane_address(l, FREEZE_OFFSET), 32'hFF, $sformatf("FREEZE %0d", l));
+            expect_write(lane_address(l, LANE_CAPTURE_OFFSET), 32'hFF, $sformatf("CAPTURE %0d", l));
+        end
+        expect_controls("after writes to other offsets");
+        for (int l = 0; l < LANES; l++) begin
+            expect_write(lane_address(l, FREEZE_OFFSET), 32'h0, $sformatf("FREEZE %0d restore", l));
+            write_prbs_control(l, 32'h0, "restore");
+        end
+        expect_controls("restored");
+    endtask
+
+    // HOLD IN SIX LANES
+    // The other lanes count all along, and each step is checked against the model
+    task automatic hold_in_traffic();
+        for (int l = 0; l < LANES; l++)
+            write_prbs_control(l, PRBS_ENABLE | PRBS_CLEAR, "enable");
+        core_wait(60);
+        expect_counts_zero("clean data");
+        hold_window(-1, "every lane counting");
+
+        foreach (hold_set[n])
+            write_prbs_control(hold_set[n], PRBS_ENABLE | PRBS_HOLD, "HOLD");
+        expect_controls("with HOLD in six lanes");
+        hold_window(4, "six lanes held");
+        hold_window(8, "six lanes held, second window");
+
+        // A clear while held empties the counters, and they stay empty
+        write_prbs_control(7, PRBS_ENABLE | PRBS_CLEAR | PRBS_HOLD, "clear while held");
+        write_prbs_control(15, PRBS_ENABLE | PRBS_CLEAR | PRBS_HOLD, "clear while held");
+        expect_controls("after a clear while held");
+        hold_window(15, "lanes 7 and 15 cleared while held");
+
+        // HOLD with the checker disabled, then the checker enabled while held
+        write_prbs_control(11, PRBS_HOLD, "HOLD with the checker disabled");
+        hold_window(10, "lane 11 held and disabled");
+        write_prbs_control(11, PRBS_ENABLE | PRBS_HOLD, "enabled while held");
+        hold_window(10, "lane 11 enabled while held");
+
+        // Counting resumes from the held counts
+        foreach (hold_set[n])
+            write_prbs_control(hold_set[n], PRBS_ENABLE, "HOLD cleared");
+        expect_controls("with HOLD cleared");
+        hold_window(0, "HOLD cleared");
+
+        // The other ten lanes held, so that every lane has held its counts
+        for (int l = 0; l < LANES; l++)
+            if (!(l inside {hold_set}))
+                write_prbs_control(l, PRBS_ENABLE | PRBS_HOLD, "HOLD in the other lanes");
+        expect_controls("with HOLD in the other ten lanes");
+        hold_window(13, "the other ten lanes held");
+        for (int l = 0; l < LANES; l++)
+            write_prbs_control(l, PRBS_ENABLE, "HOLD cleared in every lane");
+        hold_window(9, "HOLD cleared in every lane");
+    endtask
+
+    // EDGES OF THE HOLD
+    // A dead subchannel gives four errors in every cycle, so the held count names the last cycle counted
+    // and the count after the release the first cycle counted again. Each must lie inside its write, at
+    // least depth(l) cycles before the response, and the count must not move after the response.
+    task automatic hold_edges(input int l, input int s);
+        int id;
+        int start;
+        int base;
+        int held;
+        int count;
+        int total;
+        int last_counted = -1;
+        int resumed = -1;
+        int set_accept;
+        int set_done;
+        int clear_accept;
+        int clear_done;
+
+        write_prbs_control(l, PRBS_ENABLE | PRBS_CLEAR, "clear before the edges");
+        core_wait(40);
+        read_count(l, s, count);
+        if (count != 0)
+            fail($sformatf("lane %0d subchannel %0d counted %0d on clean data", l, s, count));
+        base = link.model_count[l][s];
+        start = core_cycle;
+        link.stuck_value[l][s] = 1'b0;
+        link.stuck[l][s] = 1'b1;
+        core_wait(40);
+
+        ahb.issue(1'b1, lane_address(l, PRBS_CTRL_OFFSET), PRBS_ENABLE | PRBS_HOLD, 3'd2, 2'b10, 1'b1, id);
+        ahb.wait_done(id);
+        if (ahb.response_of(id) != OKAY)
+            fail($sformatf("PRBS_CTRL %0d HOLD write response %0d", l, ahb.response_of(id)));
+        prbs_control[l] = PRBS_ENABLE | PRBS_HOLD;
+        set_accept = ahb.accept_cycle_of(id);
+        set_done = ahb.done_cycle_of(id);
+        read_count(l, s, held);
+        core_wait(40);
+        read_count(l, s, count);
+        if (count != held)
+            fail($sformatf("lane %0d subchannel %0d moved from %0d to %0d while held", l, s, held, count));
+        for (int t = start; t <= set_done; t++)
+            if (link.model_count_of(l, s, t) - base == held)
+                last_counted = t;
+        if (last_counted < 0)
+            fail($sformatf("lane %0d held count %0d is the count of no cycle", l, held));
+        else if (last_counted + 1 <= set_accept || last_counted + 1 + lane_depth(l) > set_done)
+            fail($sformatf("lane %0d HOLD took effect at the end of cycle %0d, write accepted in cycle %0d and answered in %0d",
+                           l, last_counted, set_accept, set_done));
+
+        ahb.issue(1'b1, lane_address(l, PRBS_CTRL_OFFSET), PRBS_ENABLE, 3'd2, 2'b10, 1'b1, id);
+        ahb.wait_done(id);
+        if (ahb.response_of(id) != OKAY)
+            fail($sformatf("PRBS_CTRL %0d release write response %0d", l, ahb.response_of(id)));
+        prbs_control[l] = PRBS_ENABLE;
+        clear_accept = ahb.accept_cycle_of(id);
+        clear_done = ahb.done_cycle_of(id);
+        core_wait(20);
+        link.stuck[l][s] = 1'b0;
+        core_wait(60);
+        read_count(l, s, count);
+        total = link.model_count[l][s];
+        for (int t = clear_accept - 8; t <= clear_done; t++)
+            if (count - held == total - link.model_count_of(l, s, t - 1))
+                resumed = t;
+        if (resumed < 0)
+            fail($sformatf("lane %0d count %0d after the release, %0d held, fits no first counted cycle", l, count,
+                           held));
+        else if (resumed <= clear_accept || resumed + lane_depth(l) > clear_done)
+            fail($sformatf("lane %0d counted again from cycle %0d, write accepted in cycle %0d and answered in %0d",
+                           l, resumed, clear_accept, clear_done));
+        else
+            note($sformatf("lane %0d: last cycle counted %0d (HOLD accepted in %0d, answered in %0d), first counted again %0d (release accepted in %0d, answered in %0d), %0d errors left out",
+                           l, last_counted, set_accept, set_done, resumed, clear_accept, clear_done,
+                           link.model_count_of(l, s, resumed - 1) - link.model_count_of(l, s, last_counted)));
+        saved_counts[l][s] = count;
+    endtask
+
+    // STANDBY
+    // HOLD and the counts stay through the stop and restart, and the restart adds no error
+    task automatic hold_in_standby();
+        for (int l = 0; l < LANES; l++)
+            write_prbs_control(l, PRBS_ENABLE, "before standby");
+        hold_window(6, "every lane counting before standby");
+        for (int l = 0; l < LANES; l += 2)
+            write_prbs_control(l, PRBS_ENABLE | PRBS_HOLD, "HOLD before standby");
+        core_wait(20);
+
+        link.requested = 1'b1;
+        core_wait(2);
+        wait_ack(1'b1, 200, "standby with HOLD set");
+        expect_error(1'b1, lane_address(2, PRBS_CTRL_OFFSET), 3'd2, "PRBS_CTRL 2 write in standby");
+        expect_error(1'b0, lane_address(2, PRBS_COUNT_OFFSET), 3'd2, "PRBS_COUNT 2 read in standby");
+        core_wait(60);
+        link.requested = 1'b0;
+        core_wait(2);
+        wait_valid(200, "exit with HOLD set");
+        expect_controls("after standby");
+        expect_saved_counts("after standby");
+        hold_window(2, "even lanes held after standby");
+
+        for (int l = 0; l < LANES; l += 2)
+            write_prbs_control(l, PRBS_ENABLE, "HOLD cleared after standby");
+        core_wait(40);
+        expect_saved_counts("HOLD cleared after standby, clean data");
+        hold_window(12, "HOLD cleared after standby");
+    endtask
+
+    // FABRIC RESET
+    // The reset meets a stream of PRBS_COUNT reads of two held lanes. HOLD and the counts stay, and a read
+    // in the first cycle after the reset is answered as usual.
+    task automatic hold_fabric_reset();
+        int ids [12];
+        int lane_of [12];
+        int after_id;
+        int response;
+
+        write_prbs_control(3, PRBS_ENABLE | PRBS_HOLD, "HOLD before fabric reset");
+        write_prbs_control(12, PRBS_ENABLE | PRBS_HOLD, "HOLD before fabric reset");
+        for (int n = 0; n < 12; n++) begin
+            lane_of[n] = n % 2 == 0 ? 3 : 12;
+            ahb.issue(1'b0, lane_address(lane_of[n], PRBS_COUNT_OFFSET + 4 * (n % 3)), 32'h0, 3'd2, 2'b10, 1'b1,
+                      ids[n]);
+        end
+        link.flip_next[3][0] = 4'b0100;
+        link.flip_next[12][2] = 4'b0001;
+        while (ahb.accept_cycle_of(ids[4]) < 0)
+            fabric_wait(1);
+        fabric_wait(1);
+        assert_fabric_reset(5);
+        ahb.issue(1'b0, lane_address(12, PRBS_CTRL_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, after_id);
+        ahb.wait_done(after_id);
+
+        outcomes = "";
+        for (int n = 0; n < 12; n++) begin
+            response = ahb.response_of(ids[n]);
+            outcomes = {outcomes, letter(response)};
+            if (response != OKAY && response != ABANDONED)
+                fail($sformatf("PRBS_COUNT %0d.%0d read in flight at fabric reset: response %0d", lane_of[n], n % 3,
+                               response));
+            else if (response == OKAY && ahb.rdata_of(ids[n]) != 32'(saved_counts[lane_of[n]][n % 3]))
+                fail($sformatf("PRBS_COUNT %0d.%0d read in flight at fabric reset: 0x%08h, expected %0d (held)",
+                               lane_of[n], n % 3, ahb.rdata_of(ids[n]), saved_counts[lane_of[n]][n % 3]));
+        end
+        note($sformatf("fabric reset in a stream of held counts, responses (A abandoned): %s", outcomes));
+        if (ahb.response_of(after_id) != OKAY || ahb.rdata_of(after_id) != prbs_control[12])
+            fail($sformatf("PRBS_CTRL 12 read in the first cycle after fabric reset: response %0d data 0x%08h",
+                           ahb.response_of(after_id), ahb.rdata_of(after_id)));
+        core_wait(20);
+        expect_controls("after fabric reset");
+        expect_saved_counts("after fabric reset");
+        write_prbs_control(3, PRBS_ENABLE, "HOLD cleared after fabric reset");
+        write_prbs_control(12, PRBS_ENABLE, "HOLD cleared after fabric reset");
+        hold_window(3, "HOLD cleared after fabric reset");
+    endtask
+
+    // CORE RESET
+    // The reset comes while six lanes are held and counting, the others held and disabled, a dead
+    // subchannel runs in a held lane and a stream of PRBS_CTRL and PRBS_COUNT reads is in flight. HOLD and
+    // every count are 0 after it, a read in the first cycle after it is refused, and the enabled checkers
+    // count again.
+    task automatic hold_core_reset();
+        int ids [8];
+        int lane_of [8];
+        int after_id;
+        int response;
+        logic [31:0] expected;
+
+        for (int l = 0; l < LANES; l++)
+            write_prbs_control(l, l inside {hold_set} ? PRBS_ENABLE | PRBS_HOLD : PRBS_HOLD,
+                               "HOLD before core reset");
+        link.stuck_value[4][0] = 1'b0;
+        link.stuck[4][0] = 1'b1;
+        core_wait(20);
+        for (int n = 0; n < 8; n++) begin
+            lane_of[n] = hold_set[n % 6];
+            if (n % 2 == 0)
+                ahb.issue(1'b0, lane_address(lane_of[n], PRBS_CTRL_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, ids[n]);
+            else
+                ahb.issue(1'b0, lane_address(lane_of[n], PRBS_COUNT_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, ids[n]);
+        end
+        while (ahb.accept_cycle_of(ids[2]) < 0)
+            core_wait(1);
+        assert_core_reset(4 + $rtoi($ceil(16 * fabric_period_ns / core_period_ns)));
+        ahb.issue(1'b0, lane_address(0, PRBS_CTRL_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, after_id);
+        ahb.wait_done(after_id);
+        link.stuck[4][0] = 1'b0;
+
+        outcomes = "";
+        for (int n = 0; n < 8; n++) begin
+            response = ahb.response_of(ids[n]);
+            expected = n % 2 == 0 ? prbs_control[lane_of[n]] : 32'(saved_counts[lane_of[n]][0]);
+            outcomes = {outcomes, letter(response)};
+            if (response != OKAY && response != ERROR)
+                fail($sformatf("read %0d of lane %0d in flight at core reset: response %0d", n, lane_of[n], response));
+            else if (response == OKAY && ahb.rdata_of(ids[n]) != expected)
+                fail($sformatf("read %0d of lane %0d in flight at core reset: 0x%08h, expected 0x%08h", n, lane_of[n],
+                               ahb.rdata_of(ids[n]), expected));
+        end
+        note($sformatf("core reset with HOLD set, responses of the stream: %s", outcomes));
+        if (ahb.response_of(after_id) != ERROR)
+            fail($sformatf("PRBS_CTRL 0 read in the first cycle after core reset: response %0d, expected ERROR",
+                           ahb.response_of(after_id)));
+
+        wait_valid(100, "after core reset with HOLD set");
+        wait_core_ready(100);
+        for (int l = 0; l < LANES; l++) begin
+            prbs_control[l] = 32'h0;
+            link.model_hold[l] = 1'b0;
+            for (int s = 0; s < 3; s++)
+                saved_counts[l][s] = 0;
+        end
+        expect_controls("after core reset");
+        expect_saved_counts("after core reset");
+        for (int l = 0; l < LANES; l++)
+            write_prbs_control(l, PRBS_ENABLE, "enable after core reset");
+        core_wait(40);
+        hold_window(4, "counting after core reset");
+    endtask
+
+    task automatic test_prbs_hold();
+        expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
+        for (int l = 0; l < LANES; l++)
+            prbs_control[l] = 32'h0;
+        hold_registers();
+        hold_in_traffic();
+        hold_edges(0, 0);
+        hold_edges(8, 2);
+        hold_in_standby();
+        hold_fabric_reset();
+        hold_core_reset();
+        expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
+    endtask
+
     // WORKLOAD
     task automatic test_workload();
         int window = 2000;
@@ -3723,6 +4108,7 @@
             "fabric_reset": timeout_us = 60.0;
             "equalizer": timeout_us = 30.0;
             "lane_freeze": timeout_us = 120.0;
+            "prbs_hold": timeout_us = 80.0;
             default: timeout_us = 40.0;
         endcase
         void'($value$plusargs("timeout_us=%f", timeout_us));
@@ -3754,6 +4140,7 @@
             "workload": test_workload();
             "equalizer": test_equalizer();
             "lane_freeze": test_lane_freeze();
+            "prbs_hold": test_prbs_hold();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         ahb_idle();
