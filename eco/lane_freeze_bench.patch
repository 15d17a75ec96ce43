diff --git a/tb/rxdsp_top_tb.sv b/tb/rxdsp_top_tb.sv
index 1798fc0..4680eeb 100644
--- a/tb/rxdsp_top_tb.sv
+++ b/tb/rxdsp_top_tb.sv
@@ -18,13 +18,14 @@ module rxdsp_top_tb;
     localparam logic [31:0] FLOOR_ADDRESS = 32'h0104;
     localparam logic [31:0] POWER_ADDRESS = 32'h0108;
     localparam logic [31:0] CAPTURE_ADDRESS = 32'h010C;
-    localparam logic [31:0] ID_VALUE = 32'h5258_4401;
+    localparam logic [31:0] ID_VALUE = 32'h5258_4402;
     localparam logic [31:0] ADAPT_RESET = 32'h0000_01F0;
     localparam logic [31:0] FLOOR_RESET = 32'h0000_0802;
 
     localparam int DESKEW_OFFSET = 'h00;
     localparam int PRBS_CTRL_OFFSET = 'h04;
     localparam int PRBS_COUNT_OFFSET = 'h08;
+    localparam int FREEZE_OFFSET = 'h14;
     localparam int LANE_CAPTURE_OFFSET = 'h20;
 
     localparam int COEF_T = 'h20;
@@ -2759,6 +2760,870 @@ module rxdsp_top_tb;
         end
     endtask
 
