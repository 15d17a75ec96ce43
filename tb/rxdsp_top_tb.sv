module rxdsp_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 16;
    localparam int FFE_TAPS = 4;

    localparam int OKAY = 0;
    localparam int ERROR = 1;
    localparam int ABANDONED = 2;
    localparam int NO_TRANSFER = 3;

    // REGISTER MAP
    localparam logic [31:0] ID_ADDRESS = 32'h0000;
    localparam logic [31:0] STATUS_ADDRESS = 32'h0004;
    localparam logic [31:0] ADAPT_ADDRESS = 32'h0100;
    localparam logic [31:0] FLOOR_ADDRESS = 32'h0104;
    localparam logic [31:0] POWER_ADDRESS = 32'h0108;
    localparam logic [31:0] CAPTURE_ADDRESS = 32'h010C;
    localparam logic [31:0] ID_VALUE = 32'h5258_4401;
    localparam logic [31:0] ADAPT_RESET = 32'h0000_01F0;
    localparam logic [31:0] FLOOR_RESET = 32'h0000_0802;

    localparam int DESKEW_OFFSET = 'h00;
    localparam int PRBS_CTRL_OFFSET = 'h04;
    localparam int PRBS_COUNT_OFFSET = 'h08;
    localparam int LANE_CAPTURE_OFFSET = 'h20;

    localparam int COEF_T = 'h20;
    localparam int COEF_H = 'h1C;
    localparam int COEF_F = 'h10;

    // Freeze bits of ADAPT, one per coefficient group
    localparam int FREEZE_W = 1 << 4;
    localparam int FREEZE_O = 1 << 5;
    localparam int FREEZE_F = 1 << 6;
    localparam int FREEZE_H = 1 << 7;
    localparam int FREEZE_T = 1 << 8;

    // CLOCKS, RESETS AND PORTS
    real   core_period_ns = 0.889;
    real   fabric_period_ns = 2.5;
    real   fabric_offset_ns = 0.31;
    real   timeout_us = 0.0;
    string test_name = "workload";
    int    core_cycle = 0;
    int    error_count = 0;

    logic          clk_core = 1'b0;
    logic          clk_fabric = 1'b0;
    logic          rst_core_n = 1'b0;
    logic          rst_fabric_n = 1'b0;
    logic [1535:0] adc_data;
    logic [191:0]  link_data;
    logic          link_valid;
    logic          link_standby_req;
    logic          link_standby_ack;
    logic          ahb_hsel;
    logic [31:0]   ahb_haddr;
    logic [1:0]    ahb_htrans;
    logic          ahb_hwrite;
    logic [2:0]    ahb_hsize;
    logic [31:0]   ahb_hwdata;
    logic          ahb_hready;
    logic          ahb_hreadyout;
    logic          ahb_hresp;
    logic [31:0]   ahb_hrdata;
    logic          scan_en = 1'b0;
    logic [8:0]    scan_in = '0;
    logic [8:0]    scan_out;

    // TEST STATE
    logic [31:0] unmapped_addresses [10] = '{32'h0008, 32'h00FC, 32'h0110, 32'h01FC, 32'h0800,
                                            32'h1024, 32'h1F3C, 32'h4000, 32'h9000, 32'hFFFC};
    int          saved_counts [LANES][3];
    int          power_samples = 0;
    logic [31:0] power_value [2048];
    bit          power_poll = 1'b0;
    int          entry_cycles = -1;
    int          exit_cycles = -1;
    int          error_wait_limit = 8;
    int          error_responses = 0;
    bit          trace_order = 1'b0;
    string       outcomes;
    int          after_reset_delay = 0;

    rxdsp_top dut (
        .clk_core         (clk_core),
        .clk_fabric       (clk_fabric),
        .rst_core_n       (rst_core_n),
        .rst_fabric_n     (rst_fabric_n),
        .adc_data         (adc_data),
        .link_data        (link_data),
        .link_valid       (link_valid),
        .link_standby_req (link_standby_req),
        .link_standby_ack (link_standby_ack),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    rxdsp_top_link link (
        .clk         (clk_core),
        .core_cycle  (core_cycle),
        .rst_n       (rst_core_n),
        .adc_data    (adc_data),
        .standby_req (link_standby_req),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .standby_ack (link_standby_ack)
    );

    rxdsp_top_ahb_master ahb (
        .clk        (clk_fabric),
        .rst_n      (rst_fabric_n),
        .core_cycle (core_cycle),
        .hsel       (ahb_hsel),
        .haddr      (ahb_haddr),
        .htrans     (ahb_htrans),
        .hwrite     (ahb_hwrite),
        .hsize      (ahb_hsize),
        .hwdata     (ahb_hwdata),
        .hready     (ahb_hready),
        .hreadyout  (ahb_hreadyout),
        .hresp      (ahb_hresp),
        .hrdata     (ahb_hrdata)
    );

    always @(posedge clk_core)
        core_cycle <= core_cycle + 1;

    // REPORTING
    function automatic void fail(string message);
        error_count++;
        $display("ERROR: %0t core cycle %0d: %s", $realtime, core_cycle, message);
    endfunction

    function automatic int total_errors();
        return error_count + link.error_count + ahb.error_count;
    endfunction

    function automatic void note(string message);
        $display("NOTE: core cycle %0d: %s", core_cycle, message);
    endfunction

    function automatic void finish();
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", total_errors());
            $error("BENCH FAIL");
        end
        $finish;
    endfunction

    // WAITS
    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge clk_core);
        #0.05;
    endtask

    task automatic core_wait_until(input int cycle);
        while (core_cycle < cycle)
            core_wait(1);
    endtask

    task automatic fabric_wait(input int cycles);
        repeat (cycles) @(posedge clk_fabric);
        #0.1;
    endtask

    task automatic wait_valid(input int limit, input string what);
        int start = core_cycle;
        while (link_valid !== 1'b1) begin
            if (core_cycle - start > limit) begin
                fail($sformatf("link_valid not high within %0d cycles (%s)", limit, what));
                return;
            end
            core_wait(1);
        end
        core_wait(1);
    endtask

    task automatic wait_ack(input logic level, input int limit, input string what);
        int start = core_cycle;
        while (link_standby_ack !== level) begin
            if (core_cycle - start > limit) begin
                fail($sformatf("link_standby_ack not %b within %0d cycles (%s)", level, limit, what));
                return;
            end
            core_wait(1);
        end
        core_wait(1);
    endtask

    function automatic string letter(int response);
        case (response)
            OKAY: return "O";
            ERROR: return "E";
            ABANDONED: return "A";
            default: return "?";
        endcase
    endfunction

    // ADDRESSES AND RESET VALUES
    function automatic logic [31:0] lane_address(int l, int offset);
        return 32'h1000 + 32'h100 * l + offset;
    endfunction

    function automatic logic [31:0] coef_address(int l, int index);
        return 32'h8000 + 32'h100 * l + 4 * index;
    endfunction

    function automatic bit coef_present(int index);
        if (index < 'h10)
            return 1'b1;
        if (index < 'h1C)
            return ((index - 'h10) % 4) < FFE_TAPS;
        if (index < 'h1F)
            return 1'b1;
        return index >= 'h20 && index <= 'h22;
    endfunction

    function automatic logic [13:0] coef_reset(int index);
        int code [3][4] = '{'{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
        if (!coef_present(index))
            return '0;
        if (index < 'h0C)
            return {6'(8 * code[index / 4][index % 4]), 8'h80};
        if (index >= 'h10 && index < 'h1C && (index - 'h10) % 4 == 1)
            return 14'h1080;
        if (index >= 'h20)
            return 14'h0480;
        return 14'h0080;
    endfunction

    // Every coefficient index and a few of the absent ones, which read 0
    function automatic bit coef_sampled(int index);
        return coef_present(index) || index == 'h1F || index == 'h23 || index == 'h30 || index == 'h3F;
    endfunction

    function automatic logic [31:0] deskew_field(int symbols);
        return {26'h0, 2'(symbols % 4), 1'b0, 3'(symbols / 4)};
    endfunction

    // ACCESSES
    task automatic reg_read(input logic [31:0] address, output logic [31:0] data, output int response);
        ahb.access(1'b0, address, 32'h0, data, response);
    endtask

    task automatic reg_write(input logic [31:0] address, input logic [31:0] data, output int response);
        logic [31:0] unused;
        ahb.access(1'b1, address, data, unused, response);
    endtask

    task automatic expect_read(input logic [31:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input string what);
        logic [31:0] data;
        int response;
        reg_read(address, data, response);
        if (response != OKAY)
            fail($sformatf("read %s (0x%04h) response %0d", what, address, response));
        else if (((data ^ expected) & mask) != 0)
            fail($sformatf("read %s (0x%04h) = 0x%08h, expected 0x%08h mask 0x%08h",
                           what, address, data, expected, mask));
    endtask

    task automatic expect_write(input logic [31:0] address, input logic [31:0] data, input string what);
        int response;
        reg_write(address, data, response);
        if (response != OKAY)
            fail($sformatf("write %s (0x%04h) response %0d", what, address, response));
    endtask

    task automatic read_value(input logic [31:0] address, output logic [31:0] data, input string what);
        int response;
        reg_read(address, data, response);
        if (response != OKAY)
            fail($sformatf("read %s (0x%04h) response %0d", what, address, response));
    endtask

    task automatic expect_error(input bit write, input logic [31:0] address, input bit [2:0] size,
                                input string what);
        int id;
        ahb.issue(write, address, 32'hFFFF_FFFF, size, 2'b10, 1'b1, id);
        ahb.wait_done(id);
        if (ahb.response_of(id) != ERROR)
            fail($sformatf("%s (0x%08h size %0d) response %0d, expected ERROR",
                           what, address, size, ahb.response_of(id)));
    endtask

    task automatic set_deskew(input int l, input int symbols);
        link.hold_until[l] = 32'h7FFF_FFFF;
        expect_write(lane_address(l, DESKEW_OFFSET), deskew_field(symbols), $sformatf("DESKEW %0d", l));
        link.deskew[l] = symbols;
        link.hold_until[l] = core_cycle + 8;
    endtask

    task automatic wait_core_ready(input int limit_fabric_cycles);
        logic [31:0] data;
        int response;
        for (int n = 0; n < limit_fabric_cycles; n += 4) begin
            reg_read(STATUS_ADDRESS, data, response);
            if (response == OKAY && data[1:0] == 2'b01)
                return;
        end
        fail($sformatf("STATUS not ready, last 0x%08h", data));
    endtask

    // PRBS HELPERS
    task automatic prbs_control_all(input logic [31:0] value);
        for (int l = 0; l < LANES; l++)
            expect_write(lane_address(l, PRBS_CTRL_OFFSET), value, $sformatf("PRBS_CTRL %0d", l));
    endtask

    task automatic read_count(input int l, input int s, output int count);
        logic [31:0] data;
        read_value(lane_address(l, PRBS_COUNT_OFFSET + 4 * s), data, $sformatf("PRBS_COUNT %0d.%0d", l, s));
        count = data[15:0];
    endtask

    task automatic expect_counts_zero(input string what);
        int count;
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++) begin
                read_count(l, s, count);
                if (count != 0)
                    fail($sformatf("PRBS_COUNT lane %0d subchannel %0d = %0d after %s", l, s, count, what));
            end
    endtask

    // BRING-UP
    task automatic bring_up();
        fork
            begin
                core_wait(40);
                #0.13 rst_core_n = 1'b1;
            end
            begin
                fabric_wait(8);
                #0.21 rst_fabric_n = 1'b1;
            end
        join
        wait_core_ready(200);
        expect_read(STATUS_ADDRESS, 32'h1, 32'h3, "STATUS after reset");
        wait_valid(200, "after reset");
        core_wait(40);
        link.check_data = 1'b1;
    endtask

    task automatic set_skews(input bit spread);
        int table_of_skews [LANES] = '{5, 0, 17, 31, 12, 3, 26, 8, 19, 1, 30, 14, 22, 7, 10, 28};
        for (int l = 0; l < LANES; l++)
            link.skew[l] = spread ? table_of_skews[l] : 0;
    endtask

    // CAPTURE AND DESKEW
    task automatic align_by_capture();
        logic [31:0] data;
        logic [31:0] done_before;
        logic [30:0] captured [LANES];
        int position [LANES];
        int lowest;
        int newest;
        int oldest;
        int id;
        int common;
        int found;
        bit [30:0] window;

        prbs_control_all(32'h5);
        core_wait(40);
        read_value(CAPTURE_ADDRESS, done_before, "CAPTURE done");
        ahb.issue(1'b1, CAPTURE_ADDRESS, 32'hA5A5_A5A5, 3'd2, 2'b10, 1'b1, id);
        ahb.wait_done(id);
        if (ahb.response_of(id) != OKAY)
            fail($sformatf("CAPTURE command response %0d", ahb.response_of(id)));
        expect_read(CAPTURE_ADDRESS, 32'(done_before[7:0] + 8'd1), 32'hFF, "CAPTURE done after one command");
        for (int l = 0; l < LANES; l++) begin
            read_value(lane_address(l, LANE_CAPTURE_OFFSET), data, $sformatf("CAPTURE %0d", l));
            captured[l] = data[30:0];
        end

        // Every lane copies its history of one common cycle while the command is in flight
        common = -1;
        for (int l = 0; l < LANES; l++) begin
            found = -1;
            for (int t = ahb.accept_cycle_of(id); t <= ahb.done_cycle_of(id); t++)
                if (link.observed_history(l, t) == captured[l])
                    found = t;
            if (found < 0)
                fail($sformatf("lane %0d CAPTURE 0x%08h is no history seen between cycles %0d and %0d", l,
                               captured[l], ahb.accept_cycle_of(id), ahb.done_cycle_of(id)));
            else if (common < 0)
                common = found;
            else if (found != common)
                fail($sformatf("lane %0d captured its history of cycle %0d, lane 0 of cycle %0d", l, found, common));
        end
        note($sformatf("capture command accepted in cycle %0d, histories of cycle %0d, response in cycle %0d",
                       ahb.accept_cycle_of(id), common, ahb.done_cycle_of(id)));
        if (common >= 0 && ahb.done_cycle_of(id) <= common + 1)
            fail($sformatf("capture command answered in cycle %0d, before the copy at the end of cycle %0d",
                           ahb.done_cycle_of(id), common + 1));

        // Each lane's newest captured bit is PRBS bit position[l] of subchannel 0
        newest = 4 * core_cycle;
        oldest = newest - 12000 < -200 ? -200 : newest - 12000;
        for (int l = 0; l < LANES; l++) begin
            position[l] = -1;
            window = '0;
            for (int index = oldest; index <= newest; index++) begin
                window = {window[29:0], link.prbs_at(0, index)};
                if (index >= oldest + 30 && window == captured[l])
                    position[l] = index;
            end
            if (position[l] < 0)
                fail($sformatf("lane %0d CAPTURE 0x%08h is not in the transmitted sequence", l, captured[l]));
        end
        lowest = position[0];
        for (int l = 1; l < LANES; l++)
            if (position[l] < lowest)
                lowest = position[l];
        for (int l = 0; l < LANES; l++)
            if (position[l] + link.skew[l] != position[0] + link.skew[0])
                fail($sformatf("lane %0d captured at sequence bit %0d with skew %0d, lane 0 at %0d with skew %0d",
                               l, position[l], link.skew[l], position[0], link.skew[0]));

        for (int l = 0; l < LANES; l++)
            set_deskew(l, position[l] - lowest);
        core_wait(20);
        check_alignment(64);
    endtask

    // All lanes carry the same sequence, so aligned lanes give equal words
    task automatic check_alignment(input int cycles);
        logic [11:0] first;
        for (int n = 0; n < cycles; n++) begin
            core_wait(1);
            if (link_valid !== 1'b1)
                continue;
            first = link_data[11:0];
            for (int l = 1; l < LANES; l++)
                if (link_data[12 * l +: 12] !== first && !link.invert_tx[l]) begin
                    fail($sformatf("lane %0d word %03h differs from lane 0 word %03h after deskew",
                                   l, link_data[12 * l +: 12], first));
                    return;
                end
        end
    endtask

    // REGISTER TEST
    task automatic test_regs();
        int count;
        logic [31:0] data;
        int response;
        int id;
        int ids [8];
        logic [31:0] value;

        // Identification and status
        expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
        expect_write(ID_ADDRESS, 32'h0, "ID");
        expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
        expect_write(STATUS_ADDRESS, 32'h0, "STATUS");
        expect_read(STATUS_ADDRESS, 32'h1, 32'h3, "STATUS after write");

        // Global registers
        expect_read(ADAPT_ADDRESS, ADAPT_RESET, 32'h1FF, "ADAPT reset");
        expect_read(FLOOR_ADDRESS, FLOOR_RESET, 32'h3F3F, "FLOOR reset");
        expect_read(POWER_ADDRESS, 32'h0010_0002, 32'h001F_0007, "POWER in RUN");
        expect_read(CAPTURE_ADDRESS, 32'h0, 32'hFF, "CAPTURE done reset");
        expect_write(ADAPT_ADDRESS, 32'hFFFF_FFFF, "ADAPT");
        expect_read(ADAPT_ADDRESS, 32'h1FF, 32'h1FF, "ADAPT all ones");
        expect_write(ADAPT_ADDRESS, 32'h0000_01FA, "ADAPT");
        expect_read(ADAPT_ADDRESS, 32'h1FA, 32'h1FF, "ADAPT pattern");
        expect_write(ADAPT_ADDRESS, ADAPT_RESET, "ADAPT");
        expect_write(FLOOR_ADDRESS, 32'hFFFF_FFFF, "FLOOR");
        expect_read(FLOOR_ADDRESS, 32'h3F3F, 32'h3F3F, "FLOOR all ones");
        expect_write(FLOOR_ADDRESS, 32'h0000_1A25, "FLOOR");
        expect_read(FLOOR_ADDRESS, 32'h1A25, 32'h3F3F, "FLOOR pattern");
        expect_write(FLOOR_ADDRESS, FLOOR_RESET, "FLOOR");
        expect_read(FLOOR_ADDRESS, FLOOR_RESET, 32'h3F3F, "FLOOR restored");
        expect_write(POWER_ADDRESS, 32'hFFFF_FFFF, "POWER");
        expect_read(POWER_ADDRESS, 32'h0010_0002, 32'h001F_0007, "POWER after write");

        // Lane registers at reset
        for (int l = 0; l < LANES; l++) begin
            expect_read(lane_address(l, DESKEW_OFFSET), 32'h0, 32'h37, $sformatf("DESKEW %0d reset", l));
            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'h7, $sformatf("PRBS_CTRL %0d reset", l));
            for (int s = 0; s < 3; s++)
                expect_read(lane_address(l, PRBS_COUNT_OFFSET + 4 * s), 32'h0, 32'hFFFF,
                            $sformatf("PRBS_COUNT %0d.%0d reset", l, s));
            expect_read(lane_address(l, LANE_CAPTURE_OFFSET), 32'h0, 32'h7FFF_FFFF,
                        $sformatf("CAPTURE %0d reset", l));
        end

        // Lane decode: a different deskew in every lane, read back after all are written
        for (int l = 0; l < LANES; l++)
            set_deskew(l, (7 * l + 3) % 32);
        for (int l = 0; l < LANES; l++)
            expect_read(lane_address(l, DESKEW_OFFSET), deskew_field((7 * l + 3) % 32), 32'h37,
                        $sformatf("DESKEW %0d", l));

        // Writes to other lane offsets leave PRBS_CTRL as it was
        for (int l = 0; l < LANES; l++) begin
            expect_write(lane_address(l, PRBS_COUNT_OFFSET + 4 * (l % 3)), 32'hFF, $sformatf("PRBS_COUNT %0d", l));
            expect_write(lane_address(l, LANE_CAPTURE_OFFSET), 32'hFF, $sformatf("CAPTURE %0d", l));
            expect_write(lane_address(l, 'h90), 32'hFF, $sformatf("unused offset of lane %0d", l));
        end
        for (int l = 0; l < LANES; l++)
            expect_read(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, 32'h7, $sformatf("PRBS_CTRL %0d after other writes", l));

        link.hold_until[6] = 32'h7FFF_FFFF;
        expect_write(lane_address(6, DESKEW_OFFSET), 32'hFFFF_FFFF, "DESKEW 6 all ones");
        link.deskew[6] = 31;
        link.hold_until[6] = core_cycle + 8;
        expect_read(lane_address(6, DESKEW_OFFSET), 32'h37, 32'h37, "DESKEW 6 all ones");
        expect_write(lane_address(9, PRBS_CTRL_OFFSET), 32'h7, "PRBS_CTRL 9");
        expect_read(lane_address(9, PRBS_CTRL_OFFSET), 32'h3, 32'h7, "PRBS_CTRL 9 clear bit reads 0");
        expect_write(lane_address(9, PRBS_CTRL_OFFSET), 32'h0, "PRBS_CTRL 9");
        read_count(9, 0, count);
        if (count == 0)
            fail("checker 9 with inversion on plain data counted no errors");
        expect_write(lane_address(9, PRBS_CTRL_OFFSET), 32'h4, "PRBS_CTRL 9 clear while disabled");
        expect_read(lane_address(9, PRBS_COUNT_OFFSET), 32'h0, 32'hFFFF, "PRBS_COUNT 9 after clear");
        expect_write(lane_address(9, PRBS_COUNT_OFFSET), 32'hFFFF, "PRBS_COUNT 9 read-only");
        expect_read(lane_address(9, PRBS_COUNT_OFFSET), 32'h0, 32'hFFFF, "PRBS_COUNT 9 after write");
        expect_write(lane_address(9, LANE_CAPTURE_OFFSET), 32'h1234, "CAPTURE 9 read-only");
        expect_read(lane_address(9, LANE_CAPTURE_OFFSET), 32'h0, 32'h7FFF_FFFF, "CAPTURE 9 after write");
        for (int l = 0; l < LANES; l++)
            set_deskew(l, 0);

        // Coefficients of the end tiles: reset values, write and read back, restore
        for (int tile = 0; tile < LANES; tile += LANES - 1) begin
            link.lane_check[tile] = 1'b0;
            for (int index = 0; index < 64; index++)
                if (coef_sampled(index))
                    expect_read(coef_address(tile, index), 32'(coef_reset(index)), 32'h3FFF,
                                $sformatf("tile %0d coefficient 0x%02h reset", tile, index));
            for (int index = 0; index < 64; index++)
                if (coef_sampled(index))
                    expect_write(coef_address(tile, index), 32'hFFFF_FFC0 | 32'((index * 5 + tile) % 64),
                                 $sformatf("tile %0d coefficient 0x%02h", tile, index));
            for (int index = 0; index < 64; index++) begin
                if (!coef_sampled(index))
                    continue;
                value = coef_present(index) ? {18'h0, 6'((index * 5 + tile) % 64), 8'h80} : 32'h0;
                expect_read(coef_address(tile, index), value, 32'h3FFF,
                            $sformatf("tile %0d coefficient 0x%02h written", tile, index));
            end
            for (int index = 0; index < 64; index++)
                if (coef_present(index))
                    expect_write(coef_address(tile, index), 32'(coef_reset(index) >> 8),
                                 $sformatf("tile %0d coefficient 0x%02h restore", tile, index));
            for (int index = 0; index < 64; index++)
                if (coef_sampled(index))
                    expect_read(coef_address(tile, index), 32'(coef_reset(index)), 32'h3FFF,
                                $sformatf("tile %0d coefficient 0x%02h restored", tile, index));
            link.hold_until[tile] = core_cycle + 20;
            link.lane_check[tile] = 1'b1;
        end

        // Tile decode: a different target level in every tile
        for (int l = 0; l < LANES; l++)
            expect_read(coef_address(l, COEF_T + 1), 32'h0480, 32'h3FFF, $sformatf("tile %0d T[1] reset", l));
        for (int l = 0; l < LANES; l++)
            expect_write(coef_address(l, COEF_T + 1), 32'(l + 20), $sformatf("tile %0d T[1]", l));
        for (int l = 0; l < LANES; l++)
            expect_read(coef_address(l, COEF_T + 1), {18'h0, 6'(l + 20), 8'h80}, 32'h3FFF,
                        $sformatf("tile %0d T[1]", l));
        for (int l = 0; l < LANES; l++)
            expect_write(coef_address(l, COEF_T + 1), 32'h4, $sformatf("tile %0d T[1] restore", l));

        // Illegal transfers
        expect_error(1'b0, ADAPT_ADDRESS, 3'd0, "byte read");
        expect_error(1'b0, ADAPT_ADDRESS, 3'd1, "halfword read");
        expect_error(1'b0, ID_ADDRESS, 3'd3, "doubleword read");
        expect_error(1'b0, ADAPT_ADDRESS, 3'd4, "128-bit read");
        expect_error(1'b1, ADAPT_ADDRESS, 3'd5, "256-bit write");
        expect_error(1'b0, coef_address(3, COEF_T), 3'd6, "512-bit tile read");
        expect_error(1'b1, lane_address(3, DESKEW_OFFSET), 3'd7, "1024-bit lane write");
        expect_error(1'b1, ADAPT_ADDRESS, 3'd0, "byte write");
        expect_error(1'b1, ADAPT_ADDRESS, 3'd1, "halfword write");
        expect_error(1'b1, coef_address(3, COEF_T), 3'd1, "halfword tile write");
        expect_error(1'b0, 32'h0001_0000, 3'd2, "read above 64 KB");
        expect_error(1'b1, 32'h0001_0100, 3'd2, "write above 64 KB");
        expect_error(1'b1, 32'h8000_0104, 3'd2, "write above 64 KB");
        expect_error(1'b1, 32'h0001_0000 | coef_address(3, COEF_T), 3'd2, "tile write above 64 KB");
        expect_error(1'b0, 32'h0010_0000, 3'd2, "ID alias above 64 KB");
        expect_read(ADAPT_ADDRESS, ADAPT_RESET, 32'h1FF, "ADAPT after refused writes");
        expect_read(FLOOR_ADDRESS, FLOOR_RESET, 32'h3F3F, "FLOOR after refused writes");
        expect_read(coef_address(3, COEF_T), 32'h0480, 32'h3FFF, "tile 3 T[0] after refused writes");
        expect_read(lane_address(3, DESKEW_OFFSET), 32'h0, 32'h37, "DESKEW 3 after refused writes");

        // Unmapped addresses
        foreach (unmapped_addresses[n]) begin
            expect_write(unmapped_addresses[n], 32'hFFFF_FFFF, $sformatf("unmapped 0x%04h", unmapped_addresses[n]));
            expect_read(unmapped_addresses[n], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%04h", unmapped_addresses[n]));
        end

        // Transfers the slave must ignore, then a held address phase
        ahb.issue(1'b1, ADAPT_ADDRESS, 32'h0, 3'd2, 2'b00, 1'b1, ids[0]);
        ahb.issue(1'b1, ADAPT_ADDRESS, 32'h0, 3'd2, 2'b01, 1'b1, ids[1]);
        ahb.issue(1'b1, ADAPT_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b0, ids[2]);
        ahb.issue(1'b1, FLOOR_ADDRESS, 32'h0, 3'd2, 2'b11, 1'b0, ids[3]);
        ahb.wait_done(ids[3]);
        expect_read(ADAPT_ADDRESS, ADAPT_RESET, 32'h1FF, "ADAPT after IDLE, BUSY and unselected transfers");
        expect_read(FLOOR_ADDRESS, FLOOR_RESET, 32'h3F3F, "FLOOR after an unselected transfer");
        read_value(CAPTURE_ADDRESS, value, "CAPTURE done");
        fabric_wait(1);
        ahb.hold_ready_low = 1'b1;
        ahb.issue(1'b1, CAPTURE_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, id);
        fabric_wait(4);
        ahb.hold_ready_low = 1'b0;
        ahb.wait_done(id);
        if (ahb.response_of(id) != OKAY)
            fail("CAPTURE command held by HREADY not answered OKAY");
        core_wait(40);
        expect_read(CAPTURE_ADDRESS, 32'(value[7:0] + 1), 32'hFF, "CAPTURE done after one held command");

        // Back-to-back transfers, NONSEQ and SEQ
        ahb.issue(1'b1, lane_address(3, DESKEW_OFFSET), deskew_field(0), 3'd2, 2'b10, 1'b1, ids[0]);
        ahb.issue(1'b0, lane_address(3, DESKEW_OFFSET), 32'h0, 3'd2, 2'b11, 1'b1, ids[1]);
        ahb.issue(1'b0, ID_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, ids[2]);
        ahb.issue(1'b1, FLOOR_ADDRESS, 32'h0000_0B03, 3'd2, 2'b11, 1'b1, ids[3]);
        ahb.issue(1'b0, FLOOR_ADDRESS, 32'h0, 3'd2, 2'b11, 1'b1, ids[4]);
        ahb.issue(1'b0, 32'h0002_0000, 32'h0, 3'd2, 2'b10, 1'b1, ids[5]);
        ahb.issue(1'b0, coef_address(15, COEF_F + 1), 32'h0, 3'd2, 2'b10, 1'b1, ids[6]);
        ahb.issue(1'b1, FLOOR_ADDRESS, FLOOR_RESET, 3'd2, 2'b11, 1'b1, ids[7]);
        ahb.wait_done(ids[7]);
        for (int n = 0; n < 8; n++)
            if (ahb.response_of(ids[n]) != (n == 5 ? ERROR : OKAY))
                fail($sformatf("back-to-back transfer %0d response %0d", n, ahb.response_of(ids[n])));
        if (ahb.rdata_of(ids[1]) & 32'h37)
            fail($sformatf("back-to-back DESKEW read 0x%08h", ahb.rdata_of(ids[1])));
        if (ahb.rdata_of(ids[2]) != ID_VALUE)
            fail($sformatf("back-to-back ID read 0x%08h", ahb.rdata_of(ids[2])));
        if ((ahb.rdata_of(ids[4]) & 32'h3F3F) != 32'h0B03)
            fail($sformatf("back-to-back FLOOR read 0x%08h", ahb.rdata_of(ids[4])));
        if ((ahb.rdata_of(ids[6]) & 32'h3FFF) != 32'h1080)
            fail($sformatf("back-to-back tile 15 main tap read 0x%08h", ahb.rdata_of(ids[6])));
        expect_read(FLOOR_ADDRESS, FLOOR_RESET, 32'h3F3F, "FLOOR after back-to-back");
        unaligned_accesses();
        core_wait(100);
    endtask

    // WORD TRANSFERS AT BYTE OFFSETS 1 TO 3
    // A core register is decoded from ahb_haddr[15:2], so the transfer reaches the word below its address.
    // ID and STATUS are decoded from the whole address, so there it meets an unmapped address. The word
    // above each core target is read too, so that a write that lands one word up is seen.
    task automatic unaligned_accesses();
        int          lane_of [3] = '{2, 9, 15};
        int          tile_of [3] = '{0, 7, 12};
        int          other;
        int          symbols;
        logic [31:0] value;
        logic [31:0] floor_value = FLOOR_RESET;
        logic [31:0] address;
        string       what;

        for (int k = 1; k < 4; k++) begin
            other = k % 3 + 1;

            // Global registers, with every group frozen
            value = 32'h1F0 | 32'(k + 4);
            what = $sformatf("ADAPT at offset %0d", k);
            expect_write(ADAPT_ADDRESS + k, value, what);
            expect_read(ADAPT_ADDRESS, value, 32'hFFFF_FFFF, {what, ", read at the word"});
            expect_read(ADAPT_ADDRESS + other, value, 32'hFFFF_FFFF, $sformatf("%s, read at offset %0d", what, other));
            expect_read(FLOOR_ADDRESS, floor_value, 32'hFFFF_FFFF, {what, ", FLOOR above it"});
            floor_value = {18'h0, 6'(k + 9), 2'h0, 6'(k + 2)};
            what = $sformatf("FLOOR at offset %0d", k);
            expect_write(FLOOR_ADDRESS + k, floor_value, what);
            expect_read(FLOOR_ADDRESS, floor_value, 32'hFFFF_FFFF, {what, ", read at the word"});
            expect_read(FLOOR_ADDRESS + k, floor_value, 32'hFFFF_FFFF, {what, ", read at the same offset"});
            expect_read(POWER_ADDRESS + other, 32'h0010_0002, 32'h001F_0007, $sformatf("POWER at offset %0d", other));

            // Lane register: an odd cycle count sets PRBS_CTRL's enable if the write lands a word up
            symbols = 4 * (2 * k - 1) + k;
            address = lane_address(lane_of[k - 1], DESKEW_OFFSET);
            what = $sformatf("DESKEW %0d at offset %0d", lane_of[k - 1], k);
            link.hold_until[lane_of[k - 1]] = 32'h7FFF_FFFF;
            expect_write(address + k, 32'hFFFF_FFC0 | deskew_field(symbols), what);
            link.deskew[lane_of[k - 1]] = symbols;
            link.hold_until[lane_of[k - 1]] = core_cycle + 8;
            expect_read(address, deskew_field(symbols), 32'hFFFF_FFFF, {what, ", read at the word"});
            expect_read(address + other, deskew_field(symbols), 32'hFFFF_FFFF,
                        $sformatf("%s, read at offset %0d", what, other));
            expect_read(lane_address(lane_of[k - 1], PRBS_CTRL_OFFSET), 32'h0, 32'hFFFF_FFFF, {what, ", PRBS_CTRL above it"});
            set_deskew(lane_of[k - 1], 0);

            // Tile coefficient T[1], between T[0] and T[2]
            address = coef_address(tile_of[k - 1], COEF_T + 1);
            what = $sformatf("tile %0d T[1] at offset %0d", tile_of[k - 1], k);
            expect_write(address + k, 32'hFFFF_FFC0 | 32'(20 + 3 * k), what);
            expect_read(address, {18'h0, 6'(20 + 3 * k), 8'h80}, 32'h3FFF, {what, ", read at the word"});
            expect_read(address + other, {18'h0, 6'(20 + 3 * k), 8'h80}, 32'h3FFF,
                        $sformatf("%s, read at offset %0d", what, other));
            expect_read(address - 4, 32'h0480, 32'h3FFF, {what, ", T[0] below it"});
            expect_read(address + 4, 32'h0480, 32'h3FFF, {what, ", T[2] above it"});
            expect_write(address, 32'h4, {what, ", restore"});

            // Fabric registers
            expect_read(ID_ADDRESS + k, 32'h0, 32'hFFFF_FFFF, $sformatf("ID at offset %0d", k));
            expect_read(STATUS_ADDRESS + k, 32'h0, 32'hFFFF_FFFF, $sformatf("STATUS at offset %0d", k));
            expect_write(ID_ADDRESS + k, 32'hFFFF_FFFF, $sformatf("ID at offset %0d", k));
            expect_write(STATUS_ADDRESS + k, 32'hFFFF_FFFF, $sformatf("STATUS at offset %0d", k));
        end
        expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID after writes at byte offsets");
        expect_read(STATUS_ADDRESS, 32'h1, 32'h3, "STATUS after writes at byte offsets");
        expect_write(ADAPT_ADDRESS, ADAPT_RESET, "ADAPT restore");
        expect_write(FLOOR_ADDRESS, FLOOR_RESET, "FLOOR restore");
    endtask


    // PRBS TEST
    task automatic snapshot_model(output int model_before [LANES][3]);
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++)
                model_before[l][s] = link.model_count[l][s];
    endtask

    // Compares every counter's growth with the bench model over the same stream
    task automatic compare_counts(input int model_before [LANES][3], input string what);
        int count;
        int expected;
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++) begin
                read_count(l, s, count);
                expected = link.model_count[l][s] - model_before[l][s] + saved_counts[l][s];
                if (expected > 16'hFFFF)
                    expected = 16'hFFFF;
                if (count != expected)
                    fail($sformatf("%s: PRBS_COUNT lane %0d subchannel %0d grew by %0d, expected %0d",
                                   what, l, s, count - saved_counts[l][s], expected - saved_counts[l][s]));
                saved_counts[l][s] = count;
            end
    endtask

    task automatic test_prbs();
        int model_before [LANES][3];
        int count;

        align_by_capture();
        prbs_control_all(32'h5);
        core_wait(100);
        expect_counts_zero("clean data");
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++)
                saved_counts[l][s] = 0;

        // Single bit errors, three counted per error
        snapshot_model(model_before);
        link.flip_next[2][0] = 4'b0010;
        core_wait(50);
        link.flip_next[9][1] = 4'b1000;
        link.flip_next[15][2] = 4'b0001;
        core_wait(50);
        link.flip_next[6][0] = 4'b0100;
        core_wait(50);
        link.flip_next[6][0] = 4'b0001;
        link.flip_next[0][1] = 4'b0001;
        core_wait(60);
        if (link.model_count[6][0] - model_before[6][0] != 6 || link.model_count[2][0] - model_before[2][0] != 3)
            fail("bench PRBS model does not count three errors per bit error");
        compare_counts(model_before, "single bit errors");

        // A subchannel stuck at one, then a dead one stuck at zero (the locked recurrence)
        snapshot_model(model_before);
        link.stuck_value[11][1] = 1'b1;
        link.stuck[11][1] = 1'b1;
        core_wait(30);
        link.stuck[11][1] = 1'b0;
        core_wait(60);
        compare_counts(model_before, "stuck at one");

        snapshot_model(model_before);
        link.stuck_value[4][2] = 1'b0;
        link.stuck[4][2] = 1'b1;
        core_wait(60);
        link.stuck[4][2] = 1'b0;
        core_wait(60);
        compare_counts(model_before, "dead subchannel");

        // Inverted data on one lane, checked first without and then with inversion
        snapshot_model(model_before);
        link.invert_tx[13] = 1'b1;
        core_wait(50);
        link.invert_tx[13] = 1'b0;
        core_wait(60);
        compare_counts(model_before, "inverted window");

        link.invert_tx[13] = 1'b1;
        link.model_invert[13] = 1'b1;
        core_wait(40);
        expect_write(lane_address(13, PRBS_CTRL_OFFSET), 32'h7, "PRBS_CTRL 13 invert");
        core_wait(80);
        for (int s = 0; s < 3; s++) begin
            read_count(13, s, count);
            if (count != 0)
                fail($sformatf("inverting checker 13.%0d counted %0d on inverted data", s, count));
        end
        link.flip_next[13][1] = 4'b0100;
        core_wait(60);
        read_count(13, 1, count);
        if (count != 3)
            fail($sformatf("inverting checker 13.1 counted %0d for one bit error, expected 3", count));
        link.invert_tx[13] = 1'b0;
        link.model_invert[13] = 1'b0;
        core_wait(40);
        expect_write(lane_address(13, PRBS_CTRL_OFFSET), 32'h5, "PRBS_CTRL 13");

        // Clear, and a disabled checker holds its count
        core_wait(60);
        read_count(11, 1, count);
        if (count == 0)
            fail("lane 11 counter empty before clear");
        expect_write(lane_address(11, PRBS_CTRL_OFFSET), 32'h5, "PRBS_CTRL 11 clear");
        core_wait(40);
        read_count(11, 1, count);
        if (count != 0)
            fail($sformatf("lane 11 counter %0d after clear", count));
        expect_write(lane_address(11, PRBS_CTRL_OFFSET), 32'h0, "PRBS_CTRL 11 disable");
        link.flip_next[11][0] = 4'b0001;
        link.stuck_value[11][2] = 1'b0;
        link.stuck[11][2] = 1'b1;
        core_wait(40);
        link.stuck[11][2] = 1'b0;
        core_wait(60);
        for (int s = 0; s < 3; s++) begin
            read_count(11, s, count);
            if (count != 0)
                fail($sformatf("disabled checker 11.%0d counted %0d", s, count));
        end
        expect_write(lane_address(11, PRBS_CTRL_OFFSET), 32'h1, "PRBS_CTRL 11 enable");
        core_wait(60);
        for (int s = 0; s < 3; s++) begin
            read_count(11, s, count);
            if (count != 0)
                fail($sformatf("re-enabled checker 11.%0d counted %0d on clean data", s, count));
        end
        check_alignment(32);
        every_checker();

        // A dead subchannel counts four errors a cycle and saturates after 16384 cycles
        link.stuck_value[7][0] = 1'b0;
        link.stuck[7][0] = 1'b1;
        core_wait(16000);
        read_count(7, 0, count);
        if (count < 16'hF000 || count == 16'hFFFF)
            fail($sformatf("dead subchannel counted %0d in 16000 cycles", count));
        core_wait(500);
        read_count(7, 0, count);
        if (count != 16'hFFFF)
            fail($sformatf("dead subchannel counter %0d, expected to saturate at 65535", count));
        core_wait(100);
        read_count(7, 0, count);
        if (count != 16'hFFFF)
            fail($sformatf("saturated counter moved to %0d", count));
        link.stuck[7][0] = 1'b0;
    endtask

    // EVERY CHECKER
    task automatic every_checker();
        int model_before [LANES][3];
        int flips;

        prbs_control_all(32'h5);
        core_wait(20);
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++)
                saved_counts[l][s] = 0;

        // One to three bit errors in every subchannel
        snapshot_model(model_before);
        for (int round = 0; round < 3; round++) begin
            for (int l = 0; l < LANES; l++)
                for (int s = 0; s < 3; s++)
                    if (round < 1 + (l + 2 * s) % 3)
                        link.flip_next[l][s] = 4'(1 << ((l + s + round) % 4));
            core_wait(20);
        end
        core_wait(40);
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++) begin
                flips = 1 + (l + 2 * s) % 3;
                if (link.model_count[l][s] - model_before[l][s] != 3 * flips)
                    fail($sformatf("bench PRBS model counted %0d for %0d bit errors in lane %0d subchannel %0d",
                                   link.model_count[l][s] - model_before[l][s], flips, l, s));
            end
        compare_counts(model_before, "bit errors in every subchannel");

        // Dead subchannels at zero with plain checkers
        dead_window(1'b0, "every subchannel dead at zero");

        // Dead subchannels at one with inverting checkers on inverted data
        for (int l = 0; l < LANES; l++) begin
            link.invert_tx[l] = 1'b1;
            link.model_invert[l] = 1'b1;
        end
        core_wait(30);
        prbs_control_all(32'h7);
        core_wait(20);
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++)
                saved_counts[l][s] = 0;
        dead_window(1'b1, "every subchannel dead at one, inverting checkers");

        // Unused offsets next to the counters read 0
        for (int l = 0; l < LANES; l++)
            for (int n = 0; n < 3; n++)
                expect_read(lane_address(l, 4 * ((2 + n) | (8 << n))), 32'h0, 32'hFFFF_FFFF,
                            $sformatf("unused offset beside PRBS_COUNT %0d.%0d", l, n));

        for (int l = 0; l < LANES; l++) begin
            link.invert_tx[l] = 1'b0;
            link.model_invert[l] = 1'b0;
        end
        core_wait(30);
        prbs_control_all(32'h5);
        core_wait(20);
        expect_counts_zero("inversion removed");
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++)
                saved_counts[l][s] = 0;
    endtask

    task automatic dead_window(input bit value, input string what);
        int model_before [LANES][3];
        snapshot_model(model_before);
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++) begin
                link.stuck_value[l][s] = value;
                link.stuck[l][s] = 1'b1;
            end
        core_wait(30);
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++)
                link.stuck[l][s] = 1'b0;
        core_wait(40);
        compare_counts(model_before, what);
    endtask

    // ADAPTATION TEST
    task automatic test_adapt();
        logic [31:0] data;
        int start_cycle;
        int updates;
        int accumulator;

        // Frozen coefficients keep their values
        expect_write(coef_address(0, COEF_T), 32'h2, "tile 0 T[0]");
        expect_write(coef_address(15, COEF_T + 2), 32'h2, "tile 15 T[2]");
        core_wait(200);
        expect_read(coef_address(0, COEF_T), 32'h0280, 32'h3FFF, "frozen tile 0 T[0]");
        expect_read(coef_address(7, 0), 32'h0880, 32'h3FFF, "frozen tile 7 W[0][0]");

        // Target below the signal rises by one step per update (rate 2)
        expect_write(ADAPT_ADDRESS, FREEZE_W | FREEZE_O | FREEZE_F | FREEZE_H | 2, "ADAPT T at rate 2");
        start_cycle = core_cycle;
        core_wait(400);
        expect_write(ADAPT_ADDRESS, 32'h1F2, "ADAPT frozen");
        updates = (core_cycle - start_cycle) / 4;
        read_value(coef_address(0, COEF_T), data, "tile 0 T[0]");
        accumulator = data[13:0];
        note($sformatf("target rose from 0x280 to 0x%03h in about %0d updates", accumulator, updates));
        if (accumulator < 'h280 + updates - 12 || accumulator > 'h280 + updates + 2)
            fail($sformatf("tile 0 T[0] 0x%03h after about %0d updates at rate 2 from 0x280", accumulator, updates));
        read_value(coef_address(15, COEF_T + 2), data, "tile 15 T[2]");
        if (data[13:0] < 'h280 + updates - 12 || data[13:0] > 'h280 + updates + 2)
            fail($sformatf("tile 15 T[2] 0x%03h after about %0d updates at rate 2 from 0x280", data[13:0], updates));
        expect_read(coef_address(0, 0), 32'h0880, 32'h3FFF, "frozen W[0][0] while T adapts");
        expect_read(coef_address(0, COEF_H), 32'h0080, 32'h3FFF, "frozen H[0] while T adapts");
        expect_read(coef_address(0, 'h0C), 32'h0080, 32'h3FFF, "frozen O[0] while T adapts");
        expect_read(coef_address(0, COEF_F + 1), 32'h1080, 32'h3FFF, "frozen main tap while T adapts");

        // Main tap falls to its floor of 16 (target below the signal)
        expect_write(coef_address(0, COEF_T + 1), 32'h2, "tile 0 T[1]");
        expect_write(FLOOR_ADDRESS, 32'h0000_1002, "FLOOR main 16");
        expect_write(ADAPT_ADDRESS, FREEZE_W | FREEZE_O | FREEZE_H | FREEZE_T, "ADAPT F at rate 0");
        core_wait(300);
        expect_write(ADAPT_ADDRESS, 32'h1F0, "ADAPT frozen");
        expect_read(coef_address(0, COEF_F + 1), 32'h1000, 32'h3FFF, "tile 0 main tap at its floor");
        expect_read(coef_address(0, COEF_F + 4 + 1), 32'h1000, 32'h3FFF, "tile 0 F[1][1] at its floor");
        expect_read(coef_address(15, COEF_F + 8 + 1), 32'h1000, 32'h3FFF, "tile 15 main tap at its floor");
        expect_read(coef_address(0, COEF_T + 1), 32'h0280, 32'h3FFF, "frozen T[1] while F adapts");
        for (int s = 0; s < 3; s++)
            for (int tile = 0; tile < LANES; tile += LANES - 1)
                for (int j = 0; j < FFE_TAPS; j++)
                    expect_write(coef_address(tile, COEF_F + 4 * s + j), j == 1 ? 32'h10 : 32'h0,
                                 "FFE restore");

        // Target above the signal falls to its floor of 5
        for (int s = 0; s < 3; s++)
            expect_write(coef_address(0, COEF_T + s), 32'h6, "tile 0 T = 6");
        expect_write(FLOOR_ADDRESS, 32'h0000_0805, "FLOOR target 5");
        expect_write(ADAPT_ADDRESS, FREEZE_W | FREEZE_O | FREEZE_F | FREEZE_H, "ADAPT T at rate 0");
        core_wait(450);
        for (int s = 0; s < 3; s++)
            expect_read(coef_address(0, COEF_T + s), 32'h0500, 32'h3FFF, "tile 0 T at its floor");

        // A write while the accumulator adapts loads the value with 0x80 below
        expect_write(FLOOR_ADDRESS, FLOOR_RESET, "FLOOR reset");
        expect_write(coef_address(0, COEF_T + 1), 32'h3, "tile 0 T[1] while adapting");
        read_value(coef_address(0, COEF_T + 1), data, "tile 0 T[1] while adapting");
        if (data[13:8] != 6'h3 || data[7:0] < 8'h80 || data[7:0] > 8'hC0)
            fail($sformatf("tile 0 T[1] written 3 while adapting reads 0x%04h", data[13:0]));
        expect_write(coef_address(0, COEF_T + 2), 32'h3E, "tile 0 T[2] negative while adapting");
        read_value(coef_address(0, COEF_T + 2), data, "tile 0 T[2] while adapting");
        if (data[13:8] != 6'h3E)
            fail($sformatf("tile 0 T[2] written -2 while adapting reads 0x%04h", data[13:0]));
        expect_write(ADAPT_ADDRESS, ADAPT_RESET, "ADAPT frozen");
        for (int s = 0; s < 3; s++)
            expect_write(coef_address(0, COEF_T + s), 32'h4, "tile 0 T restore");
        expect_write(coef_address(15, COEF_T + 2), 32'h4, "tile 15 T restore");

        // Rate field: at rate 15 one update in 32768 cycles, so nothing moves. The rate is changed while
        // frozen, because strobes already in the adaptation pipeline keep the rate they were made at.
        expect_write(coef_address(0, COEF_T), 32'h2, "tile 0 T[0]");
        expect_write(ADAPT_ADDRESS, 32'h1FF, "ADAPT frozen at rate 15");
        expect_write(ADAPT_ADDRESS, FREEZE_W | FREEZE_O | FREEZE_F | FREEZE_H | 15, "ADAPT T at rate 15");
        core_wait(200);
        expect_write(ADAPT_ADDRESS, 32'h1FF, "ADAPT frozen at rate 15");
        expect_read(coef_address(0, COEF_T), 32'h0280, 32'h3FFF, "tile 0 T[0] after 200 cycles at rate 15");
        expect_write(ADAPT_ADDRESS, ADAPT_RESET, "ADAPT reset value");
        expect_write(coef_address(0, COEF_T), 32'h4, "tile 0 T restore");
        core_wait(40);

        adapt_steps(1'b0);
        adapt_steps(1'b1);
        core_wait(40);
    endtask

    // Every step direction is fixed when all symbols carry the same pattern: D = (+1, -1, +1) in
    // every symbol, or that pattern negated in every other symbol
    task automatic adapt_steps(input bit alternate);
        int code [3][4] = '{'{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
        int level [3] = '{1, -1, 1};
        int sum_of_wire;
        int vote;
        int step;
        int updates;
        int change;
        string what = alternate ? "alternating pattern" : "constant pattern";
        logic [31:0] data;

        for (int l = 0; l < LANES; l++) begin
            link.pattern[l][0] = alternate ? 4'b0101 : 4'b1111;
            link.pattern[l][1] = alternate ? 4'b1010 : 4'b0000;
            link.pattern[l][2] = alternate ? 4'b0101 : 4'b1111;
            link.pattern_on[l] = 1'b1;
        end
        for (int tile = 0; tile < LANES; tile += LANES - 1) begin
            for (int index = 0; index < 'h20; index++)
                if (coef_present(index))
                    expect_write(coef_address(tile, index), 32'(coef_reset(index) >> 8), "nominal coefficient");
            for (int s = 0; s < 3; s++)
                expect_write(coef_address(tile, COEF_T + s), 32'h2, "target 2");
        end
        expect_write(ADAPT_ADDRESS, 32'h000, "ADAPT all groups at rate 0");
        core_wait(70);
        expect_write(ADAPT_ADDRESS, ADAPT_RESET, "ADAPT frozen");

        for (int tile = 0; tile < LANES; tile += LANES - 1) begin
            read_value(coef_address(tile, COEF_T), data, "T[0]");
            updates = int'(data[13:0]) - 'h280;
            note($sformatf("%s: %0d updates in tile %0d", what, updates, tile));
            if (updates < 60 || updates > 120)
                fail($sformatf("%s: tile %0d T[0] 0x%04h after about 90 updates from 0x0280", what, tile, data[13:0]));
            for (int index = 0; index < 64; index++) begin
                if (!coef_sampled(index))
                    continue;
                read_value(coef_address(tile, index), data, "accumulator");
                change = int'(data[13:0]) - int'(coef_reset(index));
                if (index < 'h0C) begin
                    sum_of_wire = 0;
                    for (int s = 0; s < 3; s++)
                        sum_of_wire += code[s][index % 4] * level[s];
                    step = -level[index / 4] * (sum_of_wire > 0 ? 1 : -1);
                end else if (index < 'h10) begin
                    vote = 0;
                    for (int s = 0; s < 3; s++)
                        vote += level[s] * code[s][index - 'h0C];
                    step = alternate ? 0 : (vote > 0 ? -1 : 1);
                end else if (index < 'h1C) begin
                    step = (index - 'h10) % 2 == 1 || !alternate ? -1 : 1;
                end else if (index < 'h1F) begin
                    step = alternate ? -1 : 1;
                end else if (index >= 'h20 && index <= 'h22) begin
                    step = 1;
                    change = int'(data[13:0]) - 'h280;
                end else begin
                    step = 0;
                end
                if (!coef_present(index)) begin
                    change = int'(data[13:0]);
                    step = 0;
                end
                if (alternate && index >= 'h0C && index < 'h10) begin
                    if (change < -1 || change > 1)
                        fail($sformatf("%s: tile %0d O[%0d] moved by %0d, the slot should alternate its steps",
                                       what, tile, index - 'h0C, change));
                end else if (change != step * updates) begin
                    fail($sformatf("%s: tile %0d coefficient 0x%02h = 0x%04h, moved by %0d, expected %0d",
                                   what, tile, index, data[13:0], change, step * updates));
                end
            end
        end
        for (int l = 0; l < LANES; l++)
            link.pattern_on[l] = 1'b0;
        for (int tile = 0; tile < LANES; tile += LANES - 1)
            for (int index = 0; index < 'h23; index++)
                if (coef_present(index))
                    expect_write(coef_address(tile, index), 32'(coef_reset(index) >> 8), "nominal coefficient");
    endtask

    // EQUALIZER TEST
    bit [31:0] bench_state = 32'h9E37_79B9;

    function automatic int bench_random(int low, int high);
        bench_state ^= bench_state << 13;
        bench_state ^= bench_state >> 17;
        bench_state ^= bench_state << 5;
        return low + int'(bench_state % (high - low + 1));
    endfunction

    // Loads a lane's comparator, FFE and DFE coefficients and the bench model together
    task automatic load_datapath(input int l, input int spread, input int h1_spread, input bit raw);
        int value;
        link.lane_check[l] = 1'b0;
        link.raw_samples[l] = raw;
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < 4; i++) begin
                value = bench_random(-spread, spread - 1);
                expect_write(coef_address(l, 4 * s + i), 32'(value), "weight");
                link.weight[l][s][i] = value;
            end
            for (int j = 0; j < FFE_TAPS; j++) begin
                value = bench_random(-spread, spread - 1);
                expect_write(coef_address(l, COEF_F + 4 * s + j), 32'(value), "tap");
                link.tap[l][s][j] = value;
            end
            value = bench_random(-h1_spread, h1_spread);
            expect_write(coef_address(l, COEF_H + s), 32'(value), "h1");
            link.h1[l][s] = value;
        end
        for (int i = 0; i < 4; i++) begin
            value = bench_random(-spread, spread - 1);
            expect_write(coef_address(l, 'h0C + i), 32'(value), "offset");
            link.offset[l][i] = value;
        end
        link.hold_until[l] = core_cycle + 40;
        link.lane_check[l] = 1'b1;
    endtask

    task automatic test_equalizer();
        for (int l = 0; l < LANES; l++)
            link.datapath_model[l] = 1'b1;
        core_wait(100);

        // Random samples through random coefficients, wide and narrow
        load_datapath(2, 32, 7, 1'b1);
        load_datapath(9, 4, 2, 1'b1);
        load_datapath(15, 16, 4, 1'b1);
        core_wait(600);
        load_datapath(2, 2, 1, 1'b1);
        load_datapath(9, 32, 3, 1'b1);
        core_wait(600);

        // The code through a channel with strong post-cursor, equalized by the DFE
        link.isi = 6;
        link.noise = 1;
        for (int s = 0; s < 3; s++) begin
            expect_write(coef_address(4, COEF_H + s), 32'h3, "h1 for the channel");
            link.h1[4][s] = 3;
        end
        link.hold_until[4] = core_cycle + 40;
        core_wait(400);
        for (int l = 0; l < LANES; l++)
            if (l != 2 && l != 9 && l != 15 && l != 4)
                link.lane_check[l] = 1'b0;
        core_wait(200);
    endtask

    // STANDBY HELPERS

    task automatic poll_power();
        logic [31:0] data;
        int response;
        while (power_poll) begin
            reg_read(POWER_ADDRESS, data, response);
            if (response != OKAY) begin
                if (rst_core_n)
                    fail($sformatf("POWER read response %0d", response));
                continue;
            end
            if (power_samples < 2048) begin
                power_value[power_samples] = data;
                power_samples++;
            end
            check_power_value(data);
        end
    endtask

    function automatic void check_power_value(logic [31:0] data);
        int lanes = data[20:16];
        if (lanes > 16)
            fail($sformatf("POWER 0x%08h shows more than 16 lanes", data));
        if (data[1] && (lanes != 16 || data[0] || data[2]))
            fail($sformatf("POWER 0x%08h: link_valid with lanes %0d, ack %b, not RUN %b", data, lanes, data[0], data[2]));
        if (!data[1] && !data[2])
            fail($sformatf("POWER 0x%08h: RUN without link_valid", data));
        if (data[0] && !data[2])
            fail($sformatf("POWER 0x%08h: acknowledge in RUN", data));
    endfunction

    // Lane enable order: every exact stop (or restart) lies one cycle after the lane before, and
    // lane 0's (or, in reverse, the first lane's) cycle is expected_base unless that is negative
    function automatic void check_order(string what, bit restarts, bit reverse, int lanes_expected,
                                        int expected_base = -1);
        int base = expected_base;
        int cycle;
        int seen = 0;
        int exact = 0;
        bit wrong = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            bit happened = restarts ? link.track_phase[l] == 2 : link.track_phase[l] >= 1;
            bit is_exact = restarts ? link.restart_exact[l] : link.stop_exact[l];
            cycle = restarts ? link.restart_cycle[l] : link.stop_cycle[l];
            if (!happened)
                continue;
            seen++;
            if (!is_exact)
                continue;
            exact++;
            cycle = reverse ? cycle + l : cycle - l;
            if (base < 0)
                base = cycle;
            else if (cycle != base) begin
                fail($sformatf("%s: lane %0d in cycle %0d, expected %0d", what, l,
                               restarts ? link.restart_cycle[l] : link.stop_cycle[l], reverse ? base - l : base + l));
                wrong = 1'b1;
            end
        end
        if (seen != lanes_expected)
            fail($sformatf("%s: %0d lanes seen, expected %0d", what, seen, lanes_expected));
        if (lanes_expected > 2 && exact < lanes_expected / 2)
            fail($sformatf("%s: only %0d lanes timed exactly", what, exact));
        if (wrong || seen != lanes_expected || (lanes_expected > 2 && exact < lanes_expected / 2) || trace_order)
            for (int l = 0; l < LANES; l++)
                $display("  lane %2d: phase %0d, last run %0d, stop %0d%s, restart %0d%s", l,
                         link.track_phase[l], link.last_run_cycle[l], link.stop_cycle[l],
                         link.stop_exact[l] ? " exact" : "", link.restart_cycle[l],
                         link.restart_exact[l] ? " exact" : "");
    endfunction

    // After a core reset the lanes leave reset from the centre outward, so only lanes that moved
    // after the release can show when they stopped. A lane whose data repeated its last word as it
    // stopped may have run a cycle longer than it shows, so it is left untimed.
    function automatic void check_order_by_change(string what, int after_cycle, int expected_base = -1);
        int base = expected_base;
        int timed = 0;
        int unclear = 0;
        for (int l = 0; l < LANES; l++) begin
            if (link.last_change_cycle[l] <= after_cycle)
                continue;
            if (!link.stop_known(l)) begin
                unclear++;
                continue;
            end
            timed++;
            if (base < 0)
                base = link.last_change_cycle[l] - l;
            else if (link.last_change_cycle[l] - l != base)
                fail($sformatf("%s: lane %0d last moved in cycle %0d, out of order (lanes one per cycle from %0d)",
                               what, l, link.last_change_cycle[l], base));
        end
        note($sformatf("%s: %0d lanes moved after the reset before they stopped, %0d more with a repeated last word",
                       what, timed, unclear));
    endfunction

    function automatic int lanes_stopped();
        int count = 0;
        for (int l = 0; l < LANES; l++)
            if (link.track_phase[l] >= 1)
                count++;
        return count;
    endfunction

    function automatic int first_restart(bit reverse);
        int cycle = 32'h7FFF_FFFF;
        for (int l = 0; l < LANES; l++)
            if (link.track_phase[l] == 2 && link.restart_cycle[l] < cycle)
                cycle = link.restart_cycle[l];
        return cycle;
    endfunction

    function automatic int last_restart();
        int cycle = -1;
        for (int l = 0; l < LANES; l++)
            if (link.track_phase[l] == 2 && link.restart_cycle[l] > cycle)
                cycle = link.restart_cycle[l];
        return cycle;
    endfunction


    // One standby entry, a hold and an exit, with the sequencer's cycle rules checked
    task automatic standby_round(input int hold, input string what);
        int ack_before;
        int valid_before;
        wait_valid(300, what);
        core_wait(16);
        link.track_reset();
        link.track_on = 1'b1;
        ack_before = link.ack_rises;
        link.requested = 1'b1;
        core_wait(2);
        wait_ack(1'b1, 200, what);
        core_wait(3);
        if (link.valid_fall_cycle != link.req_rise_cycle + 1)
            fail($sformatf("%s: link_valid fell in cycle %0d, request driven in cycle %0d",
                           what, link.valid_fall_cycle, link.req_rise_cycle));
        entry_cycles = link.ack_rise_cycle - link.req_rise_cycle;
        if (entry_cycles != 17)
            fail($sformatf("%s: acknowledge %0d cycles after the request, expected 17", what, entry_cycles));
        check_order({what, " entry"}, 1'b0, 1'b0, 16, link.req_rise_cycle + 4);
        if (what == "standby")
            note($sformatf("request in cycle %0d, lane 0 output held from %0d, lane 15 from %0d, acknowledge in %0d",
                           link.req_rise_cycle, link.stop_cycle[0], link.stop_cycle[15], link.ack_rise_cycle));
        core_wait(hold);
        if (lanes_stopped() != 16 || first_restart(1'b0) != 32'h7FFF_FFFF)
            fail($sformatf("%s: lanes not all held in standby", what));
        if (link_standby_ack !== 1'b1 || link_valid !== 1'b0)
            fail($sformatf("%s: ack %b valid %b while in standby", what, link_standby_ack, link_valid));
        valid_before = link.valid_rises;
        link.requested = 1'b0;
        core_wait(2);
        wait_valid(200, what);
        core_wait(2);
        exit_cycles = link.valid_rise_cycle - link.req_fall_cycle;
        if (link.ack_fall_cycle != link.valid_rise_cycle)
            fail($sformatf("%s: acknowledge fell in cycle %0d, link_valid rose in %0d", what,
                           link.ack_fall_cycle, link.valid_rise_cycle));
        if (exit_cycles != 48)
            fail($sformatf("%s: exit took %0d cycles, expected 48", what, exit_cycles));
        check_order({what, " exit"}, 1'b1, 1'b0, 16, link.req_fall_cycle + 3);
        link.track_on = 1'b0;
    endtask

    // STANDBY TEST
    task automatic test_standby();
        int stopped [40];
        int count;
        int valid_high;
        int start;
        int f;
        int reentries [8] = '{1, 8, 16, 17, 30, 0, 0, 0};

        set_deskew(4, 9);
        prbs_control_all(32'h5);
        core_wait(60);

        // Entry and exit, with the sequencer state sampled through POWER
        power_samples = 0;
        power_poll = 1'b1;
        fork
            poll_power();
        join_none
        standby_round(60, "standby");
        note($sformatf("standby entry %0d cycles, exit %0d cycles", entry_cycles, exit_cycles));
        standby_round(5, "standby short");
        capture_in_standby();
        power_poll = 1'b0;
        ahb_idle();
        check_power_trace();
        core_wait(60);
        expect_counts_zero("standby entries and exits");

        // Withdrawal in each cycle of entry
        for (int w = 0; w <= entry_cycles + 1; w++) begin
            wait_valid(300, "withdrawal");
            core_wait(16);
            link.track_reset();
            link.track_on = 1'b1;
            count = link.ack_rises;
            link.requested = 1'b1;
            core_wait(1 + w);
            link.requested = 1'b0;
            core_wait(2);
            wait_valid(300, $sformatf("withdrawal after %0d cycles", w));
            core_wait(2);
            stopped[w] = lanes_stopped();
            if (stopped[w] != (w < 16 ? w : 16))
                fail($sformatf("withdrawal after %0d cycles stopped %0d lanes", w, stopped[w]));
            check_order($sformatf("withdrawal %0d stop", w), 1'b0, 1'b0, stopped[w], link.req_rise_cycle + 4);
            if (link.ack_rises != count) begin
                if (w < 16)
                    fail($sformatf("withdrawal after %0d cycles raised the acknowledge", w));
                check_order($sformatf("withdrawal %0d exit", w), 1'b1, 1'b0, 16, link.req_fall_cycle + 3);
                if (link.valid_rise_cycle - link.req_fall_cycle != 48)
                    fail($sformatf("withdrawal %0d: exit took %0d cycles", w, link.valid_rise_cycle - link.req_fall_cycle));
            end else begin
                if (w >= 16)
                    fail($sformatf("request held %0d cycles raised no acknowledge", w + 1));
                check_order($sformatf("withdrawal %0d restart", w), 1'b1, 1'b1, stopped[w],
                            link.req_fall_cycle + 3 + stopped[w] - 1);
                if (link.valid_rise_cycle - link.req_fall_cycle != 32 + (stopped[w] > 0 ? stopped[w] : 1))
                    fail($sformatf("withdrawal %0d: link_valid %0d cycles after the withdrawal with %0d lanes stopped",
                                   w, link.valid_rise_cycle - link.req_fall_cycle, stopped[w]));
            end
            if (w > 0 && (stopped[w] < stopped[w - 1] || stopped[w] > stopped[w - 1] + 1))
                fail($sformatf("withdrawal %0d stopped %0d lanes, %0d one cycle earlier", w, stopped[w],
                               stopped[w - 1]));
            link.track_on = 1'b0;
        end
        if (stopped[entry_cycles + 1] != 16)
            fail("withdrawal sweep never reached a full entry");
        outcomes = "";
        for (int w = 0; w <= entry_cycles + 1; w++)
            outcomes = {outcomes, $sformatf(" %0d", stopped[w])};
        note($sformatf("lanes stopped by a request withdrawn after 0 to %0d cycles:%s", entry_cycles + 1, outcomes));
        core_wait(60);
        expect_counts_zero("withdrawals");

        // Request raised again during the exit: the one directed breach of the protocol rule
        reentries[5] = exit_cycles - 10;
        reentries[6] = exit_cycles - 2;
        reentries[7] = exit_cycles - 1;
        foreach (reentries[n]) begin
            wait_valid(300, "re-request");
            core_wait(16);
            link.requested = 1'b1;
            core_wait(2);
            wait_ack(1'b1, 200, "re-request entry");
            core_wait(4);
            count = link.ack_rises;
            link.requested = 1'b0;
            core_wait(1);
            f = link.req_fall_cycle;
            core_wait_until(f + reentries[n]);
            link.allow_rerequest = 1'b1;
            link.requested = 1'b1;
            wait_ack(1'b0, 200, "re-request exit");
            link.allow_rerequest = 1'b0;
            core_wait(2);
            valid_high = link.valid_fall_cycle - link.valid_rise_cycle;
            if (link.valid_rise_cycle - f != exit_cycles)
                fail($sformatf("re-request at exit cycle %0d: exit took %0d cycles, %0d without it",
                               reentries[n], link.valid_rise_cycle - f, exit_cycles));
            if (valid_high != 1)
                fail($sformatf("re-request at exit cycle %0d: link_valid high for %0d cycles", reentries[n],
                               valid_high));
            if (link.ack_fall_cycle != link.valid_rise_cycle)
                fail($sformatf("re-request at exit cycle %0d: acknowledge fell in %0d, link_valid rose in %0d",
                               reentries[n], link.ack_fall_cycle, link.valid_rise_cycle));
            wait_ack(1'b1, 200, "re-entry");
            link.requested = 1'b0;
            core_wait(2);
            wait_valid(200, "after re-entry");
        end
        core_wait(60);
        expect_counts_zero("re-requests");

        // Accesses issued in each cycle of entry and exit
        for (int phase = 0; phase < 18; phase++)
            standby_access_stream(phase);
        note($sformatf("accesses during entry and exit: %0d lane and tile accesses answered ERROR, at most %0d wait states",
                       error_responses, ahb.max_error_waits));
        core_wait(60);
        expect_counts_zero("standby with accesses");
        adapt_in_standby();
    endtask

    task automatic capture_in_standby();
        logic [31:0] count_before;
        read_value(CAPTURE_ADDRESS, count_before, "CAPTURE done");
        link.requested = 1'b1;
        core_wait(2);
        wait_ack(1'b1, 200, "capture in standby");
        expect_error(1'b1, CAPTURE_ADDRESS, 3'd2, "CAPTURE command in standby");
        expect_read(CAPTURE_ADDRESS, count_before, 32'hFF, "CAPTURE done in standby");
        expect_error(1'b0, lane_address(3, 'h24), 3'd2, "unmapped lane offset in standby");
        expect_read(32'h0110, 32'h0, 32'hFFFF_FFFF, "unmapped global offset in standby");
        link.requested = 1'b0;
        core_wait(2);
        wait_valid(200, "capture in standby");
        expect_read(CAPTURE_ADDRESS, count_before, 32'hFF, "CAPTURE done after standby");
    endtask

    task automatic ahb_idle();
        while (!ahb.idle())
            fabric_wait(1);
    endtask

    task automatic check_power_trace();
        int intermediate = 0;
        for (int n = 0; n < power_samples; n++)
            if (power_value[n][20:16] > 0 && power_value[n][20:16] < 16)
                intermediate++;
        note($sformatf("POWER sampled %0d times, %0d with some lanes stopped", power_samples, intermediate));
        if (intermediate == 0)
            fail("POWER never showed a partly enabled strip during entry or exit");
    endtask


    task automatic standby_access_stream(input int phase);
        int ids [64];
        int target [64];
        logic [5:0] written [64];
        int issued = 0;
        int writes = 0;
        int request_cycle;
        int seen_cycle;
        int exit_cycle;
        bit stop_issue = 1'b0;
        logic [13:0] expected_value [6];
        logic [31:0] value;

        for (int n = 0; n < 6; n++) begin
            read_value(stream_target(n), value, "stream target");
            expected_value[n] = value[13:0];
        end
        wait_valid(300, "access stream");
        core_wait(16);
        request_cycle = core_cycle;
        fork
            begin
                link.requested = 1'b1;
                core_wait(2);
                wait_ack(1'b1, 300, "access stream entry");
                core_wait(4);
                link.requested = 1'b0;
                core_wait(2);
                wait_valid(300, "access stream exit");
                core_wait(6);
                stop_issue = 1'b1;
            end
            begin
                core_wait_until(request_cycle + phase - 4);
                while (!stop_issue && issued < 64) begin
                    case (issued % 5)
                        0, 3: begin
                            target[issued] = writes % 6;
                            written[issued] = 6'(phase * 7 + writes);
                            ahb.issue(1'b1, stream_target(target[issued]), 32'(written[issued]), 3'd2, 2'b10, 1'b1,
                                      ids[issued]);
                            writes++;
                        end
                        1: begin
                            target[issued] = -1;
                            ahb.issue(1'b0, lane_address(4, DESKEW_OFFSET), 32'h0, 3'd2, 2'b10, 1'b1, ids[issued]);
                        end
                        2: begin
                            target[issued] = -2;
                            ahb.issue(1'b0, coef_address(15, COEF_F + 1), 32'h0, 3'd2, 2'b10, 1'b1, ids[issued]);
                        end
                        default: begin
                            target[issued] = -3;
                            ahb.issue(1'b0, ADAPT_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, ids[issued]);
                        end
                    endcase
                    ahb.wait_done(ids[issued]);
                    issued++;
                end
            end
        join
        seen_cycle = link.req_rise_cycle + 1;
        exit_cycle = link.valid_rise_cycle;
        for (int n = 0; n < issued; n++) begin
            int id = ids[n];
            int response = ahb.response_of(id);
            bit in_standby = ahb.accept_cycle_of(id) >= seen_cycle && ahb.done_cycle_of(id) < exit_cycle;
            if (target[n] == -3) begin
                if (response != OKAY || (ahb.rdata_of(id) & 32'h1FF) != ADAPT_RESET)
                    fail($sformatf("stream %0d: ADAPT read during standby, response %0d data 0x%08h", phase,
                                   response, ahb.rdata_of(id)));
                continue;
            end
            if (response != OKAY && response != ERROR)
                fail($sformatf("stream %0d: access %0d response %0d", phase, n, response));
            if (in_standby && response != ERROR)
                fail($sformatf("stream %0d: access %0d to 0x%04h accepted in cycle %0d, done in %0d, standby from %0d to %0d, response %0d",
                               phase, n, ahb.transfer_addr[id % ahb.SLOTS], ahb.accept_cycle_of(id), ahb.done_cycle_of(id),
                               seen_cycle, exit_cycle, response));
            if (response == ERROR && ahb.waits_of(id) > error_wait_limit)
                fail($sformatf("stream %0d: ERROR after %0d wait states", phase, ahb.waits_of(id)));
            if (response == ERROR)
                error_responses++;
            if (response == OKAY && target[n] == -1 && (ahb.rdata_of(id) & 32'h37) != deskew_field(9))
                fail($sformatf("stream %0d: DESKEW 4 read 0x%08h", phase, ahb.rdata_of(id)));
            if (response == OKAY && target[n] == -2 && (ahb.rdata_of(id) & 32'h3FFF) != 32'h1080)
                fail($sformatf("stream %0d: tile 15 main tap read 0x%08h", phase, ahb.rdata_of(id)));
            if (response == OKAY && target[n] >= 0)
                expected_value[target[n]] = {written[n], 8'h80};
        end
        for (int n = 0; n < 6; n++) begin
            read_value(stream_target(n), value, "stream target");
            if (value[13:0] != expected_value[n])
                fail($sformatf("stream %0d: 0x%04h = 0x%04h, expected 0x%04h from the OKAY writes",
                               phase, stream_target(n), value[13:0], expected_value[n]));
        end
    endtask

    function automatic logic [31:0] stream_target(int n);
        return coef_address(n < 3 ? 15 : 0, COEF_T + n % 3);
    endfunction

    // ADAPT WRITTEN IN STANDBY
    // Every lane carries the adapt test's constant pattern with its targets at 2, so each accumulator
    // steps one way at every update. One coefficient of each group is checked in tiles 0, 7, 8 and 15,
    // and all five of a tile move by the same number of updates while they adapt. Fewer than 128 updates
    // are made from each write, so no coefficient changes and no step turns.
    function automatic int standby_tile(int k);
        return k == 0 ? 0 : k == 1 ? 7 : k == 2 ? 8 : 15;
    endfunction

    function automatic int checked_index(int k, int group);
        case (group)
            0: return 3 * k + 1;
            1: return 'h0C + k;
            2: return COEF_F + (5 * k) % 12;
            3: return COEF_H + k % 3;
            default: return COEF_T + k % 3;
        endcase
    endfunction

    function automatic int constant_pattern_step(int index);
        int code [3][4] = '{'{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
        int level [3] = '{1, -1, 1};
        int sum = 0;
        if (index >= COEF_F)
            return index < COEF_H ? -1 : 1;
        for (int s = 0; s < 3; s++)
            sum += code[s][index % 4] * level[s];
        if (index < 'h0C)
            return sum > 0 ? -level[index / 4] : level[index / 4];
        return sum > 0 ? -1 : 1;
    endfunction

    // Rate-2 updates in the cycles first to last
    function automatic int updates_within(int first, int last, bit most);
        int cycles = last - first + 1;
        if (cycles <= 0)
            return 0;
        return most ? (cycles + 3) / 4 + 1 : cycles / 4 - 1;
    endfunction

    task automatic write_checked(input string what);
        int index;
        for (int k = 0; k < 4; k++)
            for (int group = 0; group < 5; group++) begin
                index = checked_index(k, group);
                expect_write(coef_address(standby_tile(k), index), group == 4 ? 32'h2 : 32'(coef_reset(index) >> 8),
                             $sformatf("%s: tile %0d coefficient 0x%02h", what, standby_tile(k), index));
            end
    endtask

    // Steps made since write_checked, all five groups of a tile alike
    task automatic read_checked(input string what, output int steps [4], output logic [13:0] value [4][5]);
        int ids [4][5];
        int index;
        int moved;
        for (int k = 0; k < 4; k++)
            for (int group = 0; group < 5; group++)
                ahb.issue(1'b0, coef_address(standby_tile(k), checked_index(k, group)), 32'h0, 3'd2, 2'b10, 1'b1,
                          ids[k][group]);
        ahb.wait_done(ids[3][4]);
        for (int k = 0; k < 4; k++)
            for (int group = 0; group < 5; group++) begin
                index = checked_index(k, group);
                value[k][group] = ahb.rdata_of(ids[k][group]) & 32'h3FFF;
                moved = (int'(value[k][group]) - int'(group == 4 ? 14'h0280 : coef_reset(index))) *
                        constant_pattern_step(index);
                if (ahb.response_of(ids[k][group]) != OKAY)
                    fail($sformatf("%s: read of tile %0d coefficient 0x%02h, response %0d", what, standby_tile(k), index,
                                   ahb.response_of(ids[k][group])));
                else if (group == 0)
                    steps[k] = moved;
                else if (moved != steps[k])
                    fail($sformatf("%s: tile %0d coefficient 0x%02h = 0x%04h moved by %0d steps, coefficient 0x%02h by %0d",
                                   what, standby_tile(k), index, value[k][group], moved, checked_index(k, 0), steps[k]));
            end
    endtask

    // Standby entered, ADAPT written and read back there, and left again
    task automatic standby_with_adapt_write(input logic [31:0] value, input string what);
        link.requested = 1'b1;
        core_wait(2);
        wait_ack(1'b1, 200, what);
        expect_write(ADAPT_ADDRESS, value, {what, ": ADAPT write in standby"});
        expect_read(ADAPT_ADDRESS, value, 32'hFFFF_FFFF, {what, ": ADAPT read in standby"});
        if (link_standby_ack !== 1'b1 || link_valid !== 1'b0)
            fail($sformatf("%s: ack %b valid %b after the ADAPT write in standby", what, link_standby_ack, link_valid));
        link.requested = 1'b0;
        core_wait(2);
        wait_valid(200, what);
    endtask

    task automatic adapt_in_standby();
        int          noise = link.noise;
        int          isi = link.isi;
        int          id;
        int          l;
        int          steps [4];
        int          steps_again [4];
        int          least;
        int          most;
        int          adapt_accept;
        int          adapt_done;
        int          request;
        int          release_cycle;
        int          rise;
        logic [13:0] value [4][5];
        logic [13:0] value_again [4][5];
        string       what;

        link.noise = 0;
        link.isi = 0;
        for (int n = 0; n < LANES; n++) begin
            link.pattern[n][0] = 4'b1111;
            link.pattern[n][1] = 4'b0000;
            link.pattern[n][2] = 4'b1111;
            link.pattern_on[n] = 1'b1;
        end
        wait_valid(300, "ADAPT in standby");
        expect_write(ADAPT_ADDRESS, 32'h1F2, "ADAPT frozen at rate 2");
        expect_write(FLOOR_ADDRESS, FLOOR_RESET, "FLOOR");
        for (int k = 0; k < 4; k++)
            for (int s = 0; s < 3; s++)
                if (COEF_T + s != checked_index(k, 4))
                    expect_write(coef_address(standby_tile(k), COEF_T + s), 32'h2, "target 2");
        write_checked("adapting before standby");

        // Adapting at rate 2 until the lanes stop, frozen by a write in standby. A tile takes the frozen
        // setting once the lanes between it and the centre run again, and no later than depth(l) cycles
        // after the edge that sets lane 15's enable, 32 edges before link_valid rises. Lane l's last edge
        // before standby is in cycle request + 3 + l and its first after it in release + 3 + l. A write
        // reaches tile l after the crossing (6 cycles at least) and depth(l) settings stages, and the tile
        // uses it from the next cycle.
        what = "adapting before standby, frozen in standby";
        ahb.issue(1'b1, ADAPT_ADDRESS, 32'h002, 3'd2, 2'b10, 1'b1, id);
        ahb.wait_done(id);
        if (ahb.response_of(id) != OKAY)
            fail($sformatf("%s: ADAPT write response %0d", what, ahb.response_of(id)));
        adapt_accept = ahb.accept_cycle_of(id);
        adapt_done = ahb.done_cycle_of(id);
        core_wait(40);
        standby_with_adapt_write(32'h1F6, what);
        request = link.req_rise_cycle;
        release_cycle = link.req_fall_cycle;
        rise = link.valid_rise_cycle;
        read_checked(what, steps, value);
        for (int k = 0; k < 4; k++) begin
            l = standby_tile(k);
            least = updates_within(adapt_done + lane_depth(l) + 2, request + 3 + l, 1'b0);
            most = updates_within(adapt_accept + 7 + lane_depth(l), request + 3 + l, 1'b1) +
                   updates_within(release_cycle + 3 + l, rise - 31 + lane_depth(l), 1'b1);
            note($sformatf("%s: tile %0d adapted %0d updates (from %0d to %0d allowed)", what, l, steps[k], least, most));
            if (steps[k] < least || steps[k] > most)
                fail($sformatf("%s: tile %0d made %0d updates, expected %0d to %0d with the frozen setting in the tile when link_valid rose",
                               what, l, steps[k], least, most));
        end
        read_checked({what, ", read again"}, steps_again, value_again);
        for (int k = 0; k < 4; k++)
            for (int group = 0; group < 5; group++)
                if (value_again[k][group] != value[k][group])
                    fail($sformatf("%s: tile %0d coefficient 0x%02h moved from 0x%04h to 0x%04h after link_valid rose",
                                   what, standby_tile(k), checked_index(k, group), value[k][group],
                                   value_again[k][group]));

        // Frozen before standby, adapting at rate 2 from a write in standby, frozen again by a write at once
        // after the exit. Each tile then adapted from no later than depth(l) cycles after lane 15's enable.
        what = "frozen before standby, adapting from a write in standby";
        write_checked(what);
        standby_with_adapt_write(32'h002, what);
        release_cycle = link.req_fall_cycle;
        rise = link.valid_rise_cycle;
        ahb.issue(1'b1, ADAPT_ADDRESS, 32'h1F2, 3'd2, 2'b10, 1'b1, id);
        ahb.wait_done(id);
        if (ahb.response_of(id) != OKAY)
            fail($sformatf("%s: ADAPT write response %0d", what, ahb.response_of(id)));
        read_checked(what, steps, value);
        for (int k = 0; k < 4; k++) begin
            l = standby_tile(k);
            least = updates_within(rise - 31 + lane_depth(l), ahb.accept_cycle_of(id) + 6 + lane_depth(l), 1'b0);
            most = updates_within(release_cycle + 3 + l, ahb.done_cycle_of(id) + lane_depth(l) + 1, 1'b1);
            note($sformatf("%s: tile %0d adapted %0d updates (from %0d to %0d allowed)", what, l, steps[k], least, most));
            if (steps[k] < least || steps[k] > most)
                fail($sformatf("%s: tile %0d made %0d updates, expected %0d to %0d from the setting in the tile when link_valid rose",
                               what, l, steps[k], least, most));
        end

        // The targets stay at 2, which only the error slicer uses
        expect_write(ADAPT_ADDRESS, ADAPT_RESET, "ADAPT reset value");
        for (int n = 0; n < LANES; n++)
            link.pattern_on[n] = 1'b0;
        link.noise = noise;
        link.isi = isi;
    endtask

    // STANDBY REQUEST DURING AN ACCESS
    task automatic test_standby_access();
        int duration;
        int id;
        int response;
        int first_okay;
        logic [31:0] data;
        logic [31:0] address;
        int value;
        int request_cycle;

        for (int kind = 0; kind < 4; kind++) begin
            int tile = kind % 2 == 0 ? 0 : 15;
            bit write = kind < 2;
            address = coef_address(tile, COEF_T + 1);
            wait_valid(300, "access timing");
            ahb.issue(write, address, 32'h5, 3'd2, 2'b10, 1'b1, id);
            ahb.wait_done(id);
            duration = ahb.done_cycle_of(id) - ahb.accept_cycle_of(id);
            note($sformatf("tile %0d %s takes %0d core cycles from address phase to response", tile,
                           write ? "write" : "read", duration));
            first_okay = 1000;
            outcomes = "";
            for (int offset = -3; offset <= duration + 3; offset++) begin
                value = (offset + 8) % 50 + 6;
                wait_valid(300, "request during access");
                core_wait(16);
                if (offset < 0) begin
                    link.requested = 1'b1;
                    core_wait(-offset);
                    ahb.issue(write, address, 32'(value), 3'd2, 2'b10, 1'b1, id);
                    ahb.wait_done(id);
                end else begin
                    ahb.issue(write, address, 32'(value), 3'd2, 2'b10, 1'b1, id);
                    fork
                        ahb.wait_done(id);
                        begin
                            while (ahb.accept_cycle_of(id) < 0)
                                core_wait(1);
                            core_wait_until(ahb.accept_cycle_of(id) + offset);
                            link.requested = 1'b1;
                        end
                    join
                end
                wait_ack(1'b1, 300, "request during access");
                core_wait(1);
                request_cycle = link.req_rise_cycle;
                response = ahb.response_of(id);
                outcomes = {outcomes, letter(response)};
                if (response == OKAY && link.ack_rise_cycle <= ahb.done_cycle_of(id))
                    fail($sformatf("tile %0d offset %0d: acknowledge in cycle %0d before the access ended in %0d",
                                   tile, offset, link.ack_rise_cycle, ahb.done_cycle_of(id)));
                if (response == ERROR && ahb.waits_of(id) > error_wait_limit)
                    fail($sformatf("tile %0d offset %0d: ERROR after %0d wait states", tile, offset,
                                   ahb.waits_of(id)));
                if (offset <= 0 && response != ERROR)
                    fail($sformatf("tile %0d offset %0d: request before the access, response %0d", tile, offset,
                                   response));
                if (response == OKAY && first_okay == 1000)
                    first_okay = offset;
                if (response == ERROR && first_okay != 1000)
                    fail($sformatf("tile %0d offset %0d: ERROR after OKAY at offset %0d", tile, offset, first_okay));
                if (!write && response == OKAY && (ahb.rdata_of(id) & 32'h3FFF) != 32'h0580)
                    fail($sformatf("tile %0d offset %0d: read 0x%08h", tile, offset, ahb.rdata_of(id)));
                if (response != OKAY && response != ERROR)
                    fail($sformatf("tile %0d offset %0d: response %0d", tile, offset, response));
                core_wait(4);
                link.requested = 1'b0;
                core_wait(2);
                wait_valid(300, "after request during access");
                read_value(address, data, "target after standby");
                if (write && response == OKAY && data[13:0] != {6'(value), 8'h80})
                    fail($sformatf("tile %0d offset %0d: OKAY write of %0d reads back 0x%04h", tile, offset, value,
                                   data[13:0]));
                if (write && response == ERROR && data[13:0] != 14'h0580 && data[13:0] != 14'h0580)
                    fail($sformatf("tile %0d offset %0d: refused write of %0d reads back 0x%04h", tile, offset,
                                   value, data[13:0]));
                if (write)
                    expect_write(address, 32'h5, "target restore");
            end
            note($sformatf("tile %0d %s: responses for requests from 3 cycles before the address phase: %s", tile,
                           write ? "write" : "read", outcomes));
            if (first_okay == 1000)
                fail($sformatf("tile %0d %s: no access completed before standby", tile, write ? "write" : "read"));
        end
        capture_request_sweep();
    endtask

    // STANDBY REQUEST DURING A CAPTURE COMMAND
    // The copies hold the link words up to cycle c + 7 of a command that leaves in cycle c. A request
    // seen from edge c on finds it in flight, and DRAIN then lasts until its completion at edge c + 9.
    task automatic capture_request_sweep();
        int sampled [LANES];
        logic [30:0] last_captured [LANES];
        logic [30:0] captured [LANES];
        logic [31:0] data;
        logic [7:0] count;
        int id;
        int response;
        int common;
        int found;
        int departure;
        int seen_edge;
        int expected_ack;
        int held = 0;

        for (int l = 0; l < LANES; l++)
            sampled[l] = l;
        prbs_control_all(32'h1);
        core_wait(60);
        read_value(CAPTURE_ADDRESS, data, "CAPTURE done");
        count = data[7:0];
        foreach (sampled[n]) begin
            read_value(lane_address(sampled[n], LANE_CAPTURE_OFFSET), data, "CAPTURE");
            last_captured[sampled[n]] = data[30:0];
        end
        outcomes = "";
        for (int offset = 0; offset <= 12; offset++) begin
            wait_valid(300, "capture sweep");
            core_wait(16);
            ahb.issue(1'b1, CAPTURE_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, id);
            fork
                ahb.wait_done(id);
                begin
                    while (ahb.accept_cycle_of(id) < 0)
                        core_wait(1);
                    core_wait_until(ahb.accept_cycle_of(id) + offset);
                    link.requested = 1'b1;
                end
            join
            wait_ack(1'b1, 300, "request during a capture");
            core_wait(1);
            seen_edge = link.req_rise_cycle + 1;
            response = ahb.response_of(id);
            outcomes = {outcomes, letter(response)};
            link.requested = 1'b0;
            core_wait(2);
            wait_valid(300, "after request during a capture");

            read_value(CAPTURE_ADDRESS, data, "CAPTURE done");
            if (data[7:0] != count + (response == OKAY ? 8'd1 : 8'd0))
                fail($sformatf("capture offset %0d: response %0d, CAPTURE done %0d after %0d", offset, response,
                               data[7:0], count));
            count = data[7:0];
            foreach (sampled[n]) begin
                read_value(lane_address(sampled[n], LANE_CAPTURE_OFFSET), data, "CAPTURE");
                captured[sampled[n]] = data[30:0];
            end

            if (response == ERROR) begin
                foreach (sampled[n])
                    if (captured[sampled[n]] != last_captured[sampled[n]])
                        fail($sformatf("capture offset %0d: refused command changed lane %0d CAPTURE", offset,
                                       sampled[n]));
                if (link.ack_rise_cycle != seen_edge + 16)
                    fail($sformatf("capture offset %0d: refused command, acknowledge %0d cycles after the request",
                                   offset, link.ack_rise_cycle - link.req_rise_cycle));
                continue;
            end
            if (response != OKAY) begin
                fail($sformatf("capture offset %0d: response %0d", offset, response));
                continue;
            end

            common = -1;
            foreach (sampled[n]) begin
                found = -1;
                for (int t = ahb.accept_cycle_of(id); t <= ahb.done_cycle_of(id); t++)
                    if (link.observed_history(sampled[n], t) == captured[sampled[n]])
                        found = t;
                if (found < 0)
                    fail($sformatf("capture offset %0d: lane %0d CAPTURE 0x%08h is no history seen while the command ran",
                                   offset, sampled[n], captured[sampled[n]]));
                else if (common >= 0 && found != common)
                    fail($sformatf("capture offset %0d: lane %0d copied its history of cycle %0d, lanes before it of cycle %0d",
                                   offset, sampled[n], found, common));
                else if (common < 0)
                    common = found;
                last_captured[sampled[n]] = captured[sampled[n]];
            end
            if (common < 0)
                continue;
            departure = common - 7;
            if (seen_edge < departure)
                fail($sformatf("capture offset %0d: request seen at edge %0d, command leaving in cycle %0d answered OKAY",
                               offset, seen_edge, departure));
            expected_ack = seen_edge + 16 > departure + 25 ? seen_edge + 16 : departure + 25;
            if (expected_ack > seen_edge + 16)
                held++;
            if (link.ack_rise_cycle != expected_ack)
                fail($sformatf("capture offset %0d: command leaving in cycle %0d, request seen at edge %0d, acknowledge in cycle %0d, expected %0d",
                               offset, departure, seen_edge, link.ack_rise_cycle, expected_ack));
        end
        note($sformatf("standby request during a capture command, responses by offset: %s, %0d held DRAIN",
                       outcomes, held));
        if (held == 0)
            fail("no capture command was in flight when the standby request came");
    endtask

    // CORE RESET TEST
    // The lane registers clear once the synchronized reset arrives, after link_valid has fallen
    task automatic assert_core_reset(input int cycles);
        #0.13 rst_core_n = 1'b0;
        core_wait(12);
        for (int l = 0; l < LANES; l++)
            link.deskew[l] = 0;
        core_wait(cycles - 12);
        #0.13 rst_core_n = 1'b1;
    endtask

    task automatic test_core_reset();
        int id;
        int follow_id;
        int after_id;
        int duration;
        int response;
        int release_cycle;
        logic [31:0] data;
        logic [31:0] address;
        int limit;

        // ERROR without wait states while held in reset, and the status
        expect_write(ADAPT_ADDRESS, 32'h1F3, "ADAPT");
        fork
            assert_core_reset(60);
            begin
                core_wait(20);
                expect_read(STATUS_ADDRESS, 32'h2, 32'h3, "STATUS in core reset");
                ahb.issue(1'b0, ADAPT_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, id);
                ahb.wait_done(id);
                if (ahb.response_of(id) != ERROR || ahb.waits_of(id) != 0)
                    fail($sformatf("ADAPT read in core reset: response %0d after %0d wait states",
                                   ahb.response_of(id), ahb.waits_of(id)));
                expect_error(1'b1, coef_address(0, COEF_T), 3'd2, "tile write in core reset");
                expect_read(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
            end
        join
        release_cycle = core_cycle;
        wait_valid(100, "after core reset");
        note($sformatf("link_valid %0d cycles after core reset ended", link.valid_rise_cycle - release_cycle));
        if (link.valid_rise_cycle - release_cycle < 32)
            fail($sformatf("link_valid %0d cycles after core reset, before REFILL", link.valid_rise_cycle - release_cycle));
        wait_core_ready(100);
        expect_read(ADAPT_ADDRESS, ADAPT_RESET, 32'h1FF, "ADAPT after core reset");
        expect_read(coef_address(0, COEF_T), 32'h0480, 32'h3FFF, "tile 0 T[0] after core reset");

        // Reset in every phase of a tile write, a tile read and a lane read
        for (int kind = 0; kind < 3; kind++) begin
            address = kind == 2 ? lane_address(0, DESKEW_OFFSET) : coef_address(0, COEF_T);
            wait_valid(300, "core reset sweep");
            if (kind == 2)
                set_deskew(0, 21);
            ahb.issue(kind == 0, address, 32'h7, 3'd2, 2'b10, 1'b1, id);
            ahb.wait_done(id);
            duration = ahb.done_cycle_of(id) - ahb.accept_cycle_of(id);
            outcomes = "";
            for (int offset = 0; offset <= duration + 2; offset++) begin
                wait_valid(300, "core reset sweep");
                expect_write(ADAPT_ADDRESS, 32'h1F3, "ADAPT");
                if (kind == 2)
                    set_deskew(0, 21);
                else
                    expect_write(coef_address(0, COEF_T), 32'h3, "tile 0 T[0]");
                core_wait(10);
                ahb.issue(kind == 0, address, 32'h9, 3'd2, 2'b10, 1'b1, id);
                ahb.issue(1'b0, ADAPT_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, follow_id);
                fork
                    ahb.wait_done(follow_id);
                    begin
                        while (ahb.accept_cycle_of(id) < 0)
                            core_wait(1);
                        core_wait_until(ahb.accept_cycle_of(id) + offset);
                        assert_core_reset(34);
                        release_cycle = core_cycle;
                        core_wait(2);
                        @(posedge clk_fabric);
                        #0.1;
                        ahb.issue(1'b0, ADAPT_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, after_id);
                    end
                join
                ahb.wait_done(after_id);
                response = ahb.response_of(id);
                outcomes = {outcomes, letter(response), letter(ahb.response_of(follow_id)), " "};
                if (ahb.response_of(follow_id) == OKAY && (ahb.rdata_of(follow_id) & 32'h1FF) != 32'h1F3 &&
                    (ahb.rdata_of(follow_id) & 32'h1FF) != ADAPT_RESET)
                    fail($sformatf("core reset kind %0d offset %0d: pipelined ADAPT read 0x%08h", kind, offset,
                                   ahb.rdata_of(follow_id)));
                if (ahb.response_of(follow_id) != OKAY && ahb.response_of(follow_id) != ERROR)
                    fail($sformatf("core reset kind %0d offset %0d: pipelined access response %0d", kind, offset,
                                   ahb.response_of(follow_id)));
                if (response != OKAY && response != ERROR)
                    fail($sformatf("core reset kind %0d offset %0d: response %0d", kind, offset, response));
                if (kind == 1 && response == OKAY && (ahb.rdata_of(id) & 32'h3FFF) != 32'h0380)
                    fail($sformatf("core reset offset %0d: tile read 0x%08h", offset, ahb.rdata_of(id)));
                if (kind == 2 && response == OKAY && (ahb.rdata_of(id) & 32'h37) != deskew_field(21))
                    fail($sformatf("core reset offset %0d: lane read 0x%08h", offset, ahb.rdata_of(id)));
                if (ahb.response_of(after_id) == OKAY && (ahb.rdata_of(after_id) & 32'h1FF) != ADAPT_RESET)
                    fail($sformatf("core reset kind %0d offset %0d: first access after reset read ADAPT 0x%08h",
                                   kind, offset, ahb.rdata_of(after_id)));
                if (ahb.response_of(after_id) != OKAY && ahb.response_of(after_id) != ERROR)
                    fail($sformatf("core reset kind %0d offset %0d: first access after reset response %0d",
                                   kind, offset, ahb.response_of(after_id)));
                wait_valid(100, "after core reset in an access");
                if (link.valid_rise_cycle - release_cycle < 32)
                    fail($sformatf("core reset kind %0d offset %0d: link_valid %0d cycles after reset", kind, offset,
                                   link.valid_rise_cycle - release_cycle));
                expect_read(ADAPT_ADDRESS, ADAPT_RESET, 32'h1FF, "ADAPT after core reset");
                if (kind == 2) begin
                    set_deskew(2, 13);
                    set_deskew(0, 6);
                    expect_read(lane_address(2, DESKEW_OFFSET), deskew_field(13), 32'h37, "lane 2 after core reset");
                    expect_read(lane_address(0, DESKEW_OFFSET), deskew_field(6), 32'h37, "lane 0 after core reset");
                    set_deskew(2, 0);
                    set_deskew(0, 0);
                end else begin
                    expect_read(coef_address(0, COEF_T), 32'h0480, 32'h3FFF, "tile 0 T[0] after core reset");
                end
            end
            note($sformatf("core reset in each cycle of a %s, responses by offset: %s",
                           kind == 0 ? "tile write" : kind == 1 ? "tile read" : "lane read", outcomes));
        end

        // Core reset in standby, with the request still high
        wait_valid(300, "core reset in standby");
        core_wait(16);
        link.track_reset();
        link.track_on = 1'b1;
        link.requested = 1'b1;
        core_wait(2);
        wait_ack(1'b1, 200, "standby before core reset");
        core_wait(20);
        check_order("entry before core reset", 1'b0, 1'b0, 16);
        fork
            assert_core_reset(40);
            begin
                core_wait(4);
                wait_ack(1'b0, 30, "core reset in standby drops the acknowledge");
            end
        join
        release_cycle = core_cycle;
        check_order("core reset in standby", 1'b1, 1'b0, 16);
        link.track_reset();
        limit = link.valid_rises;
        wait_ack(1'b1, 200, "standby entered again after core reset");
        core_wait(2);
        if (link.valid_rises != limit)
            fail("link_valid rose after core reset with the request high");
        if (link.ack_rise_cycle - release_cycle > 60)
            fail($sformatf("standby entered again %0d cycles after core reset", link.ack_rise_cycle - release_cycle));
        check_order_by_change("entry after core reset", release_cycle);
        wait_core_ready(100);
        expect_read(POWER_ADDRESS, 32'h0000_0005, 32'h001F_0007, "POWER in standby after core reset");
        link.track_on = 1'b0;
        link.requested = 1'b0;
        core_wait(2);
        wait_valid(200, "exit after core reset in standby");

        // Core reset alone in traffic, and an access in the first fabric cycle after it ends
        link.expect_valid_steady = 1'b0;
        core_wait(50);
        assert_core_reset(32);
        core_wait(2);
        @(posedge clk_fabric);
        #0.1;
        ahb.issue(1'b0, coef_address(15, COEF_F + 1), 32'h0, 3'd2, 2'b10, 1'b1, id);
        ahb.wait_done(id);
        if (ahb.response_of(id) == OKAY && (ahb.rdata_of(id) & 32'h3FFF) != 32'h1080)
            fail($sformatf("tile read in the first cycle after core reset: 0x%08h", ahb.rdata_of(id)));
        wait_valid(100, "after short core reset");
        core_wait(40);

        // Standby request raised in each of the first four cycles after the reset
        outcomes = "";
        for (int offset = 0; offset < 4; offset++) begin
            request_after_core_reset(offset, duration);
            outcomes = {outcomes, $sformatf(" %0d", duration)};
        end
        note($sformatf("standby request raised 0 to 3 cycles after core reset, acknowledge cycles after the request:%s",
                       outcomes));

        // Lane and tile accesses back to back from the first fabric cycles after the reset
        for (int start = 0; start < 8; start++)
            for (int centre_first = 0; centre_first < 2; centre_first++) begin
                stream_after_core_reset(start, centre_first, 1'b0);
                note($sformatf("lane and tile accesses from fabric cycle %0d after core reset, %s lanes first (| where link_valid rose): %s",
                               start, string'(centre_first ? "centre" : "end"), outcomes));
            end

        // The same once STATUS shows the core side ready
        for (int start = 0; start < 4; start++)
            for (int centre_first = 0; centre_first < 2; centre_first++) begin
                stream_after_core_reset(start, centre_first, 1'b1);
                note($sformatf("lane and tile accesses after STATUS ready, rotation %0d, %s lanes first: %s",
                               start, string'(centre_first ? "centre" : "end"), outcomes));
            end
        wait_valid(100, "after the access streams");
        for (int l = 0; l < LANES; l += 8) begin
            expect_write(lane_address(l, PRBS_CTRL_OFFSET), 32'h0, "PRBS_CTRL restore");
            expect_write(coef_address(l, COEF_T + 1), 32'h4, "T[1] restore");
        end
        expect_write(lane_address(15, PRBS_CTRL_OFFSET), 32'h0, "PRBS_CTRL restore");
        expect_write(coef_address(15, COEF_T + 1), 32'h4, "T[1] restore");
        core_wait(40);
    endtask

    // The sequencer leaves reset two edges after the release and then passes through REFILL, so
    // a request driven before that is seen at its first edge
    task automatic request_after_core_reset(input int offset, output int ack_delay);
        int rises;
        int release_cycle;
        int seen_cycle;
        int moved = 0;
        int checked = 0;
        int exact = 0;
        string what = $sformatf("request %0d cycles after core reset", offset);

        wait_valid(300, what);
        core_wait(16);
        rises = link.valid_rises;
        assert_core_reset(40);
        release_cycle = core_cycle;
        if (offset > 0)
            core_wait(offset);
        link.requested = 1'b1;
        wait_ack(1'b1, 100, what);
        core_wait(2);
        seen_cycle = link.req_rise_cycle > release_cycle + 2 ? link.req_rise_cycle : release_cycle + 2;
        ack_delay = link.ack_rise_cycle - link.req_rise_cycle;
        if (link.req_rise_cycle != release_cycle + offset)
            fail($sformatf("%s: request driven in cycle %0d, reset released in %0d", what, link.req_rise_cycle,
                           release_cycle));
        if (link.valid_rises != rises)
            fail($sformatf("%s: link_valid rose in cycle %0d", what, link.valid_rise_cycle));
        if (link.ack_rise_cycle != seen_cycle + 17)
            fail($sformatf("%s: acknowledge in cycle %0d, expected %0d (reset released in %0d, request in %0d)", what,
                           link.ack_rise_cycle, seen_cycle + 17, release_cycle, link.req_rise_cycle));
        check_order_by_change({what, " entry"}, release_cycle, seen_cycle + 3);
        for (int l = 0; l < LANES; l++)
            if (link.last_change_cycle[l] > release_cycle)
                moved++;
        if (moved == 0)
            fail($sformatf("%s: no lane moved before it stopped", what));
        wait_core_ready(100);
        expect_read(POWER_ADDRESS, 32'h0000_0005, 32'h001F_0007, {what, ": POWER in standby"});
        if (link.valid_rises != rises || link_valid !== 1'b0 || link_standby_ack !== 1'b1)
            fail($sformatf("%s: valid %b ack %b in standby", what, link_valid, link_standby_ack));

        // Exit, with the lanes restarting one per cycle from lane 0. A lane whose clock stopped
        // while its own reset stage was asserted holds its reset output for a few cycles after the
        // restart, so only lanes that ran at least three edges out of reset are timed.
        link.track_reset();
        link.track_on = 1'b1;
        link.requested = 1'b0;
        core_wait(2);
        wait_valid(200, what);
        core_wait(2);
        link.track_on = 1'b0;
        if (link.valid_rise_cycle - link.req_fall_cycle != 48)
            fail($sformatf("%s: exit took %0d cycles, expected 48", what, link.valid_rise_cycle - link.req_fall_cycle));
        if (link.ack_fall_cycle != link.valid_rise_cycle)
            fail($sformatf("%s: acknowledge fell in cycle %0d, link_valid rose in %0d", what, link.ack_fall_cycle,
                           link.valid_rise_cycle));
        for (int l = 0; l < LANES; l++) begin
            if (seen_cycle + 3 + l - (release_cycle + 2 + lane_depth(l)) < 3)
                continue;
            checked++;
            if (link.restart_exact[l])
                exact++;
            if (link.track_phase[l] != 2)
                fail($sformatf("%s: lane %0d output did not move after the exit", what, l));
            else if (link.restart_exact[l] && link.restart_cycle[l] != link.req_fall_cycle + 3 + l)
                fail($sformatf("%s: lane %0d restarted in cycle %0d, expected %0d", what, l, link.restart_cycle[l],
                               link.req_fall_cycle + 3 + l));
        end
        if (checked < 12)
            fail($sformatf("%s: only %0d lanes ran out of reset before they stopped", what, checked));
        if (exact < checked - 2)
            fail($sformatf("%s: only %0d of %0d lanes showed their restart cycle", what, exact, checked));
    endtask

    // Reset stages from the centre, one in each lane
    function automatic int lane_depth(int l);
        return l < LANES / 2 ? LANES / 2 - l : l - LANES / 2 + 1;
    endfunction

    // Each access is checked against the interface's outcome for its place relative to the rise of
    // link_valid. Reads follow the writes of the same register, so every write that lands is seen.
    // The centre lanes answer within a few cycles, so an access to them that ran in REFILL would
    // complete before link_valid rises. Each start runs with the centre block first and with the
    // end block first, and rotates the first block so that another kind meets REFILL. A stream
    // that starts once STATUS shows the core side ready is also held to the crossing latency: an
    // access whose address phase comes more than 8 core cycles before link_valid rises is ERROR.
    task automatic stream_after_core_reset(input int start, input bit centre_first, input bit after_ready);
        localparam int COUNT = 24;
        logic [31:0] register [9];
        logic [31:0] reset_value [9] = '{32'h0, 32'h0, 32'h0, 32'h0480, 32'h0480, 32'h0480, 32'h0, 32'h0, 32'h0};
        logic [31:0] mask [9] = '{32'h7, 32'h7, 32'h7, 32'h3FFF, 32'h3FFF, 32'h3FFF, 32'h37, 32'h37, 32'h37};
        logic [31:0] expected [9];
        int          centre_target [5] = '{1, 1, 7, 4, 4};
        bit          centre_write [5] = '{1, 0, 0, 1, 0};
        int          end_target [10] = '{6, 0, 0, 8, 2, 2, 3, 3, 5, 5};
        bit          end_write [10] = '{0, 1, 0, 0, 1, 0, 1, 0, 1, 0};
        int          plan_target [15];
        bit          plan_write [15];
        int          target [COUNT];
        bit          write [COUNT];
        logic [31:0] value [COUNT];
        int          ids [COUNT];
        int          normal = 0;
        int          refused = 0;
        int          release_cycle;
        int          response;
        int          polls = 0;
        bit          marked = 1'b0;
        realtime     rise;
        logic [31:0] data;
        string       what;
        string       stream = $sformatf("stream from fabric cycle %0d, %s first%s", start,
                                        string'(centre_first ? "centre" : "ends"),
                                        string'(after_ready ? ", after STATUS ready" : ""));

        register[0] = lane_address(0, PRBS_CTRL_OFFSET);
        register[1] = lane_address(8, PRBS_CTRL_OFFSET);
        register[2] = lane_address(15, PRBS_CTRL_OFFSET);
        register[3] = coef_address(0, COEF_T + 1);
        register[4] = coef_address(8, COEF_T + 1);
        register[5] = coef_address(15, COEF_T + 1);
        register[6] = lane_address(0, DESKEW_OFFSET);
        register[7] = lane_address(7, DESKEW_OFFSET);
        register[8] = lane_address(15, DESKEW_OFFSET);

        // Plan
        for (int n = 0; n < 5; n++) begin
            int k = centre_first ? n : 10 + n;
            plan_target[k] = centre_target[centre_first ? (n + start) % 5 : n];
            plan_write[k] = centre_write[centre_first ? (n + start) % 5 : n];
        end
        for (int n = 0; n < 10; n++) begin
            int k = centre_first ? 5 + n : n;
            plan_target[k] = end_target[centre_first ? n : (n + start) % 10];
            plan_write[k] = end_write[centre_first ? n : (n + start) % 10];
        end
        for (int n = 0; n < COUNT; n++) begin
            target[n] = plan_target[n % 15];
            write[n] = plan_write[n % 15];
            value[n] = target[n] < 3 ? 32'(1 + n / 15) : 32'h10 + 32'(n);
        end

        // Values other than the reset values, so that every read shows the reset
        wait_valid(300, "access stream");
        for (int t = 0; t < 3; t++)
            expect_write(register[t], 32'h3, "PRBS_CTRL before core reset");
        for (int t = 3; t < 6; t++)
            expect_write(register[t], 32'h21, "T[1] before core reset");
        set_deskew(0, 5);
        set_deskew(7, 3);
        set_deskew(15, 9);
        core_wait(20);

        assert_core_reset(34);
        release_cycle = core_cycle;

        // A stream that waits for STATUS polls from the release and its start only rotates the plan.
        // link_valid rises 34 core cycles after the release, under eleven fabric cycles at 0.8 ns, so a
        // later start would leave no address phase more than 8 core cycles before it.
        if (start > 0 && !after_ready)
            fabric_wait(start);
        while (after_ready && polls < 40) begin
            reg_read(STATUS_ADDRESS, data, response);
            polls++;
            if (response == OKAY && data[1:0] == 2'b01)
                break;
        end
        if (after_ready && data[1:0] != 2'b01)
            fail($sformatf("%s: STATUS 0x%08h after %0d reads", stream, data, polls));
        for (int n = 0; n < COUNT; n++)
            ahb.issue(write[n], register[target[n]], value[n], 3'd2, 2'b10, 1'b1, ids[n]);
        ahb.wait_done(ids[COUNT - 1]);
        wait_valid(100, "access stream");
        rise = link.valid_rise_time;

        for (int t = 0; t < 9; t++)
            expected[t] = reset_value[t];
        outcomes = "";
        for (int n = 0; n < COUNT; n++) begin
            int id = ids[n];
            bit completed_before = ahb.done_time_of(id) < rise;
            bit taken_after = ahb.accept_time_of(id) > rise;
            bit taken_early = after_ready && ahb.accept_time_of(id) < rise - 8 * core_period_ns;
            response = ahb.response_of(id);
            what = $sformatf("%s, %s 0x%04h (access %0d)", stream, string'(write[n] ? "write" : "read"),
                             register[target[n]], n);
            if (taken_after && !marked) begin
                outcomes = {outcomes, "|"};
                marked = 1'b1;
            end
            outcomes = {outcomes, letter(response)};
            if (taken_after)
                normal++;
            if (taken_early)
                refused++;
            if (response != OKAY && response != ERROR)
                fail($sformatf("%s: response %0d", what, response));
            else if (completed_before && response != ERROR)
                fail($sformatf("%s: completed at %0t before link_valid rose at %0t, response %0d", what,
                               ahb.done_time_of(id), rise, response));
            else if (taken_early && response != ERROR)
                fail($sformatf("%s: address phase at %0t, more than 8 core cycles before link_valid rose at %0t, response %0d",
                               what, ahb.accept_time_of(id), rise, response));
            else if (taken_after && response != OKAY)
                fail($sformatf("%s: address phase at %0t after link_valid rose at %0t, response %0d", what,
                               ahb.accept_time_of(id), rise, response));
            if (response != OKAY)
                continue;
            if (write[n])
                expected[target[n]] = target[n] < 3 ? value[n] & 32'h3 : {18'h0, value[n][5:0], 8'h80};
            else if (((ahb.rdata_of(id) ^ expected[target[n]]) & mask[target[n]]) != 0)
                fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, ahb.rdata_of(id), expected[target[n]]));
        end
        outcomes = {outcomes, $sformatf(", link_valid %0d cycles after the release", link.valid_rise_cycle - release_cycle)};
        if (after_ready)
            outcomes = {outcomes, $sformatf(", %0d STATUS reads, %0d accesses more than 8 cycles before", polls, refused)};
        if (normal < 4)
            fail($sformatf("%s: only %0d accesses came after link_valid rose", stream, normal));
        if (after_ready && refused == 0)
            fail($sformatf("%s: no access came more than 8 core cycles before link_valid rose", stream));
        for (int t = 0; t < 9; t++) begin
            read_value(register[t], data, "register after the access stream");
            if (((data ^ expected[t]) & mask[t]) != 0)
                fail($sformatf("%s: 0x%04h = 0x%08h after the stream, expected 0x%08h", stream, register[t], data,
                               expected[t]));
        end
    endtask

    // FABRIC RESET TEST
    task automatic assert_fabric_reset(input int cycles);
        #0.2 rst_fabric_n = 1'b0;
        fabric_wait(cycles);
        #0.2 rst_fabric_n = 1'b1;
    endtask

    task automatic test_fabric_reset();
        int id;
        int after_id;
        int duration;
        logic [31:0] data;
        logic [31:0] address;
        logic [31:0] other;

        expect_write(ADAPT_ADDRESS, 32'h1F3, "ADAPT");
        expect_write(coef_address(15, COEF_T + 1), 32'h21, "tile 15 T[1]");
        link.expect_valid_steady = 1'b1;
        for (int kind = 0; kind < 2; kind++) begin
            address = coef_address(0, COEF_T + 2);
            other = coef_address(15, COEF_T + 1);
            ahb.issue(kind == 0, address, 32'h7, 3'd2, 2'b10, 1'b1, id);
            ahb.wait_done(id);
            duration = (ahb.done_cycle_of(id) - ahb.accept_cycle_of(id)) * core_period_ns / fabric_period_ns + 1;
            outcomes = "";
            for (int offset = 0; offset <= duration + 1; offset++) begin
                expect_write(address, 32'h3, "tile 0 T[2]");
                fabric_wait(2);
                ahb.issue(kind == 0, address, 32'h9, 3'd2, 2'b10, 1'b1, id);
                fork
                    ahb.wait_done(id);
                    begin
                        while (ahb.accept_cycle_of(id) < 0)
                            fabric_wait(1);
                        fabric_wait(offset);
                        assert_fabric_reset(5);
                        fabric_wait(after_reset_delay);
                        ahb.issue(1'b0, other, 32'h0, 3'd2, 2'b10, 1'b1, after_id);
                    end
                join
                ahb.wait_done(after_id);
                read_value(address, data, "tile 0 T[2] after fabric reset");
                outcomes = {outcomes, letter(ahb.response_of(id)), kind == 0 && data[13:0] == 14'h0980 ? "+" : " "};
                if (ahb.response_of(after_id) != OKAY || (ahb.rdata_of(after_id) & 32'h3FFF) != 32'h2180)
                    fail($sformatf("fabric reset kind %0d offset %0d: read of tile 15 T[1] in the first cycle after reset: response %0d data 0x%08h",
                                   kind, offset, ahb.response_of(after_id), ahb.rdata_of(after_id)));
                if (ahb.response_of(id) == ERROR)
                    fail($sformatf("fabric reset kind %0d offset %0d: ERROR for the access in flight", kind, offset));
                if (kind == 1 && ahb.response_of(id) == OKAY && (ahb.rdata_of(id) & 32'h3FFF) != 32'h0380)
                    fail($sformatf("fabric reset offset %0d: tile read 0x%08h", offset, ahb.rdata_of(id)));
                if (data[13:0] != 14'h0380 && !(kind == 0 && data[13:0] == 14'h0980))
                    fail($sformatf("fabric reset kind %0d offset %0d: tile 0 T[2] = 0x%04h", kind, offset, data[13:0]));
                if (kind == 0 && ahb.response_of(id) == OKAY && data[13:0] != 14'h0980)
                    fail($sformatf("fabric reset offset %0d: OKAY write did not land", offset));
                expect_read(ADAPT_ADDRESS, 32'h1F3, 32'h1FF, "ADAPT kept through fabric reset");
            end
            note($sformatf("fabric reset in each cycle of a tile %s, responses by offset (+ landed): %s",
                           kind == 0 ? "write" : "read", outcomes));
        end

        // Status after reset, and the slave's outputs while it is held
        assert_fabric_reset(20);
        ahb.issue(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, 2'b10, 1'b1, id);
        ahb.wait_done(id);
        if (ahb.response_of(id) != OKAY || ahb.rdata_of(id)[1:0] != 2'b01)
            fail($sformatf("STATUS in the first cycle after fabric reset: response %0d data 0x%08h",
                           ahb.response_of(id), ahb.rdata_of(id)));
        wait_core_ready(100);
        expect_read(coef_address(8, COEF_T), 32'h0480, 32'h3FFF, "tile 8 T[0] after fabric reset");

        // One access in each of the first four cycles after the reset
        for (int kind = 0; kind < 8; kind++) begin
            string ready = "";
            outcomes = "";
            for (int offset = 0; offset < 4; offset++) begin
                access_after_fabric_reset(kind, offset, id);
                outcomes = {outcomes, letter(ahb.response_of(id))};
                ready = {ready, ahb.rdata_of(id)[0] ? "1" : "0"};
            end
            note($sformatf("%s in the first cycles after fabric reset, responses by offset 0 to 3: %s%s",
                           fabric_reset_kind(kind), outcomes, kind == 2 ? {", STATUS[0] ", ready} : string'("")));
        end

        // Back-to-back accesses from each of the first four cycles
        for (int order = 0; order < 2; order++) begin
            outcomes = "";
            for (int offset = 0; offset < 4; offset++)
                stream_after_fabric_reset(order, offset);
            note($sformatf("back-to-back accesses from each of the first four cycles after fabric reset, %s first: %s",
                           string'(order == 0 ? "fabric register" : "core register"), outcomes));
        end
        expect_write(ADAPT_ADDRESS, 32'h1F3, "ADAPT");
        expect_write(coef_address(0, COEF_T + 2), 32'h4, "tile 0 T[2] restore");

        // An access that waits for the core side to finish a withdrawn access is ended with
        // ERROR by a core reset; it may also have started before the reset came
        outcomes = "";
        for (int offset = 2; offset <= 6; offset++) begin
            wait_valid(300, "withdrawn access");
            wait_core_ready(100);
            ahb.issue(1'b0, coef_address(0, COEF_T), 32'h0, 3'd2, 2'b10, 1'b1, id);
            while (ahb.accept_cycle_of(id) < 0)
                fabric_wait(1);
            fabric_wait(offset);
            assert_fabric_reset(4);
            fabric_wait(after_reset_delay);
            ahb.issue(1'b0, coef_address(15, COEF_T + 1), 32'h0, 3'd2, 2'b10, 1'b1, after_id);
            link.expect_valid_steady = 1'b0;
            fabric_wait(1);
            assert_core_reset(34);
            ahb.wait_done(after_id);
            outcomes = {outcomes, letter(ahb.response_of(after_id))};
            if (ahb.response_of(after_id) == OKAY && (ahb.rdata_of(after_id) & 32'h3FFF) != 32'h2180)
                fail($sformatf("access after a withdrawn one read 0x%08h", ahb.rdata_of(after_id)));
            if (ahb.response_of(after_id) != OKAY && ahb.response_of(after_id) != ERROR)
                fail($sformatf("access after a withdrawn one: response %0d", ahb.response_of(after_id)));
            wait_valid(100, "after core reset");
            wait_core_ready(100);
            expect_write(coef_address(15, COEF_T + 1), 32'h21, "tile 15 T[1]");
        end
        note($sformatf("core reset while an access waits behind a withdrawn one, responses by offset: %s", outcomes));
        wait_valid(100, "after core reset");
        wait_core_ready(100);
        expect_read(ADAPT_ADDRESS, ADAPT_RESET, 32'h1FF, "ADAPT after core reset");
        core_wait(40);
    endtask

    // ACCESSES IN THE FIRST CYCLES AFTER A FABRIC RESET
    function automatic string fabric_reset_kind(int kind);
        case (kind)
            0: return "ID read";
            1: return "ID write";
            2: return "STATUS read";
            3: return "ADAPT write";
            4: return "ADAPT read";
            5: return "tile 0 T[2] write";
            6: return "tile 15 T[1] read";
            default: return "lane 15 PRBS_CTRL write";
        endcase
    endfunction

    function automatic string stream_kind(int kind);
        case (kind)
            5: return "tile 0 T[2] write";
            6: return "tile 0 T[2] read";
            7: return "tile 15 T[1] read";
            default: return fabric_reset_kind(kind);
        endcase
    endfunction

    // The address phase of a transfer started offset cycles after the release is taken by edge
    // offset + 1, counted from the edge at which the reset was released
    function automatic void check_address_phase(int id, realtime release_edge, int offset, string what);
        realtime expected = release_edge + (offset + 1) * fabric_period_ns;
        if (ahb.accept_time_of(id) < expected - 0.01 || ahb.accept_time_of(id) > expected + 0.01)
            fail($sformatf("%s: address phase taken at %0t, expected at %0t", what, ahb.accept_time_of(id), expected));
    endfunction

    // A write is followed at once by a read of the same register
    task automatic access_after_fabric_reset(input int kind, input int offset, output int id);
        logic [31:0] address;
        logic [31:0] value = 32'h0;
        logic [31:0] expected;
        logic [31:0] mask = 32'hFFFF_FFFF;
        bit write = kind == 1 || kind == 3 || kind == 5 || kind == 7;
        int back_id;
        realtime release_edge;
        string what = $sformatf("%s %0d cycles after fabric reset", fabric_reset_kind(kind), offset);

        ahb_idle();
        case (kind)
            0, 1: begin
                address = ID_ADDRESS;
                value = 32'hFFFF_FFFF;
                expected = ID_VALUE;
            end
            2: begin
                address = STATUS_ADDRESS;
                expected = 32'h1;
                mask = 32'h3;
            end
            3, 4: begin
                address = ADAPT_ADDRESS;
                value = 32'h1F0 | 32'(kind == 3 ? offset + 5 : offset + 9);
                expected = value;
                mask = 32'h1FF;
                expect_write(ADAPT_ADDRESS, kind == 3 ? 32'h1F3 : value, "ADAPT before fabric reset");
            end
            5: begin
                address = coef_address(0, COEF_T + 2);
                value = 32'h10 + 32'(offset);
                expected = {18'h0, value[5:0], 8'h80};
                mask = 32'h3FFF;
                expect_write(address, 32'h3, "tile 0 T[2] before fabric reset");
            end
            6: begin
                address = coef_address(15, COEF_T + 1);
                expected = 32'h2180;
                mask = 32'h3FFF;
            end
            default: begin
                address = lane_address(15, PRBS_CTRL_OFFSET);
                value = 32'(1 + offset % 3);
                expected = value;
                mask = 32'h7;
                expect_write(address, 32'h0, "lane 15 PRBS_CTRL before fabric reset");
            end
        endcase

        assert_fabric_reset(5);
        release_edge = ahb.edge_time;
        if (offset > 0)
            fabric_wait(offset);
        ahb.issue(write, address, value, 3'd2, 2'b10, 1'b1, id);
        if (write)
            ahb.issue(1'b0, address, 32'h0, 3'd2, 2'b10, 1'b1, back_id);
        ahb.wait_done(write ? back_id : id);

        check_address_phase(id, release_edge, offset, what);
        if (ahb.response_of(id) != OKAY)
            fail($sformatf("%s: response %0d", what, ahb.response_of(id)));
        else if (!write && ((ahb.rdata_of(id) ^ expected) & mask) != 0)
            fail($sformatf("%s: read 0x%08h, expected 0x%08h mask 0x%08h", what, ahb.rdata_of(id), expected, mask));
        if (write && ahb.response_of(back_id) != OKAY)
            fail($sformatf("%s: read back response %0d", what, ahb.response_of(back_id)));
        else if (write && ((ahb.rdata_of(back_id) ^ expected) & mask) != 0)
            fail($sformatf("%s: read back 0x%08h, expected 0x%08h mask 0x%08h", what, ahb.rdata_of(back_id),
                           expected, mask));
        if (kind == 7)
            expect_write(address, 32'h0, "lane 15 PRBS_CTRL restore");
    endtask

    // Eight transfers back to back, the first offset cycles after the release. Order 0 starts
    // with a fabric register and order 1 with a core register.
    task automatic stream_after_fabric_reset(input int order, input int offset);
        logic [31:0] address [8];
        bit          write [8];
        logic [31:0] value [8];
        logic [31:0] expected [8];
        logic [31:0] mask [8];
        int          ids [8];
        logic [31:0] adapt_value = 32'h1F0 | 32'(4 * order + offset);
        logic [31:0] tile_value = 32'h18 + 32'(4 * order + offset);
        logic [31:0] tile_address = coef_address(0, COEF_T + 2);
        realtime     release_edge;
        int          plan [8];
        string       what;

        if (order == 0)
            plan = '{0, 3, 4, 2, 5, 6, 1, 0};
        else
            plan = '{7, 0, 5, 1, 6, 2, 3, 4};
        for (int n = 0; n < 8; n++) begin
            write[n] = 1'b0;
            value[n] = 32'h0;
            mask[n] = 32'hFFFF_FFFF;
            case (plan[n])
                0, 1: begin
                    address[n] = ID_ADDRESS;
                    write[n] = plan[n] == 1;
                    value[n] = 32'hFFFF_FFFF;
                    expected[n] = ID_VALUE;
                end
                // STATUS[0] is low in the cycle in which a core access completes, so a STATUS read
                // right behind one checks only bit 1
                2: begin
                    address[n] = STATUS_ADDRESS;
                    expected[n] = 32'h0;
                    mask[n] = 32'h2;
                end
                3, 4: begin
                    address[n] = ADAPT_ADDRESS;
                    write[n] = plan[n] == 3;
                    value[n] = adapt_value;
                    expected[n] = adapt_value;
                    mask[n] = 32'h1FF;
                end
                5, 6: begin
                    address[n] = tile_address;
                    write[n] = plan[n] == 5;
                    value[n] = tile_value;
                    expected[n] = {18'h0, tile_value[5:0], 8'h80};
                    mask[n] = 32'h3FFF;
                end
                default: begin
                    address[n] = coef_address(15, COEF_T + 1);
                    expected[n] = 32'h2180;
                    mask[n] = 32'h3FFF;
                end
            endcase
        end

        ahb_idle();
        expect_write(ADAPT_ADDRESS, 32'h1F3, "ADAPT before fabric reset");
        expect_write(tile_address, 32'h3, "tile 0 T[2] before fabric reset");
        assert_fabric_reset(5);
        release_edge = ahb.edge_time;
        if (offset > 0)
            fabric_wait(offset);
        for (int n = 0; n < 8; n++)
            ahb.issue(write[n], address[n], value[n], 3'd2, 2'b10, 1'b1, ids[n]);
        ahb.wait_done(ids[7]);

        check_address_phase(ids[0], release_edge, offset, $sformatf("stream %0d from offset %0d", order, offset));
        outcomes = {outcomes, offset > 0 ? " " : ""};
        for (int n = 0; n < 8; n++) begin
            what = $sformatf("stream %0d from offset %0d, transfer %0d (%s)", order, offset, n, stream_kind(plan[n]));
            outcomes = {outcomes, letter(ahb.response_of(ids[n]))};
            if (ahb.response_of(ids[n]) != OKAY)
                fail($sformatf("%s: response %0d", what, ahb.response_of(ids[n])));
            else if (!write[n] && ((ahb.rdata_of(ids[n]) ^ expected[n]) & mask[n]) != 0)
                fail($sformatf("%s: read 0x%08h, expected 0x%08h mask 0x%08h", what, ahb.rdata_of(ids[n]),
                               expected[n], mask[n]));
        end
    endtask

    // WORKLOAD
    task automatic test_workload();
        int window = 2000;
        realtime full_start;
        realtime full_end;
        realtime standby_start;
        realtime standby_end;
        int bits_per_cycle;

        align_by_capture();
        prbs_control_all(32'h5);
        expect_write(ADAPT_ADDRESS, 32'h7, "ADAPT slow adaptation");
        core_wait(60);

        link.window_cycles = 0;
        link.window_bits = 0;
        link.count_window = 1'b1;
        full_start = $realtime;
        core_wait(window);
        full_end = $realtime;
        link.count_window = 1'b0;
        bits_per_cycle = int'(link.window_bits / link.window_cycles);
        expect_counts_zero("full load");

        link.requested = 1'b1;
        core_wait(2);
        wait_ack(1'b1, 200, "workload standby");
        core_wait(10);
        standby_start = $realtime;
        core_wait(window);
        standby_end = $realtime;
        link.requested = 1'b0;
        core_wait(2);
        wait_valid(200, "workload exit");
        core_wait(200);
        expect_counts_zero("workload standby");
        expect_write(ADAPT_ADDRESS, ADAPT_RESET, "ADAPT frozen");

        $display("FIGURE bits_per_cycle %0d", bits_per_cycle);
        $display("FIGURE full_load_start_ns %0d", int'(full_start));
        $display("FIGURE full_load_end_ns %0d", int'(full_end));
        $display("FIGURE standby_start_ns %0d", int'(standby_start));
        $display("FIGURE standby_end_ns %0d", int'(standby_end));
        if (bits_per_cycle < 192)
            fail($sformatf("throughput %0d bits per cycle", bits_per_cycle));
    endtask

    // CLOCK GENERATION
    task automatic core_clock();
        real high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
        real low = core_period_ns - high;
        forever begin
            #(low) clk_core = 1'b1;
            #(high) clk_core = 1'b0;
        end
    endtask

    task automatic fabric_clock();
        real high = $floor(fabric_period_ns * 500.0 + 0.5) / 1000.0;
        real low = fabric_period_ns - high;
        #(fabric_offset_ns);
        forever begin
            #(low) clk_fabric = 1'b1;
            #(high) clk_fabric = 1'b0;
        end
    endtask

    task automatic watchdog();
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, timeout_us));
        finish();
    endtask

    // MAIN
    initial begin
        int noise = 1;
        int isi = 1;
        $timeformat(-9, 3, " ns", 0);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($value$plusargs("fabric_ns=%f", fabric_period_ns));
        void'($value$plusargs("fabric_offset_ns=%f", fabric_offset_ns));
        void'($value$plusargs("noise=%d", noise));
        void'($value$plusargs("isi=%d", isi));
        void'($value$plusargs("after_reset_delay=%d", after_reset_delay));
        ahb.trace = $test$plusargs("trace");
        trace_order = $test$plusargs("trace");
        case (test_name)
            "adapt_in_standby": timeout_us = 20.0;
            "unaligned": timeout_us = 20.0;
            "regs": timeout_us = 60.0;
            "prbs": timeout_us = 50.0;
            "adapt": timeout_us = 40.0;
            "standby": timeout_us = 120.0;
            "standby_access": timeout_us = 200.0;
            "core_reset": timeout_us = 200.0;
            "fabric_reset": timeout_us = 60.0;
            "equalizer": timeout_us = 30.0;
            default: timeout_us = 40.0;
        endcase
        void'($value$plusargs("timeout_us=%f", timeout_us));
        $display("test %s, clk_core %0.3f ns, clk_fabric %0.3f ns", test_name, core_period_ns, fabric_period_ns);

        link.noise = test_name == "adapt" ? 0 : noise;
        link.isi = test_name == "adapt" ? 0 : isi;
        set_skews(test_name == "workload" || test_name == "prbs" || test_name == "standby" ||
                  test_name == "core_reset");
        link.model_on = 1'b1;

        fork
            core_clock();
            fabric_clock();
            watchdog();
        join_none

        bring_up();
        case (test_name)
            "adapt_in_standby": adapt_in_standby();
            "unaligned": unaligned_accesses();
            "regs": test_regs();
            "prbs": test_prbs();
            "adapt": test_adapt();
            "standby": test_standby();
            "standby_access": test_standby_access();
            "core_reset": test_core_reset();
            "fabric_reset": test_fabric_reset();
            "workload": test_workload();
            "equalizer": test_equalizer();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        ahb_idle();
        core_wait(20);
        if (link.mismatch_count != 0)
            fail($sformatf("%0d link_data words differed from the transmitted bits", link.mismatch_count));
        $display("core cycles %0d, AHB transfers %0d, hrdata changes %0d", core_cycle, ahb.transfers_done,
                 ahb.hrdata_changes);
        $display("FIGURE cycles %0d", core_cycle);
        finish();
    end

endmodule