+    // LANE FREEZE TEST
+    localparam bit [4:0] HOLD_W = 5'b00001;
+    localparam bit [4:0] HOLD_O = 5'b00010;
+    localparam bit [4:0] HOLD_F = 5'b00100;
+    localparam bit [4:0] HOLD_H = 5'b01000;
+    localparam bit [4:0] HOLD_T = 5'b10000;
+    localparam int GROUP_W = 0;
+    localparam int GROUP_F = 2;
+    localparam int GROUP_H = 3;
+    localparam int GROUP_T = 4;
+    localparam int WINDOW_RATE = 1;
+    localparam int WINDOW_CYCLES = 4;
+
+    // Accumulators as the bench expects them, FREEZE as last written, and the holds of the open window
+    int          accumulator [LANES][64];
+    bit   [4:0]  lane_hold [LANES];
+    bit   [4:0]  adapt_hold = 5'h1F;
+    bit   [4:0]  held_throughout [LANES];
+    bit   [4:0]  held_sometime [LANES];
+    int          window_rate = 0;
+    int          window_count = 0;
+
+    // Coefficient tables, filled once. The loops run to a variable bound, so that the simulator does not
+    // unroll them.
+    int          coef_slots = 64;
+    int          lane_slots = LANES;
+    int          group_of [64];
+    int          step_of [64];
+    int          members [5][12];
+    int          member_count [5];
+
+    // Coefficient reads issued back to back
+    int          batch_lane [1024];
+    int          batch_index [1024];
+    int          batch_id [1024];
+    int          batch_size = 0;
+
+    function automatic int coef_group(int index);
+        return group_of[index];
+    endfunction
+
+    function automatic string group_name(int group);
+        case (group)
+            0: return "W";
+            1: return "O";
+            2: return "F";
+            3: return "H";
+            default: return "T";
+        endcase
+    endfunction
+
+    function automatic int group_member(int group, int n);
+        return members[group][n % member_count[group]];
+    endfunction
+
+    function automatic logic [31:0] freeze_pattern(int l);
+        return 32'((7 * l + 3) % 32);
+    endfunction
+
+    // Step of each accumulator with the constant pattern D = (+1, -1, +1) and the reset coefficients. The
+    // comparator then gives 64 * D, which the reset target of 4 meets exactly, so e = 0 and E = +1 in
+    // every subchannel. While each accumulator stays inside its reset coefficient no step changes this.
+    function automatic void fill_coef_tables();
+        int code [3][4] = '{'{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
+        int level [3] = '{1, -1, 1};
+        int sum;
+        for (int g = 0; g < 5; g++)
+            member_count[g] = 0;
+        for (int index = 0; index < coef_slots; index++) begin
+            group_of[index] = -1;
+            step_of[index] = 0;
+            if (!coef_present(index))
+                continue;
+            group_of[index] = index < 'h0C ? 0 : index < 'h10 ? 1 : index < 'h1C ? 2 : index < 'h20 ? 3 : 4;
+            sum = 0;
+            case (group_of[index])
+                0: begin
+                    for (int s = 0; s < 3; s++)
+                        sum += code[s][index % 4] * level[s];
+                    step_of[index] = sum > 0 ? -1 : 1;
+                end
+                1: begin
+                    for (int s = 0; s < 3; s++)
+                        sum += code[s][index - 'h0C];
+                    step_of[index] = sum > 0 ? -1 : 1;
+                end
+                2: step_of[index] = -level[(index - 'h10) / 4];
+                3: step_of[index] = level[index - 'h1C];
+                default: step_of[index] = level[index - 'h20];
+            endcase
+            members[group_of[index]][member_count[group_of[index]]] = index;
+            member_count[group_of[index]]++;
+        end
+    endfunction
+
+    function automatic int pattern_step(int index);
+        return step_of[index];
+    endfunction
+
+    function automatic void reset_accumulators();
+        for (int l = 0; l < lane_slots; l++) begin
+            lane_hold[l] = 5'h00;
+            for (int index = 0; index < coef_slots; index++)
+                accumulator[l][index] = int'(coef_reset(index));
+        end
+        adapt_hold = 5'h1F;
+    endfunction
+
+    function automatic string hold_text(int l, int group);
+        if (held_throughout[l][group])
+            return "held";
+        if (held_sometime[l][group])
+            return "held for part of the window";
+        return "adapting";
+    endfunction
+
+    // BATCHED READS
+    function automatic void batch_add(int l, int index);
+        batch_lane[batch_size] = l;
+        batch_index[batch_size] = index;
+        batch_size++;
+    endfunction
+
+    task automatic batch_run();
+        for (int n = 0; n < batch_size; n++)
+            ahb.issue(1'b0, coef_address(batch_lane[n], batch_index[n]), 32'h0, 3'd2, 2'b10, 1'b1, batch_id[n]);
+        if (batch_size > 0)
+            ahb.wait_done(batch_id[batch_size - 1]);
+    endtask
+
+    function automatic int batch_value(int n, string what);
+        int id = batch_id[n];
+        if (ahb.response_of(id) != OKAY) begin
+            fail($sformatf("%s: read of tile %0d coefficient 0x%02h, response %0d", what, batch_lane[n],
+                           batch_index[n], ahb.response_of(id)));
+            return -1;
+        end
+        return int'(ahb.rdata_of(id) & 32'h3FFF);
+    endfunction
+
+    task automatic batch_check(input string what);
+        int value;
+        batch_run();
+        for (int n = 0; n < batch_size; n++) begin
+            int l = batch_lane[n];
+            int index = batch_index[n];
+            value = batch_value(n, what);
+            if (value >= 0 && value != accumulator[l][index])
+                fail($sformatf("%s: tile %0d coefficient 0x%02h (%s) = 0x%04h, expected 0x%04h", what, l, index,
+                               group_name(coef_group(index)), value, accumulator[l][index]));
+        end
+        batch_size = 0;
+    endtask
+
+    task automatic check_tile(input int l, input string what);
+        for (int index = 0; index < coef_slots; index++)
+            if (group_of[index] >= 0)
+                batch_add(l, index);
+        batch_check(what);
+    endtask
+
+    // ADAPTATION WINDOWS
+    function automatic void track_hold(int l);
+        bit [4:0] now = adapt_hold | lane_hold[l];
+        held_throughout[l] &= now;
+        held_sometime[l] |= now;
+    endfunction
+
+    task automatic set_lane_hold(input int l, input bit [4:0] hold);
+        expect_write(lane_address(l, FREEZE_OFFSET), 32'hFFFF_FFE0 | 32'(hold), $sformatf("FREEZE %0d", l));
+        lane_hold[l] = hold;
+        track_hold(l);
+    endtask
+
+    task automatic set_adapt_hold(input bit [4:0] hold);
+        expect_write(ADAPT_ADDRESS, {23'h0, hold, 4'(window_rate)}, "ADAPT");
+        adapt_hold = hold;
+        for (int l = 0; l < lane_slots; l++)
+            track_hold(l);
+    endtask
+
+    task automatic open_window(input bit [4:0] hold, input int rate);
+        window_rate = rate;
+        for (int l = 0; l < lane_slots; l++) begin
+            held_throughout[l] = 5'h1F;
+            held_sometime[l] = 5'h00;
+        end
+        set_adapt_hold(hold);
+    endtask
+
+    // Freezes every group again and reads one coefficient of the chosen groups in every tile: the counting
+    // group (the first in T, H, F, W, O that adapted all the window), the held groups, the focus group, or
+    // all five. The groups that adapted all the window moved by the same number of updates.
+    task automatic close_window(input string what, input int focus, input bit every_group);
+        bit [4:0] final_hold [LANES];
+        int       counter [LANES];
+        int       count [LANES];
+        int       moved [LANES][5];
+        bit       seen [LANES][5];
+        int       lowest = 32'h7FFF_FFFF;
+        int       highest = -1;
+
+        for (int l = 0; l < lane_slots; l++)
+            final_hold[l] = adapt_hold | lane_hold[l];
+        expect_write(ADAPT_ADDRESS, 32'h1F0 | 32'(window_rate), "ADAPT frozen");
+        adapt_hold = 5'h1F;
+
+        for (int l = 0; l < lane_slots; l++) begin
+            counter[l] = -1;
+            count[l] = 0;
+            for (int g = 4; g >= 0; g--)
+                if (!held_sometime[l][g] && counter[l] < 0)
+                    counter[l] = g;
+            for (int g = 0; g < 5; g++) begin
+                seen[l][g] = 1'b0;
+                moved[l][g] = 0;
+                if (g == counter[l] || held_sometime[l][g] || g == focus || every_group)
+                    batch_add(l, group_member(g, window_count + l));
+            end
+        end
+        batch_run();
+        for (int n = 0; n < batch_size; n++) begin
+            int l = batch_lane[n];
+            int index = batch_index[n];
+            int value = batch_value(n, what);
+            if (value < 0)
+                continue;
+            seen[l][coef_group(index)] = 1'b1;
+            moved[l][coef_group(index)] = (value - accumulator[l][index]) * pattern_step(index);
+        end
+        batch_size = 0;
+
+        for (int l = 0; l < lane_slots; l++) begin
+            if (counter[l] >= 0) begin
+                count[l] = moved[l][counter[l]];
+                if (count[l] < 2)
+                    fail($sformatf("%s: tile %0d group %s (coefficient 0x%02h) moved by %0d steps while adapting",
+                                   what, l, group_name(counter[l]), group_member(counter[l], window_count + l),
+                                   count[l]));
+                if (count[l] < lowest)
+                    lowest = count[l];
+                if (count[l] > highest)
+                    highest = count[l];
+            end
+            for (int g = 0; g < 5; g++) begin
+                string where;
+                if (!seen[l][g])
+                    continue;
+                where = $sformatf("%s: tile %0d group %s (coefficient 0x%02h, %s, FREEZE 0x%02h)", what, l,
+                                  group_name(g), group_member(g, window_count + l), hold_text(l, g), lane_hold[l]);
+                if (held_throughout[l][g]) begin
+                    if (moved[l][g] != 0)
+                        fail($sformatf("%s moved by %0d steps", where, moved[l][g]));
+                end else if (!held_sometime[l][g]) begin
+                    if (moved[l][g] != count[l])
+                        fail($sformatf("%s moved by %0d steps, group %s by %0d", where, moved[l][g],
+                                       group_name(counter[l]), count[l]));
+                end else if (moved[l][g] < 0 || (counter[l] >= 0 && moved[l][g] > count[l]) ||
+                             (!final_hold[l][g] && moved[l][g] == 0)) begin
+                    fail($sformatf("%s moved by %0d steps, the adapting groups by %0d", where, moved[l][g],
+                                   count[l]));
+                end
+            end
+            for (int index = 0; index < coef_slots; index++) begin
+                int g = coef_group(index);
+                if (g < 0 || held_throughout[l][g])
+                    continue;
+                accumulator[l][index] += pattern_step(index) * (held_sometime[l][g] ? moved[l][g] : count[l]);
+            end
+        end
+        note($sformatf("%s: adapting groups moved by %0d to %0d steps", what, lowest, highest));
+        window_count++;
+    endtask
+
+    // REGISTER
+    task automatic freeze_registers();
+        int alias_offsets [6] = '{'h10, 'h18, 'h1C, 'h34, 'h54, 'h94};
+
+        // Reset value, and bits 5 to 31 read 0
+        for (int l = 0; l < lane_slots; l++)
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'h0, 32'hFFFF_FFFF, $sformatf("FREEZE %0d reset", l));
+        for (int l = 0; l < lane_slots; l++)
+            expect_write(lane_address(l, FREEZE_OFFSET), 32'hFFFF_FFFF, $sformatf("FREEZE %0d", l));
+        for (int l = 0; l < lane_slots; l++)
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'h1F, 32'hFFFF_FFFF, $sformatf("FREEZE %0d all ones", l));
+
+        // Lane decode: a different value in every lane, read back after all are written
+        for (int l = 0; l < lane_slots; l++)
+            expect_write(lane_address(l, FREEZE_OFFSET), 32'hFFFF_FFE0 | freeze_pattern(l),
+                         $sformatf("FREEZE %0d", l));
+        for (int l = 0; l < lane_slots; l++) begin
+            expect_read(lane_address(l, FREEZE_OFFSET), freeze_pattern(l), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d pattern", l));
+            expect_read(lane_address(l, DESKEW_OFFSET), 32'h0, 32'h37, $sformatf("DESKEW %0d beside FREEZE", l));
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'h7, $sformatf("PRBS_CTRL %0d beside FREEZE", l));
+        end
+
+        // Writes beside it in every lane: an unused offset with the complement, and coefficient 0x05 of the tile
+        for (int l = 0; l < lane_slots; l++) begin
+            expect_write(lane_address(l, 'h18), 32'hFFFF_FFE0 | (~freeze_pattern(l) & 32'h1F),
+                         $sformatf("lane %0d offset 0x18", l));
+            expect_write(coef_address(l, 'h14 / 4), 32'(coef_reset('h14 / 4) >> 8),
+                         $sformatf("tile %0d coefficient 0x05", l));
+        end
+        for (int l = 0; l < lane_slots; l++)
+            expect_read(lane_address(l, FREEZE_OFFSET), freeze_pattern(l), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d after writes beside it", l));
+
+        // Neighbouring offsets, the other lane registers and the same offset as a coefficient leave it alone
+        for (int n = 0; n < 2; n++) begin
+            int l = n == 0 ? 3 : 12;
+            foreach (alias_offsets[k])
+                expect_write(lane_address(l, alias_offsets[k]), 32'hFFFF_FFFF,
+                             $sformatf("lane %0d offset 0x%02h", l, alias_offsets[k]));
+            expect_write(coef_address(l, 'h14 / 4), 32'(coef_reset('h14 / 4) >> 8),
+                         $sformatf("tile %0d coefficient 0x05", l));
+            set_deskew(l, 31);
+            expect_write(lane_address(l, PRBS_CTRL_OFFSET), 32'h2, $sformatf("PRBS_CTRL %0d", l));
+            expect_read(lane_address(l, FREEZE_OFFSET), freeze_pattern(l), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d after writes beside it", l));
+            foreach (alias_offsets[k])
+                expect_read(lane_address(l, alias_offsets[k]), 32'h0, 32'hFFFF_FFFF,
+                            $sformatf("lane %0d offset 0x%02h", l, alias_offsets[k]));
+            expect_read(coef_address(l, 'h14 / 4), 32'(coef_reset('h14 / 4)), 32'h3FFF,
+                        $sformatf("tile %0d coefficient 0x05 beside FREEZE", l));
+            expect_read(lane_address(l, DESKEW_OFFSET), deskew_field(31), 32'h37, $sformatf("DESKEW %0d", l));
+            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h2, 32'h7, $sformatf("PRBS_CTRL %0d", l));
+            set_deskew(l, 0);
+            expect_write(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, $sformatf("PRBS_CTRL %0d", l));
+        end
+        expect_read(32'h0114, 32'h0, 32'hFFFF_FFFF, "unmapped global offset 0x14");
+        expect_read(32'h0014, 32'h0, 32'hFFFF_FFFF, "unmapped fabric offset 0x14");
+
+        // Byte offsets 1 to 3 reach FREEZE itself, since a core register is decoded from ahb_haddr[15:2]
+        for (int offset = 1; offset < 4; offset++) begin
+            int l = 5 * offset;
+            bit [4:0] value = offset == 1 ? 5'h15 : offset == 2 ? 5'h0A : 5'h13;
+            expect_write(lane_address(l, FREEZE_OFFSET) + offset, 32'hFFFF_FFE0 | 32'(value),
+                         $sformatf("FREEZE %0d at offset %0d", l, offset));
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'(value), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d after a write at offset %0d", l, offset));
+            expect_read(lane_address(l, FREEZE_OFFSET) + offset, 32'(value), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d read at offset %0d", l, offset));
+            expect_read(lane_address(l - 1, FREEZE_OFFSET), freeze_pattern(l - 1), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d beside a write at offset %0d", l - 1, offset));
+            expect_read(lane_address(l, 'h18), 32'h0, 32'hFFFF_FFFF,
+                        $sformatf("lane %0d offset 0x18 above a write at offset %0d", l, offset));
+        end
+
+        for (int l = 0; l < lane_slots; l++)
+            expect_write(lane_address(l, FREEZE_OFFSET), 32'hFFFF_FFE0, $sformatf("FREEZE %0d", l));
+        for (int l = 0; l < lane_slots; l++)
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'h0, 32'hFFFF_FFFF, $sformatf("FREEZE %0d cleared", l));
+    endtask
+
+    // ONE LANE HOLDING ONE GROUP
+    task automatic freeze_each_group();
+        int held_lane [5] = '{0, 7, 15, 8, 10};
+        for (int g = 0; g < 5; g++) begin
+            int l = held_lane[g];
+            set_lane_hold(l, 5'(1 << g));
+            open_window(5'h00, WINDOW_RATE);
+            core_wait(WINDOW_CYCLES);
+            close_window($sformatf("lane %0d holding %s alone", l, group_name(g)), g, 1'b0);
+            check_tile(l, $sformatf("tile %0d after holding %s alone", l, group_name(g)));
+            set_lane_hold(l, 5'h00);
+        end
+    endtask
+
+    // EVERY LANE HOLDING ONE GROUP
+    task automatic freeze_rotation();
+        for (int r = 0; r < 5; r++) begin
+            for (int l = 0; l < lane_slots; l++)
+                set_lane_hold(l, 5'(1 << ((l + r) % 5)));
+            open_window(5'h00, WINDOW_RATE);
+            core_wait(WINDOW_CYCLES);
+            close_window($sformatf("every lane holding one group, rotation %0d", r), r, 1'b0);
+        end
+        for (int l = 0; l < lane_slots; l++)
+            set_lane_hold(l, 5'h00);
+    endtask
+
+    // FREEZE WITH ADAPT
+    task automatic freeze_with_adapt();
+        // ADAPT holds W, which FREEZE does not, and FREEZE holds H, which ADAPT does not
+        set_lane_hold(2, HOLD_H);
+        set_lane_hold(13, HOLD_O | HOLD_H);
+        open_window(HOLD_W, 4);
+        expect_read(ADAPT_ADDRESS, {23'h0, HOLD_W, 4'd4}, 32'h1FF, "ADAPT shows its own freeze");
+        expect_read(lane_address(2, FREEZE_OFFSET), 32'(HOLD_H), 32'hFFFF_FFFF, "FREEZE 2 shows its own bits");
+        expect_read(lane_address(13, FREEZE_OFFSET), 32'(HOLD_O | HOLD_H), 32'hFFFF_FFFF,
+                    "FREEZE 13 shows its own bits");
+        close_window("ADAPT holding W, FREEZE holding H", GROUP_H, 1'b0);
+
+        // Clearing ADAPT's freeze leaves the groups that FREEZE holds
+        set_lane_hold(2, HOLD_F);
+        set_lane_hold(13, HOLD_T);
+        open_window(HOLD_F | HOLD_T, 2);
+        core_wait(16);
+        set_adapt_hold(5'h00);
+        core_wait(8);
+        close_window("ADAPT's freeze of F and T cleared, FREEZE holding F or T", -1, 1'b0);
+
+        // Clearing FREEZE leaves the groups that ADAPT holds
+        set_lane_hold(2, HOLD_H);
+        set_lane_hold(13, HOLD_O | HOLD_T);
+        open_window(HOLD_T, 4);
+        set_lane_hold(13, HOLD_O);
+        set_lane_hold(2, 5'h00);
+        expect_read(lane_address(13, FREEZE_OFFSET), 32'(HOLD_O), 32'hFFFF_FFFF, "FREEZE 13 after T cleared");
+        close_window("FREEZE's hold of T cleared while ADAPT holds T", GROUP_T, 1'b0);
+        set_lane_hold(13, 5'h00);
+    endtask
+
+    // COEFFICIENT WRITE TO A HELD TILE
+    // Tile 3 holds every group and takes values one above its reset coefficients. Tile 12 holds W while
+    // the rest adapts, so its weights are written with their reset values, which leave the datapath as it
+    // is; they differ from the accumulators only in the fraction that the write sets.
+    task automatic freeze_coefficient_write();
+        int index_all [5] = '{'h06, 'h0F, 'h18, 'h1C, 'h22};
+        int index_weight [2] = '{'h01, 'h0B};
+        int value;
+
+        set_lane_hold(3, 5'h1F);
+        set_lane_hold(12, HOLD_W);
+        foreach (index_weight[k])
+            if (accumulator[12][index_weight[k]] == int'(coef_reset(index_weight[k])))
+                fail($sformatf("tile 12 coefficient 0x%02h has not adapted, so a write of its reset value is not seen",
+                               index_weight[k]));
+        open_window(5'h00, 6);
+        foreach (index_all[k]) begin
+            value = int'(coef_reset(index_all[k]) >> 8) + 1;
+            expect_write(coef_address(3, index_all[k]), 32'(value), "coefficient of held tile 3");
+            accumulator[3][index_all[k]] = {6'(value), 8'h80};
+        end
+        foreach (index_weight[k]) begin
+            expect_write(coef_address(12, index_weight[k]), 32'(coef_reset(index_weight[k]) >> 8),
+                         "weight of tile 12 holding W");
+            accumulator[12][index_weight[k]] = int'(coef_reset(index_weight[k]));
+        end
+        foreach (index_all[k])
+            batch_add(3, index_all[k]);
+        foreach (index_weight[k])
+            batch_add(12, index_weight[k]);
+        batch_check("written to a held tile, read at once");
+        core_wait(300);
+        foreach (index_all[k])
+            batch_add(3, index_all[k]);
+        foreach (index_weight[k])
+            batch_add(12, index_weight[k]);
+        batch_check("written to a held tile, read 300 cycles later");
+        close_window("coefficient writes to held tiles", GROUP_W, 1'b0);
+
+        foreach (index_all[k]) begin
+            expect_write(coef_address(3, index_all[k]), 32'(coef_reset(index_all[k]) >> 8), "tile 3 restore");
+            accumulator[3][index_all[k]] = int'(coef_reset(index_all[k]));
+        end
+        set_lane_hold(3, 5'h00);
+        set_lane_hold(12, 5'h00);
+    endtask
+
+    // CORE RESET IN TRAFFIC
+    // FREEZE holds every group in the even lanes and one group in the odd lanes while the others adapt. The
+    // reset comes during a stream of FREEZE and coefficient reads, and FREEZE is read from the first cycle
+    // after it: ERROR until the sequencer reaches RUN, then 0.
+    task automatic freeze_core_reset_in_traffic();
+        int          ids [8];
+        int          after_ids [16];
+        int          stream_lane [8];
+        int          stream_index [8];
+        int          first_lanes [4] = '{0, 7, 8, 15};
+        int          id;
+        int          value;
+        int          normal = 0;
+        realtime     release_time;
+        realtime     rise;
+        string       what;
+
+        for (int l = 0; l < lane_slots; l++)
+            set_lane_hold(l, l % 2 == 0 ? 5'h1F : 5'(1 << (l % 5)));
+        open_window(5'h00, 5);
+        core_wait(60);
+        for (int l = 0; l < lane_slots; l++)
+            for (int g = 0; g < 5; g++)
+                if (held_throughout[l][g] || l % 2 == 1)
+                    batch_add(l, group_member(g, l));
+        batch_run();
+        for (int n = 0; n < batch_size; n++) begin
+            int l = batch_lane[n];
+            int index = batch_index[n];
+            int g = coef_group(index);
+            value = batch_value(n, "before core reset");
+            if (value < 0)
+                continue;
+            if (held_throughout[l][g] && value != accumulator[l][index])
+                fail($sformatf("before core reset: tile %0d coefficient 0x%02h (%s, held by FREEZE 0x%02h) = 0x%04h, expected 0x%04h",
+                               l, index, group_name(g), lane_hold[l], value, accumulator[l][index]));
+            if (!held_throughout[l][g] && value == accumulator[l][index])
+                fail($sformatf("before core reset: tile %0d coefficient 0x%02h (%s, adapting) still 0x%04h", l, index,
+                               group_name(g), value));
+        end
+        batch_size = 0;
+
+        for (int n = 0; n < 8; n++) begin
+            stream_lane[n] = (5 * n + 2) % LANES;
+            stream_index[n] = n % 2 == 0 ? -1 : group_member(stream_lane[n] % 2 == 0 ? n % 5 : stream_lane[n] % 5, n);
+            if (stream_index[n] < 0)
+                ahb.issue(1'b0, lane_address(stream_lane[n], FREEZE_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, ids[n]);
+            else
+                ahb.issue(1'b0, coef_address(stream_lane[n], stream_index[n]), 32'h0, 3'd2, 2'b10, 1'b1, ids[n]);
+        end
+        while (ahb.accept_cycle_of(ids[3]) < 0)
+            core_wait(1);
+
+        // The reads behind the one in flight get their ERROR responses, two fabric cycles each, once the
+        // reset shows in STATUS. The reset is held for them in fabric cycles, so that the reads after it
+        // start in its first fabric cycle at any clock ratio.
+        assert_core_reset(4 + $rtoi($ceil(16 * fabric_period_ns / core_period_ns)));
+        release_time = $realtime;
+        if (!ahb.idle())
+            fail("the stream before the core reset was still running when the reset ended");
+        for (int n = 0; n < 16; n++)
+            ahb.issue(1'b0, lane_address(first_lanes[n % 4], FREEZE_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, after_ids[n]);
+        ahb.wait_done(after_ids[15]);
+        wait_valid(100, "after core reset in traffic");
+        rise = link.valid_rise_time;
+        if (ahb.accept_time_of(after_ids[0]) > release_time + 1.5 * fabric_period_ns)
+            fail($sformatf("FREEZE read after core reset: address phase at %0t, reset released at %0t",
+                           ahb.accept_time_of(after_ids[0]), release_time));
+
+        outcomes = "";
+        for (int n = 0; n < 8; n++) begin
+            int l = stream_lane[n];
+            id = ids[n];
+            what = stream_index[n] < 0 ? $sformatf("FREEZE %0d read in flight at core reset", l) :
+                   $sformatf("tile %0d coefficient 0x%02h read in flight at core reset", l, stream_index[n]);
+            outcomes = {outcomes, letter(ahb.response_of(id))};
+            if (ahb.response_of(id) != OKAY && ahb.response_of(id) != ERROR)
+                fail($sformatf("%s: response %0d", what, ahb.response_of(id)));
+            else if (ahb.response_of(id) == OKAY && stream_index[n] < 0 && ahb.rdata_of(id) != 32'(lane_hold[l]))
+                fail($sformatf("%s: 0x%08h, expected 0x%02h", what, ahb.rdata_of(id), lane_hold[l]));
+            else if (ahb.response_of(id) == OKAY && stream_index[n] >= 0 &&
+                     (ahb.rdata_of(id) & 32'h3FFF) != 32'(accumulator[l][stream_index[n]]))
+                fail($sformatf("%s: 0x%08h, expected 0x%04h (held)", what, ahb.rdata_of(id),
+                               accumulator[l][stream_index[n]]));
+        end
+        outcomes = {outcomes, ", after the reset "};
+        for (int n = 0; n < 16; n++) begin
+            id = after_ids[n];
+            what = $sformatf("FREEZE %0d read %0d after core reset", first_lanes[n % 4], n);
+            outcomes = {outcomes, letter(ahb.response_of(id))};
+            if (ahb.response_of(id) != OKAY && ahb.response_of(id) != ERROR)
+                fail($sformatf("%s: response %0d", what, ahb.response_of(id)));
+            else if (n == 0 && ahb.response_of(id) != ERROR)
+                fail($sformatf("%s, in the first cycle after the reset: response %0d", what, ahb.response_of(id)));
+            else if (ahb.done_time_of(id) < rise && ahb.response_of(id) != ERROR)
+                fail($sformatf("%s: completed at %0t before link_valid rose at %0t, response %0d", what,
+                               ahb.done_time_of(id), rise, ahb.response_of(id)));
+            else if (ahb.accept_time_of(id) > rise && ahb.response_of(id) != OKAY)
+                fail($sformatf("%s: address phase after link_valid rose, response %0d", what, ahb.response_of(id)));
+            else if (ahb.response_of(id) == OKAY && ahb.rdata_of(id) != 32'h0)
+                fail($sformatf("%s: 0x%08h, expected 0 after core reset", what, ahb.rdata_of(id)));
+            if (ahb.response_of(id) == OKAY)
+                normal++;
+        end
+        note($sformatf("core reset in traffic with FREEZE set, responses of the stream: %s", outcomes));
+        if (normal < 4)
+            fail($sformatf("FREEZE reads after core reset in traffic: only %0d answered OKAY", normal));
+
+        // FREEZE and ADAPT at reset, and the accumulators at their reset values
+        wait_core_ready(100);
+        expect_read(ADAPT_ADDRESS, ADAPT_RESET, 32'h1FF, "ADAPT after core reset");
+        for (int l = 0; l < lane_slots; l++)
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'h0, 32'hFFFF_FFFF, $sformatf("FREEZE %0d after core reset", l));
+        reset_accumulators();
+        for (int l = 0; l < lane_slots; l++)
+            batch_add(l, group_member(l % 5, l + 1));
+        batch_check("reset value after core reset");
+
+        // Every group adapts again in every tile
+        open_window(5'h00, WINDOW_RATE);
+        core_wait(WINDOW_CYCLES);
+        close_window("after core reset", -1, 1'b1);
+    endtask
+
+    // ACCESSES FROM THE FIRST CYCLE AFTER A CORE RESET
+    // Reads of lanes 0, 7, 8 and 15 and writes to lanes 0 and 8, back to back from start fabric cycles
+    // after the release. FREEZE is set in every lane before the reset, all groups in the odd lanes.
+    task automatic freeze_after_core_reset(input int start);
+        localparam int COUNT = 24;
+        int          target [4] = '{0, 7, 8, 15};
+        int          ids [COUNT];
+        int          lane_of [COUNT];
+        bit          write [COUNT];
+        logic [31:0] value [COUNT];
+        bit   [4:0]  expected [LANES];
+        int          normal = 0;
+        int          refused = 0;
+        realtime     rise;
+        string       what;
+
+        for (int l = 0; l < lane_slots; l++)
+            set_lane_hold(l, l % 2 == 1 ? 5'h1F : 5'(1 << ((l + 3) % 5)));
+        core_wait(20);
+        assert_core_reset(34);
+        if (start > 0)
+            fabric_wait(start);
+        for (int n = 0; n < COUNT; n++) begin
+            lane_of[n] = target[n % 4];
+            write[n] = n % 2 == 0 && n % 8 >= 4;
+            value[n] = 32'hFFFF_FFE0 | 32'(n + 1);
+            ahb.issue(write[n], lane_address(lane_of[n], FREEZE_OFFSET), value[n], 3'd2, 2'b10, 1'b1, ids[n]);
+        end
+        ahb.wait_done(ids[COUNT - 1]);
+        wait_valid(100, "FREEZE stream after core reset");
+        rise = link.valid_rise_time;
+
+        for (int l = 0; l < lane_slots; l++)
+            expected[l] = 5'h00;
+        outcomes = "";
+        for (int n = 0; n < COUNT; n++) begin
+            int id = ids[n];
+            int response = ahb.response_of(id);
+            what = $sformatf("FREEZE %0d %s %0d from fabric cycle %0d after core reset", lane_of[n],
+                             string'(write[n] ? "write" : "read"), n, start);
+            outcomes = {outcomes, letter(response)};
+            if (response != OKAY && response != ERROR)
+                fail($sformatf("%s: response %0d", what, response));
+            else if (n == 0 && response != ERROR)
+                fail($sformatf("%s, the first access: response %0d", what, response));
+            else if (ahb.done_time_of(id) < rise && response != ERROR)
+                fail($sformatf("%s: completed at %0t before link_valid rose at %0t, response %0d", what,
+                               ahb.done_time_of(id), rise, response));
+            else if (ahb.accept_time_of(id) > rise && response != OKAY)
+                fail($sformatf("%s: address phase at %0t after link_valid rose at %0t, response %0d", what,
+                               ahb.accept_time_of(id), rise, response));
+            if (response == OKAY)
+                normal++;
+            else
+                refused++;
+            if (response != OKAY)
+                continue;
+            if (write[n])
+                expected[lane_of[n]] = value[n][4:0];
+            else if (ahb.rdata_of(id) != 32'(expected[lane_of[n]]))
+                fail($sformatf("%s: 0x%08h, expected 0x%02h", what, ahb.rdata_of(id), expected[lane_of[n]]));
+        end
+        note($sformatf("FREEZE accesses from fabric cycle %0d after core reset: %s", start, outcomes));
+        if (normal < 4 || refused < 1)
+            fail($sformatf("FREEZE stream after core reset: %0d accesses answered OKAY and %0d ERROR", normal, refused));
+
+        wait_core_ready(100);
+        for (int l = 0; l < lane_slots; l++) begin
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'(expected[l]), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d after the stream that followed core reset", l));
+        end
+        reset_accumulators();
+        for (int l = 0; l < lane_slots; l++)
+            if (expected[l] != 5'h00)
+                set_lane_hold(l, 5'h00);
+    endtask
+
+    // STANDBY
+    task automatic freeze_in_standby();
+        for (int l = 0; l < lane_slots; l++)
+            set_lane_hold(l, 5'(1 << ((l + 1) % 5)));
+        link.requested = 1'b1;
+        core_wait(2);
+        wait_ack(1'b1, 200, "standby with FREEZE set");
+        expect_error(1'b1, lane_address(5, FREEZE_OFFSET), 3'd2, "FREEZE 5 write in standby");
+        expect_error(1'b0, lane_address(5, FREEZE_OFFSET), 3'd2, "FREEZE 5 read in standby");
+        expect_error(1'b1, lane_address(14, FREEZE_OFFSET), 3'd2, "FREEZE 14 write in standby");
+        link.requested = 1'b0;
+        core_wait(2);
+        wait_valid(200, "exit with FREEZE set");
+        for (int l = 0; l < lane_slots; l++)
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'(lane_hold[l]), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d after standby", l));
+        open_window(5'h00, WINDOW_RATE);
+        core_wait(WINDOW_CYCLES);
+        close_window("after standby", GROUP_H, 1'b0);
+    endtask
+
+    // FABRIC RESET IN TRAFFIC
+    // The reset comes during a stream of FREEZE, coefficient and ID reads while the tiles adapt. FREEZE
+    // keeps its value and the held groups stay.
+    task automatic freeze_fabric_reset_in_traffic();
+        int ids [12];
+        int stream_lane [12];
+        int stream_index [12];
+        int id;
+        string what;
+
+        for (int l = 0; l < lane_slots; l++)
+            set_lane_hold(l, 5'(1 << ((l + 2) % 5)) | (l % 3 == 0 ? HOLD_T : 5'h00));
+        link.expect_valid_steady = 1'b1;
+        open_window(5'h00, 4);
+        core_wait(20);
+        for (int n = 0; n < 12; n++) begin
+            stream_lane[n] = (3 * n + 1) % LANES;
+            stream_index[n] = n % 3 == 1 ? group_member((stream_lane[n] + 2) % 5, n) : -1;
+            if (n % 3 == 0)
+                ahb.issue(1'b0, lane_address(stream_lane[n], FREEZE_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, ids[n]);
+            else if (n % 3 == 1)
+                ahb.issue(1'b0, coef_address(stream_lane[n], stream_index[n]), 32'h0, 3'd2, 2'b10, 1'b1, ids[n]);
+            else
+                ahb.issue(1'b0, ID_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, ids[n]);
+        end
+        while (ahb.accept_cycle_of(ids[4]) < 0)
+            fabric_wait(1);
+        fabric_wait(1);
+        assert_fabric_reset(5);
+        ahb.wait_done(ids[11]);
+        core_wait(40);
+        close_window("fabric reset while adapting", GROUP_F, 1'b0);
+        link.expect_valid_steady = 1'b0;
+
+        outcomes = "";
+        for (int n = 0; n < 12; n++) begin
+            int l = stream_lane[n];
+            int response;
+            id = ids[n];
+            response = ahb.response_of(id);
+            what = $sformatf("stream access %0d in flight at fabric reset", n);
+            outcomes = {outcomes, letter(response)};
+            if (response != OKAY && response != ABANDONED)
+                fail($sformatf("%s: response %0d", what, response));
+            else if (response == OKAY && n % 3 == 0 && ahb.rdata_of(id) != 32'(lane_hold[l]))
+                fail($sformatf("%s: FREEZE %0d 0x%08h, expected 0x%02h", what, l, ahb.rdata_of(id), lane_hold[l]));
+            else if (response == OKAY && n % 3 == 1 && (ahb.rdata_of(id) & 32'h3FFF) != 32'(accumulator[l][stream_index[n]]))
+                fail($sformatf("%s: tile %0d coefficient 0x%02h (held) 0x%08h, expected 0x%04h", what, l,
+                               stream_index[n], ahb.rdata_of(id), accumulator[l][stream_index[n]]));
+            else if (response == OKAY && n % 3 == 2 && ahb.rdata_of(id) != ID_VALUE)
+                fail($sformatf("%s: ID 0x%08h", what, ahb.rdata_of(id)));
+        end
+        note($sformatf("fabric reset in traffic with FREEZE set, responses of the stream (A abandoned): %s", outcomes));
+        for (int l = 0; l < lane_slots; l++)
+            expect_read(lane_address(l, FREEZE_OFFSET), 32'(lane_hold[l]), 32'hFFFF_FFFF,
+                        $sformatf("FREEZE %0d kept through fabric reset", l));
+    endtask
+
+    // ACCESSES IN THE FIRST CYCLES AFTER A FABRIC RESET
+    // A write and its read back, or a read and then a write, with a read of another lane's FREEZE
+    task automatic freeze_after_fabric_reset(input int offset, input bit read_first);
+        int          l = read_first ? 9 + offset : 4 + offset;
+        int          other = 15 - offset;
+        bit   [4:0]  value = 5'(offset * 7 + 9 + (read_first ? 3 : 0));
+        int          ids [3];
+        bit          write [3];
+        logic [31:0] expected [3];
+        realtime     release_edge;
+        string       what = $sformatf("FREEZE %0d %s %0d cycles after fabric reset", l,
+                                      string'(read_first ? "read" : "write"), offset);
+
+        write[0] = !read_first;
+        write[1] = read_first;
+        write[2] = 1'b0;
+        expected[0] = read_first ? 32'(lane_hold[l]) : 32'h0;
+        expected[1] = read_first ? 32'h0 : 32'(value);
+        expected[2] = 32'(lane_hold[other]);
+        ahb_idle();
+        assert_fabric_reset(5);
+        release_edge = ahb.edge_time;
+        if (offset > 0)
+            fabric_wait(offset);
+        for (int n = 0; n < 2; n++)
+            ahb.issue(write[n], lane_address(l, FREEZE_OFFSET), 32'hFFFF_FFE0 | 32'(value), 3'd2, 2'b10, 1'b1, ids[n]);
+        ahb.issue(1'b0, lane_address(other, FREEZE_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, ids[2]);
+        ahb.wait_done(ids[2]);
+        check_address_phase(ids[0], release_edge, offset, what);
+        lane_hold[l] = value;
+        for (int n = 0; n < 3; n++) begin
+            if (ahb.response_of(ids[n]) != OKAY)
+                fail($sformatf("%s: transfer %0d response %0d", what, n, ahb.response_of(ids[n])));
+            else if (!write[n] && ahb.rdata_of(ids[n]) != expected[n])
+                fail($sformatf("%s: transfer %0d read 0x%08h, expected 0x%08h", what, n, ahb.rdata_of(ids[n]),
+                               expected[n]));
+        end
+        expect_read(lane_address(l, FREEZE_OFFSET), 32'(value), 32'hFFFF_FFFF, {what, ", read back"});
+    endtask
+
+    // A FREEZE write in flight at a fabric reset may land, and an OKAY one has landed
+    task automatic freeze_write_at_fabric_reset();
+        int id;
+        int after_id;
+        int duration;
+        int response;
+        logic [31:0] data;
+        logic [31:0] address = lane_address(0, FREEZE_OFFSET);
+
+        set_lane_hold(15, HOLD_O | HOLD_H);
+        ahb.issue(1'b1, address, 32'h0A, 3'd2, 2'b10, 1'b1, id);
+        ahb.wait_done(id);
+        duration = (ahb.done_cycle_of(id) - ahb.accept_cycle_of(id)) * core_period_ns / fabric_period_ns + 1;
+        outcomes = "";
+        for (int offset = 0; offset <= duration + 1; offset++) begin
+            expect_write(address, 32'h05, "FREEZE 0 before fabric reset");
+            fabric_wait(2);
+            ahb.issue(1'b1, address, 32'hFFFF_FFFA, 3'd2, 2'b10, 1'b1, id);
+            fork
+                ahb.wait_done(id);
+                begin
+                    while (ahb.accept_cycle_of(id) < 0)
+                        fabric_wait(1);
+                    fabric_wait(offset);
+                    assert_fabric_reset(5);
+                    ahb.issue(1'b0, lane_address(15, FREEZE_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, after_id);
+                end
+            join
+            ahb.wait_done(after_id);
+            response = ahb.response_of(id);
+            read_value(address, data, "FREEZE 0 after fabric reset");
+            outcomes = {outcomes, letter(response), data == 32'h1A ? "+" : " "};
+            if (response != OKAY && response != ABANDONED)
+                fail($sformatf("FREEZE write at fabric reset offset %0d: response %0d", offset, response));
+            if (data != 32'h05 && data != 32'h1A)
+                fail($sformatf("FREEZE write at fabric reset offset %0d: FREEZE 0 = 0x%08h, neither 0x05 nor 0x1A",
+                               offset, data));
+            if (response == OKAY && data != 32'h1A)
+                fail($sformatf("FREEZE write at fabric reset offset %0d: OKAY write did not land", offset));
+            if (ahb.response_of(after_id) != OKAY || ahb.rdata_of(after_id) != 32'(HOLD_O | HOLD_H))
+                fail($sformatf("FREEZE 15 read in the first cycle after fabric reset at offset %0d: response %0d data 0x%08h",
+                               offset, ahb.response_of(after_id), ahb.rdata_of(after_id)));
+        end
+        note($sformatf("fabric reset in each cycle of a FREEZE write, responses by offset (+ landed): %s", outcomes));
+        set_lane_hold(0, 5'h00);
+        set_lane_hold(15, 5'h00);
+    endtask
+
+    task automatic test_lane_freeze();
+        expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
+        fill_coef_tables();
+        reset_accumulators();
+        freeze_registers();
+
+        // The same symbols in every cycle and lane, so that every accumulator steps one way at every update
+        for (int l = 0; l < lane_slots; l++) begin
+            link.pattern[l][0] = 4'b1111;
+            link.pattern[l][1] = 4'b0000;
+            link.pattern[l][2] = 4'b1111;
+            link.pattern_on[l] = 1'b1;
+        end
+        core_wait(40);
+
+        freeze_each_group();
+        freeze_after_core_reset(0);
+        freeze_after_core_reset(1);
+        freeze_rotation();
+        freeze_core_reset_in_traffic();
+        freeze_with_adapt();
+        freeze_coefficient_write();
+        freeze_in_standby();
+        freeze_fabric_reset_in_traffic();
+        for (int offset = 0; offset < 4; offset++)
+            freeze_after_fabric_reset(offset, 1'b0);
+        for (int offset = 0; offset < 2; offset++)
+            freeze_after_fabric_reset(offset, 1'b1);
+        freeze_write_at_fabric_reset();
+        for (int l = 0; l < lane_slots; l++)
+            if (lane_hold[l] != 5'h00)
+                set_lane_hold(l, 5'h00);
+        expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
+    endtask
+
     // WORKLOAD
     task automatic test_workload();
         int window = 2000;
@@ -2857,13 +3722,14 @@ module rxdsp_top_tb;
             "core_reset": timeout_us = 200.0;
             "fabric_reset": timeout_us = 60.0;
             "equalizer": timeout_us = 30.0;
+            "lane_freeze": timeout_us = 120.0;
             default: timeout_us = 40.0;
         endcase
         void'($value$plusargs("timeout_us=%f", timeout_us));
         $display("test %s, clk_core %0.3f ns, clk_fabric %0.3f ns", test_name, core_period_ns, fabric_period_ns);
 
-        link.noise = test_name == "adapt" ? 0 : noise;
-        link.isi = test_name == "adapt" ? 0 : isi;
+        link.noise = test_name == "adapt" || test_name == "lane_freeze" ? 0 : noise;
+        link.isi = test_name == "adapt" || test_name == "lane_freeze" ? 0 : isi;
         set_skews(test_name == "workload" || test_name == "prbs" || test_name == "standby" ||
                   test_name == "core_reset");
         link.model_on = 1'b1;
@@ -2887,6 +3753,7 @@ module rxdsp_top_tb;
             "fabric_reset": test_fabric_reset();
             "workload": test_workload();
             "equalizer": test_equalizer();
+            "lane_freeze": test_lane_freeze();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         ahb_idle();
