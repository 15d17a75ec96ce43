`timescale 1ns/1ps

module rxdsp_tile_tb;

    localparam int FFE_TAPS = 4;
    localparam int LOG_SIZE = 1 << 15;
    localparam int MAX_LINES = 1 << 18;
    localparam int PIPELINE_LATENCY = 8;
    localparam int ERROR_LATENCY = 10;
    localparam int LATENCY_BOUND = 10;

    // PORTS
    logic        clk_core;
    logic        rst_n;
    logic [95:0] adc_data;
    logic [11:0] rx_data;
    logic [2:0]  rx_error;
    logic        cfg_valid;
    logic        cfg_write;
    logic [5:0]  cfg_addr;
    logic [5:0]  cfg_wdata;
    logic        cfg_ack;
    logic [13:0] cfg_rdata;
    logic [3:0]  cfg_rate;
    logic [4:0]  cfg_freeze;
    logic [5:0]  cfg_floor_target;
    logic [5:0]  cfg_floor_main;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    rxdsp_tile dut (
        .clk_core         (clk_core),
        .rst_n            (rst_n),
        .adc_data         (adc_data),
        .rx_data          (rx_data),
        .rx_error         (rx_error),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .cfg_rate         (cfg_rate),
        .cfg_freeze       (cfg_freeze),
        .cfg_floor_target (cfg_floor_target),
        .cfg_floor_main   (cfg_floor_main),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // CLOCK
    real period_ns;
    int  period_ps;

    initial begin
        period_ns = 0.889;
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        clk_core = 1'b0;
        forever begin
            #(0.001 * (period_ps / 2));
            clk_core = 1'b1;
            #(0.001 * (period_ps - period_ps / 2));
            clk_core = 1'b0;
        end
    end

    // VERDICT
    string name;
    int    cycle;
    int    errors;
    int    checked;
    int    watchdog_cycles;

    function automatic void fail(string message);
        errors++;
        if (errors <= 12)
            $display("MISMATCH cycle %0d: %s", cycle, message);
    endfunction

    function automatic void expect_equal(int observed, int expected, string what);
        checked++;
        if (observed != expected)
            fail($sformatf("%s is 0x%0h (%0d), expected 0x%0h (%0d)", what, observed & 'h3FFF, observed, expected & 'h3FFF, expected));
    endfunction

    function automatic void expect_range(int observed, int low, int high, string what);
        checked++;
        if (observed < low || observed > high)
            fail($sformatf("%s is %0d, expected %0d to %0d", what, observed, low, high));
    endfunction

    task automatic finish_run();
        $display("%0d cycles, %0d checks, %0d mismatches", cycle, checked, errors);
        if (errors == 0 && checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("run %s failed", name);
        end
        $finish;
    endtask

    initial begin
        watchdog_cycles = 200000;
        wait (period_ps > 0);
        #1;
        while (cycle < watchdog_cycles)
            #(0.001 * period_ps * 1000);
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        finish_run();
    end

    // RANDOM NUMBERS
    bit [31:0] random_state;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        int unsigned span;
        span = int'(high - low + 1);
        return low + int'(random_word() % span);
    endfunction

    // INDEX TABLES
    bit used [64];
    int reset_acc [64];
    int group [64];
    int code [3][4];

    function automatic void fill_tables();
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < 4; i++) begin
                case (s)
                    0: code[s][i] = i % 2 == 0 ? 1 : -1;
                    1: code[s][i] = i < 2 ? 1 : -1;
                    default: code[s][i] = i == 0 || i == 3 ? 1 : -1;
                endcase
            end
        end
        for (int index = 0; index < 64; index++) begin
            used[index] = index < 16 || (index < 28 && (index - 16) % 4 < FFE_TAPS) || (index >= 28 && index < 31)
                          || (index >= 32 && index < 35);
            group[index] = index < 12 ? 0 : index < 16 ? 1 : index < 28 ? 2 : index < 31 ? 3 : 4;
            if (!used[index])
                reset_acc[index] = 0;
            else if (index < 12)
                reset_acc[index] = 8 * code[index / 4][index % 4] * 256 + 128;
            else if (group[index] == 2 && index % 4 == 1)
                reset_acc[index] = 16 * 256 + 128;
            else if (group[index] == 4)
                reset_acc[index] = 4 * 256 + 128;
            else
                reset_acc[index] = 128;
        end
    endfunction

    function automatic int w_index(int s, int i);
        return 4 * s + i;
    endfunction

    function automatic int o_index(int i);
        return 12 + i;
    endfunction

    function automatic int f_index(int s, int j);
        return 16 + 4 * s + j;
    endfunction

    function automatic int h_index(int s);
        return 28 + s;
    endfunction

    function automatic int t_index(int s);
        return 32 + s;
    endfunction

    // CHANNEL
    localparam int HOLD = 0;
    localparam int SYMBOLS = 1;
    localparam int RANDOM_SYMBOLS = 2;
    localparam int RANDOM_SAMPLES = 3;

    int channel_mode;
    int symbol [3][4];
    int gain [3][4];
    int noise;

    function automatic logic [95:0] make_block();
        logic [95:0] block;
        int value;
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                value = 0;
                for (int s = 0; s < 3; s++)
                    value += gain[s][k] * code[s][i] * symbol[s][k];
                if (noise > 0)
                    value += random_range(-noise, noise);
                if (value > 31)
                    value = 31;
                if (value < -32)
                    value = -32;
                block[6*(4*i+k) +: 6] = value[5:0];
            end
        end
        return block;
    endfunction

    function automatic void set_symbols(int value);
        for (int s = 0; s < 3; s++)
            for (int k = 0; k < 4; k++)
                symbol[s][k] = value;
    endfunction

    function automatic void set_gains(int value);
        for (int s = 0; s < 3; s++)
            for (int k = 0; k < 4; k++)
                gain[s][k] = value;
    endfunction

    // Subchannel s is weak on symbol s, so rx_error shows which slot is trained
    function automatic void slot_channel();
        channel_mode = SYMBOLS;
        set_symbols(1);
        set_gains(8);
        noise = 0;
        for (int s = 0; s < 3; s++)
            gain[s][s] = 6;
    endfunction

    function automatic void drive_channel();
        case (channel_mode)
            SYMBOLS: adc_data = make_block();
            RANDOM_SYMBOLS: begin
                for (int s = 0; s < 3; s++)
                    for (int k = 0; k < 4; k++)
                        symbol[s][k] = random_word() % 2 == 0 ? 1 : -1;
                adc_data = make_block();
            end
            RANDOM_SAMPLES: adc_data = {random_word(), random_word(), random_word()};
            default: ;
        endcase
    endfunction

    // CYCLE
    bit          reset_seen;
    bit          monitor_on;
    logic [95:0] adc_log   [LOG_SIZE];
    logic [11:0] data_log  [LOG_SIZE];
    logic [2:0]  error_log [LOG_SIZE];
    bit          valid_log [LOG_SIZE];
    bit          write_log [LOG_SIZE];
    logic [5:0]  addr_log  [LOG_SIZE];
    bit          reset_log [LOG_SIZE];

    logic [13:0] held_rdata;

    // Runs at the falling edge in cycle + 1, while rst_n still holds its value of cycle
    function automatic void check_ports();
        bit expected;
        int early;
        early = (cycle - 1) % LOG_SIZE;
        expected = valid_log[early] && reset_log[early] && rst_n;
        checked++;
        if (cfg_ack !== expected)
            fail($sformatf("cfg_ack is %b, expected %b", cfg_ack, expected));
        if (!rst_n) begin
            if (rx_data !== 12'd0 || rx_error !== 3'd0 || cfg_rdata !== 14'd0)
                fail($sformatf("rx_data %03h, rx_error %03b and cfg_rdata 0x%0h after a reset edge, expected 0",
                               rx_data, rx_error, cfg_rdata));
            held_rdata = 14'd0;
        end else if (expected) begin
            if ((write_log[early] || !used[addr_log[early]]) && cfg_rdata !== 14'd0)
                fail($sformatf("cfg_rdata is 0x%0h on the response to %s index 0x%0h, expected 0", cfg_rdata,
                               write_log[early] ? "a write to" : "a read of", addr_log[early]));
            held_rdata = cfg_rdata;
        end else if (cfg_rdata !== held_rdata) begin
            fail($sformatf("cfg_rdata moved from 0x%0h to 0x%0h with no access", held_rdata, cfg_rdata));
        end
    endfunction

    // Outputs are logged and the next channel block is made at the falling edge, and the test
    // processes drive their inputs one picosecond later, so that no two processes race.
    always @(negedge clk_core) begin
        adc_log[cycle % LOG_SIZE] <= adc_data;
        valid_log[cycle % LOG_SIZE] <= cfg_valid;
        write_log[cycle % LOG_SIZE] <= cfg_write;
        addr_log[cycle % LOG_SIZE] <= cfg_addr;
        reset_log[cycle % LOG_SIZE] <= rst_n;
        data_log[(cycle + 1) % LOG_SIZE] <= rx_data;
        error_log[(cycle + 1) % LOG_SIZE] <= rx_error;
        if (!rst_n)
            reset_seen <= 1'b1;
        if (monitor_on && reset_seen && cycle >= 1)
            check_ports();
        drive_channel();
        cycle <= cycle + 1;
    end

    task automatic tick();
        @(negedge clk_core);
        #0.001;
    endtask

    task automatic run_cycles(int count);
        repeat (count)
            tick();
    endtask

    // CONFIGURATION ACCESS
    function automatic void idle_cfg();
        cfg_valid = 1'b0;
        cfg_write = random_word() % 2 == 0;
        cfg_addr = 6'(random_word());
        cfg_wdata = 6'(random_word());
    endfunction

    // One process runs every access, so that each call site stays small
    bit access_pending;
    bit access_write;
    int access_index;
    int access_value;
    int access_data;

    initial begin
        access_pending = 1'b0;
        forever begin
            wait (access_pending);
            cfg_valid = 1'b1;
            cfg_write = access_write;
            cfg_addr = 6'(access_index);
            cfg_wdata = access_write ? 6'(access_value) : 6'(random_word());
            tick();
            idle_cfg();
            tick();
            idle_cfg();
            access_data = int'(signed'(cfg_rdata));
            access_pending = 1'b0;
        end
    end

    task automatic access(input bit write, input int index, input int value, output int data);
        access_write = write;
        access_index = index;
        access_value = value;
        access_pending = 1'b1;
        wait (!access_pending);
        data = access_data;
    endtask

    // Coefficients as last written, for the datapath model, and the accumulators the bench expects
    int coefficient [64];
    int expected_acc [64];
    int snapshot [64];

    task automatic write_coefficient(int index, int value);
        int data;
        access(1'b1, index, value, data);
        coefficient[index] = used[index] ? value : 0;
        expected_acc[index] = used[index] ? value * 256 + 128 : 0;
    endtask

    task automatic read_coefficient(int index, output int data);
        access(1'b0, index, 0, data);
        snapshot[index] = data;
    endtask

    task automatic expect_read(int index, int expected, string what);
        int data;
        read_coefficient(index, data);
        expect_equal(data, expected, what);
    endtask

    function automatic void reset_model();
        for (int index = 0; index < 64; index++) begin
            expected_acc[index] = reset_acc[index];
            coefficient[index] = reset_acc[index] >>> 8;
        end
    endfunction

    task automatic reset_tile(int length);
        rst_n = 1'b0;
        repeat (length - 1) begin
            cfg_valid = random_word() % 3 == 0;
            cfg_write = random_word() % 2 == 0;
            cfg_addr = 6'(random_word());
            cfg_wdata = 6'(random_word());
            tick();
        end
        idle_cfg();
        tick();
        rst_n = 1'b1;
        reset_model();
    endtask

    // Unused indexes always read 0, and used ones within slack of the expectation
    task automatic read_all(string what, int slack);
        int data;
        int start;
        start = cycle;
        for (int index = 0; index < 64; index++) begin
            read_coefficient(index, data);
            if (!used[index] || slack == 0)
                expect_equal(data, expected_acc[index], $sformatf("%s index 0x%0h", what, index));
            else
                expect_range(data, expected_acc[index] - slack - (cycle - start),
                             expected_acc[index] + slack + (cycle - start), $sformatf("%s index 0x%0h", what, index));
        end
    endtask

    task automatic read_used();
        int data;
        for (int index = 0; index < 35; index++)
            if (used[index])
                read_coefficient(index, data);
    endtask

    task automatic write_all_subchannels(int group_index, int tap, int value);
        for (int s = 0; s < 3; s++) begin
            case (group_index)
                0: write_coefficient(w_index(s, tap), value);
                2: write_coefficient(f_index(s, tap), value);
                3: write_coefficient(h_index(s), value);
                default: write_coefficient(t_index(s), value);
            endcase
        end
    endtask

    task automatic restore_reset_values();
        for (int index = 0; index < 35; index++)
            if (used[index])
                write_coefficient(index, reset_acc[index] >>> 8);
    endtask

    // SPECIFICATION MODEL
    function automatic int sat10(int value);
        if (value > 511)
            return 511;
        if (value < -512)
            return -512;
        return value;
    endfunction

    function automatic int sample_of(logic [95:0] block, int i, int k);
        logic signed [5:0] value;
        value = block[6*(4*i+k) +: 6];
        return int'(value);
    endfunction

    // Position 4 is the next block's symbol 0 and -1 the previous block's symbol 3
    function automatic int comparator_at(int t, int s, int position);
        int block_index;
        int k;
        int sum;
        logic [95:0] block;
        block_index = t;
        k = position;
        while (k < 0) begin
            k += 4;
            block_index--;
        end
        while (k > 3) begin
            k -= 4;
            block_index++;
        end
        block = adc_log[block_index % LOG_SIZE];
        sum = 0;
        for (int i = 0; i < 4; i++) begin
            /*verilator unroll_disable*/
            sum += coefficient[w_index(s, i)] * (sample_of(block, i, k) + coefficient[o_index(i)]);
        end
        return sat10(sum >>> 2);
    endfunction

    function automatic int ffe_at(int t, int s, int k);
        int sum;
        sum = 0;
        for (int j = 0; j < FFE_TAPS; j++) begin
            /*verilator unroll_disable*/
            sum += coefficient[f_index(s, j)] * comparator_at(t, s, k + 1 - j);
        end
        return sat10(sum >>> 4);
    endfunction

    // Blocks first to last entered the tile with the bench's coefficients in place and frozen
    logic [3:0] slot_errors [4096][3];

    task automatic check_window(int first, int last, int rate);
        int y;
        int h;
        int previous;
        int decided;
        int expected;
        int equalized;
        int error_value;
        int best;
        int misses;
        int slot;
        for (int t = first; t <= last; t++) begin
            for (int s = 0; s < 3; s++) begin
                /*verilator unroll_disable*/
                h = 16 * coefficient[h_index(s)];
                for (int k = 0; k < 4; k++) begin
                    /*verilator unroll_disable*/
                    y = ffe_at(t, s, k);
                    if (k == 0)
                        previous = data_log[(t + PIPELINE_LATENCY - 1) % LOG_SIZE][4 * s + 3];
                    else
                        previous = data_log[(t + PIPELINE_LATENCY) % LOG_SIZE][4 * s + k - 1];
                    decided = data_log[(t + PIPELINE_LATENCY) % LOG_SIZE][4 * s + k];
                    expected = previous != 0 ? (y - h >= 0) : (y + h >= 0);
                    checked++;
                    if (decided != expected)
                        fail($sformatf("block %0d: rx_data[%0d] is %0d at cycle %0d, expected %0d (y %0d, h1 %0d, previous %0d)",
                                       t, 4 * s + k, decided, t + PIPELINE_LATENCY, expected, y, h / 16, previous));
                    equalized = y - h * (previous != 0 ? 1 : -1);
                    error_value = equalized - 16 * coefficient[t_index(s)] * (decided != 0 ? 1 : -1);
                    slot_errors[t - first][s][k] = error_value < 0;
                end
            end
        end

        // The slot phase is free, but the slot must advance once per update
        best = 1 << 30;
        for (int phase = 0; phase < 4; phase++) begin
            for (int offset = 0; offset < (1 << rate); offset++) begin
                misses = 0;
                for (int t = first; t <= last; t++) begin
                    slot = (phase + ((t + offset) >> rate)) % 4;
                    for (int s = 0; s < 3; s++)
                        if (error_log[(t + ERROR_LATENCY) % LOG_SIZE][s] != slot_errors[t - first][s][slot])
                            misses++;
                end
                if (misses < best)
                    best = misses;
            end
        end
        checked++;
        if (best != 0)
            fail($sformatf("rx_error over blocks %0d to %0d fits no slot sequence at rate %0d (best has %0d misses)",
                           first, last, rate, best));
    endtask

    // VECTOR RUNS
    logic [135:0] vector_in  [MAX_LINES];
    logic [35:0]  vector_out [MAX_LINES];

    task automatic run_vectors();
        string in_file;
        string out_file;
        int handle;
        int lines;
        logic [131:0] line;
        logic [30:0] observed;
        logic [30:0] expected;
        in_file = {"tests/cases/tile_", name, ".in.hex"};
        out_file = {"tests/cases/tile_", name, ".out.hex"};
        handle = $fopen(in_file, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", in_file));
            finish_run();
        end
        $fclose(handle);
        handle = $fopen(out_file, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", out_file));
            finish_run();
        end
        $fclose(handle);

        // Lines that the files do not fill keep a marker above the used bits
        for (int index = 0; index < MAX_LINES; index++) begin
            vector_in[index] = {4'hF, 132'd0};
            vector_out[index] = {4'hF, 32'd0};
        end
        $readmemh(in_file, vector_in);
        $readmemh(out_file, vector_out);
        lines = 0;
        while (lines < MAX_LINES && vector_in[lines][135:132] == 4'h0)
            lines++;
        checked++;
        if (lines == 0 || vector_out[lines - 1][35:32] != 4'h0 || (lines < MAX_LINES && vector_out[lines][35:32] == 4'h0))
            fail($sformatf("%s and %s do not have the same number of lines", in_file, out_file));
        watchdog_cycles = lines + 1000;
        $display("%s: %0d lines", name, lines);

        // Outputs are judged only once a reset has acted
        for (int t = 0; t < lines; t++) begin
            if (t > 0)
                tick();
            expected = vector_out[t][30:0] & ~31'h8000;
            observed = {cfg_ack, cfg_rdata, 1'b0, rx_error, rx_data};
            if (vector_out[t][31] && reset_seen) begin
                checked++;
                if (observed !== expected)
                    fail($sformatf("line %0d: ack %b rdata 0x%04h error %03b data %03h, expected ack %b rdata 0x%04h error %03b data %03h",
                                   t, observed[30], observed[29:16], observed[14:12], observed[11:0],
                                   expected[30], expected[29:16], expected[14:12], expected[11:0]));
            end
            line = vector_in[t][131:0];
            rst_n = line[131];
            cfg_valid = line[130];
            cfg_write = line[129];
            cfg_addr = line[128:123];
            cfg_wdata = line[122:117];
            cfg_rate = line[116:113];
            cfg_freeze = line[112:108];
            cfg_floor_target = line[107:102];
            cfg_floor_main = line[101:96];
            adc_data = line[95:0];
        end
        tick();
    endtask

    // REGISTER RUN
    task automatic run_registers();
        int data;
        int value;
        int start;

        // Reset values, first access right after reset
        expect_read(0, reset_acc[0], "first read after reset, index 0x00");
        read_all("reset value", 0);

        // Spaced accesses and junk on idle fields
        for (int index = 63; index >= 0; index--) begin
            expect_read(index, expected_acc[index], $sformatf("spaced read of index 0x%0h", index));
            run_cycles(random_range(0, 3));
        end

        // Every index written, unused ones ignored
        for (int index = 0; index < 64; index++) begin
            write_coefficient(index, random_range(-32, 31));
            run_cycles(random_range(0, 2));
        end
        read_all("written value", 0);
        for (int index = 0; index < 64; index++)
            if (used[index])
                write_coefficient(index, index % 2 == 0 ? 31 : -32);
        read_all("extreme value", 0);

        // Static inputs moving while every group is frozen
        for (int round = 0; round < 40; round++) begin
            cfg_rate = 4'(random_word());
            cfg_floor_target = 6'(random_word());
            cfg_floor_main = 6'(random_word());
            run_cycles(random_range(1, 4));
        end
        cfg_rate = 4'd0;
        cfg_floor_target = 6'h20;
        cfg_floor_main = 6'h20;
        read_all("frozen value", 0);

        // Reset with a read in flight and junk accesses during reset
        write_coefficient(t_index(1), 9);
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = 6'(t_index(1));
        tick();
        idle_cfg();
        reset_tile(23);
        expect_read(t_index(1), reset_acc[t_index(1)], "first read after the second reset");
        read_all("reset value after a reset in mid-run", 0);

        // A write in the last cycle of reset does not land
        for (int index = 0; index < 35; index++)
            if (used[index])
                write_coefficient(index, random_range(-32, 31));
        rst_n = 1'b0;
        run_cycles(17);
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = 6'(t_index(2));
        cfg_wdata = 6'd20;
        tick();
        rst_n = 1'b1;
        reset_model();
        idle_cfg();
        run_cycles(3);
        read_all("reset value after a write in reset", 0);

        // Reset with adaptation running at rate 0
        for (int index = 0; index < 35; index++)
            if (used[index])
                write_coefficient(index, random_range(-32, 31));
        cfg_freeze = 5'h00;
        cfg_rate = 4'd0;
        run_cycles(40);
        write_coefficient(w_index(2, 1), 30);
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = 6'(o_index(3));
        cfg_wdata = 6'd25;
        tick();
        idle_cfg();
        reset_tile(16);
        start = cycle;
        read_coefficient(t_index(0), data);
        expect_range(data, reset_acc[t_index(0)] - 4, reset_acc[t_index(0)] + 4, "adapting T[0] right after reset");
        read_all("adapting value after reset", cycle - start);

        // A write wins over an update in the same cycle
        reset_tile(16);
        cfg_freeze = 5'h0F;
        cfg_rate = 4'd0;
        channel_mode = SYMBOLS;
        set_symbols(1);
        set_gains(8);
        run_cycles(20);
        write_coefficient(t_index(0), 9);
        run_cycles(8);
        for (int gap = 0; gap < 6; gap += 2) begin
            write_coefficient(t_index(0), 9);
            run_cycles(gap);
            read_coefficient(t_index(0), data);
            expect_equal(data, 9 * 256 + 128 - 1 - gap, $sformatf("T[0] read %0d cycles after its write", gap));
        end
        write_coefficient(t_index(1), 3);
        read_coefficient(t_index(1), data);
        expect_equal(data, 3 * 256 + 128 + 1, "T[1] read right after its write");
        cfg_freeze = 5'h1F;
        run_cycles(4);

        // Back-to-back writes and reads at the highest rate
        for (int index = 0; index < 64; index++) begin
            value = random_range(-32, 31);
            write_coefficient(index, value);
            expect_read(index, expected_acc[index], $sformatf("read right after a write of index 0x%0h", index));
        end
    endtask

    // LATENCY RUN
    task automatic run_latency();
        int latency;
        int found;
        int position;
        int start;
        int polarity;
        int figure;
        logic [11:0] quiet;
        figure = -1;
        for (int round = 0; round < 24; round++) begin
            position = round % 12;
            polarity = round < 12 ? -1 : 1;
            quiet = polarity < 0 ? 12'h000 : 12'hFFF;
            set_symbols(polarity);
            run_cycles(16);
            checked++;
            if (rx_data !== quiet)
                fail($sformatf("rx_data is %03h on a constant channel, expected %03h", rx_data, quiet));

            // One symbol of the other sign, in this cycle only
            symbol[position / 4][position % 4] = -polarity;
            adc_data = make_block();
            symbol[position / 4][position % 4] = polarity;
            start = cycle;
            found = -1;
            for (int step = 0; step < 2 * LATENCY_BOUND; step++) begin
                tick();
                checked++;
                if (rx_data !== quiet) begin
                    if (found < 0 && rx_data === (quiet ^ (12'd1 << position)))
                        found = cycle;
                    else
                        fail($sformatf("rx_data is %03h after a pulse on bit %0d, expected one cycle of %03h",
                                       rx_data, position, quiet ^ (12'd1 << position)));
                end
            end
            latency = found - start;
            if (found < 0)
                fail($sformatf("a pulse on bit %0d never reached rx_data", position));
            else if (figure < 0)
                figure = latency;
            else if (latency != figure)
                fail($sformatf("bit %0d took %0d cycles, bit 0 took %0d", position, latency, figure));
        end
        if (figure >= 0)
            $display("FIGURE latency_cycles %0d", figure);
        checked++;
        if (figure < 0 || figure > LATENCY_BOUND)
            fail($sformatf("latency %0d cycles is beyond the specification's bound of %0d", figure, LATENCY_BOUND));
        checked++;
        if (figure != PIPELINE_LATENCY)
            fail($sformatf("latency %0d cycles differs from the specification's pipeline of %0d", figure, PIPELINE_LATENCY));
    endtask

    // DATAPATH RUN
    localparam int ROUNDS = 14;

    int round_style  [ROUNDS] = '{0, 3, 4, 4, 3, 1, 5, 1, 2, 5, 4, 6, 2, 4};
    int round_rate   [ROUNDS] = '{0, 1, 0, 2, 0, 0, 3, 1, 0, 2, 1, 0, 0, 0};
    int round_noise  [ROUNDS] = '{0, 3, 3, 8, 8, 0, 0, 0, 0, 0, 0, 0, 0, 2};
    int round_random [ROUNDS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 0, 0};

    // Styles: reset values, random, extremes, random h1, near the reset values, random with no
    // offset, and the previous weights negated with no offset
    function automatic int round_value(int style, int index);
        case (style)
            0: return reset_acc[index] >>> 8;
            1: return random_range(-32, 31);
            2: return random_word() % 2 == 0 ? 31 : -32;
            3: return group[index] == 3 ? random_range(-8, 8) : reset_acc[index] >>> 8;
            5: return group[index] == 1 ? 0 : random_range(-32, 31);
            6: return group[index] == 1 ? 0 : group[index] == 0 ? -coefficient[index] : random_range(-31, 31);
            default: begin
                case (group[index])
                    0: return (reset_acc[index] >>> 8) + random_range(-3, 3);
                    2: return random_range(-6, 6) + (index % 4 == 1 ? 14 : 0);
                    3: return random_range(-5, 5);
                    default: return random_range(-4, 5);
                endcase
            end
        endcase
    endfunction

    // Every subchannel sees saturated comparator outputs, and an output of 8 (-8 when negative) after
    // the symbol at position. With taps 1 and 8 and h1 at 16 that symbol's slicer input sits exactly
    // on its threshold, so a saturation level one LSB off changes its decision.
    task automatic saturation_round(int position, bit negative);
        int weights [4] = '{31, -31, 1, 0};
        logic [95:0] block;
        if (position == 0 && !negative) begin
            restore_reset_values();
            for (int s = 0; s < 3; s++) begin
                for (int i = 0; i < 4; i++)
                    write_coefficient(w_index(s, i), weights[i]);
                write_coefficient(f_index(s, 0), 1);
                write_coefficient(f_index(s, 1), 8);
                write_coefficient(h_index(s), 16);
            end
        end
        if (position == 0) begin
            write_coefficient(o_index(0), negative ? -32 : 31);
            write_coefficient(o_index(1), negative ? 31 : -32);
        end
        block = 96'd0;
        for (int k = 0; k < 4; k++) begin
            if (k == (position + 1) % 4) begin
                block[6*k +: 6] = negative ? 6'sd31 : -6'sd31;
                block[6*(4+k) +: 6] = negative ? -6'sd31 : 6'sd31;
                block[6*(8+k) +: 6] = negative ? -6'sd1 : 6'sd2;
            end else begin
                block[6*k +: 6] = negative ? -6'sd32 : 6'sd31;
                block[6*(4+k) +: 6] = negative ? 6'sd31 : -6'sd32;
            end
        end
        channel_mode = HOLD;
        adc_data = block;
    endtask

    // Comparator outputs 9, 511, 511 and -1 on symbols position + 1 to position - 2, with taps 1, 7,
    // 1 and 1, make every FFE product odd and both slicer inputs of symbols position - 1 and
    // position exactly 256, on the threshold of h1 at 16, so a product one LSB off changes a decision.
    task automatic product_round(int position);
        logic [95:0] block;
        int level;
        if (position == 1) begin
            write_coefficient(o_index(0), 31);
            write_coefficient(o_index(1), -32);
            for (int s = 0; s < 3; s++)
                for (int j = 0; j < FFE_TAPS; j++)
                    write_coefficient(f_index(s, j), j == 1 ? 7 : 1);
        end
        block = 96'd0;
        for (int k = 0; k < 4; k++) begin
            level = (k - position + 4) % 4;
            block[6*k +: 6] = level == 1 ? -6'sd31 : level == 2 ? -6'sd32 : 6'sd31;
            block[6*(4+k) +: 6] = level == 1 || level == 2 ? 6'sd31 : -6'sd32;
            block[6*(8+k) +: 6] = level == 1 ? 6'sd5 : level == 2 ? -6'sd2 : 6'sd0;
        end
        channel_mode = HOLD;
        adc_data = block;
    endtask

    task automatic run_datapath();
        int first;
        int length;
        set_gains(8);
        for (int round = 0; round < ROUNDS + 10; round++) begin
            if (round < ROUNDS) begin
                for (int index = 0; index < 35; index++)
                    if (used[index])
                        write_coefficient(index, round_value(round_style[round], index));
                noise = round_noise[round];
                channel_mode = round_random[round] != 0 ? RANDOM_SAMPLES : RANDOM_SYMBOLS;
                cfg_rate = 4'(round_rate[round]);
                length = round == 0 ? 200 : 300;
            end else begin
                if (round < ROUNDS + 8)
                    saturation_round((round - ROUNDS) % 4, round - ROUNDS >= 4);
                else
                    product_round(round == ROUNDS + 8 ? 1 : 3);
                cfg_rate = 4'd0;
                length = 40;
            end
            run_cycles(16);
            first = cycle;
            run_cycles(length + ERROR_LATENCY + 2);
            check_window(first, first + length - 1, int'(cfg_rate));
        end
    endtask

    // ADAPTATION RUN
    int error_signature [64];

    function automatic int slot_of(logic [2:0] bits);
        case (bits)
            3'b001: return 0;
            3'b010: return 1;
            3'b100: return 2;
            3'b000: return 3;
            default: return -1;
        endcase
    endfunction

    task automatic check_slots(int rate);
        int previous;
        int current;
        int run_length;
        int runs;
        cfg_rate = 4'(rate);
        run_cycles(16 + (4 << rate));
        previous = slot_of(rx_error);
        run_length = -1;
        runs = 0;
        for (int step = 0; step < (32 << rate); step++) begin
            tick();
            current = slot_of(rx_error);
            checked++;
            if (current < 0 || previous < 0) begin
                fail($sformatf("rx_error is %03b on the slot pattern at rate %0d", rx_error, rate));
                break;
            end
            if (current == previous) begin
                if (run_length >= 0)
                    run_length++;
            end else begin
                if (current != (previous + 1) % 4)
                    fail($sformatf("the slot went from %0d to %0d at rate %0d", previous, current, rate));
                if (run_length >= 0 && run_length != (1 << rate))
                    fail($sformatf("slot %0d lasted %0d cycles at rate %0d", previous, run_length, rate));
                run_length = 1;
                runs++;
            end
            previous = current;
        end
        checked++;
        if (runs < 8)
            fail($sformatf("only %0d slot changes at rate %0d", runs, rate));
    endtask

    task automatic record_signature(bit compare);
        run_cycles(16);
        for (int step = 0; step < 64; step++) begin
            tick();
            if (compare) begin
                checked++;
                if (error_signature[step] != int'(rx_error))
                    fail($sformatf("rx_error is %03b at cycle %0d after reset, %03b after the first reset", rx_error, step + 17,
                                   3'(error_signature[step])));
            end else begin
                error_signature[step] = int'(rx_error);
            end
        end
    endtask

    // With the target above the signal every group has a known direction, for exactly length updates
    task automatic check_group_steps(int unfrozen, int length);
        int earlier [64];
        int direction;
        read_used();
        earlier = snapshot;
        cfg_freeze = 5'(5'h1F & ~unfrozen);
        run_cycles(length);
        cfg_freeze = 5'h1F;
        read_used();
        for (int index = 0; index < 35; index++) begin
            if (!used[index])
                continue;
            direction = 0;
            if (unfrozen[group[index]]) begin
                case (group[index])
                    0: direction = index % 4 == 0 ? 1 : -1;
                    1: direction = index == o_index(0) ? 1 : -1;
                    2: direction = 1;
                    default: direction = -1;
                endcase
            end
            expect_equal(snapshot[index], earlier[index] + direction * length,
                         $sformatf("index 0x%0h after %0d cycles with freeze 0x%02h", index, length, 5'h1F & ~unfrozen));
        end
    endtask

    int rate_sequence [17] = '{0, 1, 2, 3, 4, 5, 3, 0, 2, 1, 6, 7, 8, 9, 10, 11, 12};

    task automatic run_adapt();
        int data;
        int earlier;
        logic [11:0] decisions;

        // Slot order and dwell at rates 0 to 3
        for (int rate = 0; rate < 4; rate++)
            check_slots(rate);
        check_slots(0);

        // Signature after a reset from a known state
        rst_n = 1'b0;
        cfg_rate = 4'd3;
        run_cycles(20);
        rst_n = 1'b1;
        reset_model();
        record_signature(0);

        // Each group alone
        channel_mode = SYMBOLS;
        set_symbols(1);
        set_gains(8);
        cfg_rate = 4'd0;
        write_all_subchannels(4, 0, 6);
        run_cycles(12);
        for (int group_index = 0; group_index < 5; group_index++)
            check_group_steps(1 << group_index, 40);
        check_group_steps(5'h1F, 24);

        // Updates per window at each rate, one update for the slow rates
        for (int step = 0; step < 17; step++) begin
            write_all_subchannels(4, 0, 6);
            cfg_rate = 4'(rate_sequence[step]);
            run_cycles(12);
            read_coefficient(t_index(0), earlier);
            cfg_freeze = 5'h0F;
            run_cycles((step < 10 ? 6 : 1) << rate_sequence[step]);
            cfg_freeze = 5'h1F;
            read_coefficient(t_index(0), data);
            expect_equal(data, earlier - (step < 10 ? 6 : 1), $sformatf("T[0] after %0d updates at rate %0d",
                                                                        step < 10 ? 6 : 1, rate_sequence[step]));
        end
        write_all_subchannels(4, 0, 6);
        cfg_rate = 4'd15;
        run_cycles(4);
        read_coefficient(t_index(2), earlier);
        cfg_freeze = 5'h0F;
        run_cycles(300);
        cfg_freeze = 5'h1F;
        read_coefficient(t_index(2), data);
        expect_range(data, earlier - 1, earlier, "T[2] after 300 cycles at rate 15");
        cfg_rate = 4'd0;

        // Saturation of every W and O at both ends, with the offsets setting the input signs
        restore_reset_values();
        write_all_subchannels(4, 0, 31);
        write_all_subchannels(2, 1, 8);
        for (int direction = 0; direction < 2; direction++) begin
            for (int index = 0; index < 16; index++)
                write_coefficient(index, direction == 0 ? 31 : -32);
            run_cycles(12);
            cfg_freeze = 5'h1C;
            run_cycles(200);
            cfg_freeze = 5'h1F;
            for (int index = 0; index < 16; index++)
                expect_read(index, direction == 0 ? 8191 : -8192, $sformatf("saturated index 0x%0h", index));
        end
        restore_reset_values();

        // Saturation of T at the top
        restore_reset_values();
        for (int s = 0; s < 3; s++)
            for (int i = 0; i < 4; i++)
                write_coefficient(w_index(s, i), 31 * code[s][i]);
        write_all_subchannels(2, 1, 31);
        write_all_subchannels(4, 0, 31);
        set_gains(10);
        run_cycles(12);
        cfg_freeze = 5'h0F;
        run_cycles(200);
        cfg_freeze = 5'h1F;
        for (int s = 0; s < 3; s++)
            expect_read(t_index(s), 8191, $sformatf("saturated T[%0d]", s));
        set_gains(8);

        // Saturation of F at both ends, with a weaker signal so that every tap at 31 stays below the target
        restore_reset_values();
        write_all_subchannels(4, 0, 31);
        set_gains(6);
        for (int j = 0; j < FFE_TAPS; j++)
            write_all_subchannels(2, j, 31);
        run_cycles(12);
        cfg_freeze = 5'h1B;
        run_cycles(200);
        cfg_freeze = 5'h1F;
        for (int s = 0; s < 3; s++)
            for (int j = 0; j < FFE_TAPS; j++)
                expect_read(f_index(s, j), 8191, $sformatf("saturated F[%0d][%0d]", s, j));
        cfg_floor_main = 6'h20;
        for (int j = 0; j < FFE_TAPS; j++)
            write_all_subchannels(2, j, -32);
        run_cycles(12);
        cfg_freeze = 5'h1B;
        run_cycles(200);
        cfg_freeze = 5'h1F;
        for (int s = 0; s < 3; s++)
            for (int j = 0; j < FFE_TAPS; j++)
                expect_read(f_index(s, j), -8192, $sformatf("saturated F[%0d][%0d]", s, j));
        set_gains(8);

        // Saturation of H at the bottom, with every decision held at 1
        restore_reset_values();
        write_all_subchannels(4, 0, 31);
        set_symbols(1);
        run_cycles(12);
        write_all_subchannels(3, 0, -32);
        run_cycles(12);
        set_symbols(-1);
        run_cycles(12);
        checked++;
        if (rx_data !== 12'hFFF)
            fail($sformatf("rx_data is %03h with h1 at -32 after ones, expected fff", rx_data));
        cfg_freeze = 5'h17;
        run_cycles(200);
        cfg_freeze = 5'h1F;
        checked++;
        if (rx_data !== 12'hFFF)
            fail($sformatf("rx_data is %03h with h1 at -32 after ones, expected fff", rx_data));
        for (int s = 0; s < 3; s++)
            expect_read(h_index(s), -8192, $sformatf("saturated H[%0d]", s));
        set_symbols(1);

        // Saturation of H at the top. With h1 above the signal the decisions alternate whatever
        // the data, and sending the opposite of each decision makes every error agree with the
        // previous decision.
        write_all_subchannels(3, 0, 31);
        run_cycles(12);
        for (int s = 0; s < 3; s++) begin
            checked++;
            if (rx_data[4*s +: 4] !== 4'b0101 && rx_data[4*s +: 4] !== 4'b1010)
                fail($sformatf("rx_data[%0d +: 4] is %04b with h1 at 31, expected alternate decisions", 4 * s, rx_data[4*s +: 4]));
            for (int k = 0; k < 4; k++)
                symbol[s][k] = rx_data[4 * s + k] ? -1 : 1;
        end
        decisions = rx_data;
        run_cycles(12);
        cfg_freeze = 5'h17;
        run_cycles(200);
        cfg_freeze = 5'h1F;
        checked++;
        if (rx_data !== decisions)
            fail($sformatf("rx_data is %03h with h1 at 31, expected %03h as before", rx_data, decisions));
        for (int s = 0; s < 3; s++)
            expect_read(h_index(s), 8191, $sformatf("saturated H[%0d]", s));
        set_symbols(1);

        // Target floor
        restore_reset_values();
        cfg_floor_target = 6'd5;
        cfg_floor_main = 6'h20;
        write_all_subchannels(4, 0, 5);
        run_cycles(12);
        cfg_freeze = 5'h0F;
        run_cycles(200);
        cfg_freeze = 5'h1F;
        for (int s = 0; s < 3; s++)
            expect_read(t_index(s), 5 * 256, $sformatf("T[%0d] at a target floor of 5", s));

        // A floor of -1 does not hold a target that follows a weaker signal down to 4
        cfg_floor_target = 6'h3F;
        set_gains(6);
        run_cycles(12);
        cfg_freeze = 5'h0F;
        run_cycles(320);
        cfg_freeze = 5'h1F;
        set_gains(8);
        for (int s = 0; s < 3; s++) begin
            read_coefficient(t_index(s), data);
            expect_range(data, 4 * 256 - 16, 4 * 256 + 16, $sformatf("T[%0d] with a target floor of -1", s));
        end

        // Main tap floor above zero, from a negative target
        restore_reset_values();
        cfg_floor_target = 6'h20;
        cfg_floor_main = 6'd10;
        write_all_subchannels(4, 0, -31);
        write_all_subchannels(2, 1, 10);
        run_cycles(12);
        cfg_freeze = 5'h1B;
        run_cycles(250);
        cfg_freeze = 5'h1F;
        for (int s = 0; s < 3; s++) begin
            expect_read(f_index(s, 1), 10 * 256, $sformatf("F[%0d][1] at a main floor of 10", s));
            for (int j = 0; j < FFE_TAPS; j++)
                if (j != 1)
                    expect_read(f_index(s, j), 128 - 250, $sformatf("F[%0d][%0d] beside a main floor of 10", s, j));
        end

        // Main tap floor below zero, from a target above the signal
        restore_reset_values();
        cfg_floor_main = 6'h3D;
        write_all_subchannels(4, 0, 31);
        write_all_subchannels(2, 1, -2);
        run_cycles(12);
        cfg_freeze = 5'h1B;
        run_cycles(450);
        cfg_freeze = 5'h1F;
        for (int s = 0; s < 3; s++) begin
            expect_read(f_index(s, 1), -3 * 256, $sformatf("F[%0d][1] at a main floor of -3", s));
            expect_read(f_index(s, 0), 128 - 450, $sformatf("F[%0d][0] beside a main floor of -3", s));
        end

        // Signature after a reset in mid-traffic
        restore_reset_values();
        write_all_subchannels(4, 0, 7);
        cfg_freeze = 5'h00;
        cfg_rate = 4'd1;
        channel_mode = RANDOM_SYMBOLS;
        noise = 4;
        run_cycles(333);
        slot_channel();
        rst_n = 1'b0;
        cfg_rate = 4'd3;
        cfg_freeze = 5'h1F;
        run_cycles(37);
        rst_n = 1'b1;
        reset_model();
        record_signature(1);

        // The cleared cycle counter strobes at once, so at rate 15 the target takes one step soon
        // after reset and no other for 32768 cycles
        set_symbols(1);
        set_gains(6);
        cfg_rate = 4'd15;
        cfg_freeze = 5'h0F;
        rst_n = 1'b0;
        run_cycles(20);
        rst_n = 1'b1;
        reset_model();
        run_cycles(20);
        for (int s = 0; s < 3; s++)
            expect_read(t_index(s), reset_acc[t_index(s)] - 1, $sformatf("T[%0d] soon after reset at rate 15", s));
        run_cycles(200);
        for (int s = 0; s < 3; s++)
            expect_read(t_index(s), reset_acc[t_index(s)] - 1, $sformatf("T[%0d] 240 cycles after reset at rate 15", s));
        cfg_freeze = 5'h1F;
        set_gains(8);
    endtask

    // RUNS
    event start_vectors;
    event start_registers;
    event start_latency;
    event start_datapath;
    event start_adapt;

    initial begin
        @(start_vectors);
        run_vectors();
        run_cycles(2);
        finish_run();
    end

    initial begin
        @(start_registers);
        run_registers();
        run_cycles(2);
        finish_run();
    end

    initial begin
        @(start_latency);
        run_latency();
        run_cycles(2);
        finish_run();
    end

    initial begin
        @(start_datapath);
        run_datapath();
        run_cycles(2);
        finish_run();
    end

    initial begin
        @(start_adapt);
        run_adapt();
        run_cycles(2);
        finish_run();
    end

    initial begin
        cycle = 0;
        errors = 0;
        checked = 0;
        reset_seen = 1'b0;
        monitor_on = 1'b0;
        held_rdata = 14'd0;
        random_state = 32'h1F2E3D4C;
        for (int index = 0; index < LOG_SIZE; index++) begin
            valid_log[index] = 1'b0;
            reset_log[index] = 1'b1;
        end
        fill_tables();
        reset_model();
        if (!$value$plusargs("case=%s", name))
            name = "basic";

        rst_n = 1'b0;
        cfg_valid = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = 6'd0;
        cfg_wdata = 6'd0;
        cfg_rate = 4'd0;
        cfg_freeze = 5'h1F;
        cfg_floor_target = 6'd2;
        cfg_floor_main = 6'd8;
        scan_en = 1'b0;
        scan_in = 8'd0;
        channel_mode = HOLD;
        noise = 0;
        set_symbols(1);
        set_gains(8);
        adc_data = make_block();
        #0.001;

        // Directed runs start from a reset of 20 cycles with every group frozen
        if (name == "registers" || name == "latency_ports" || name == "datapath" || name == "adapt") begin
            monitor_on = 1'b1;
            channel_mode = name == "registers" || name == "datapath" ? RANDOM_SYMBOLS : SYMBOLS;
            if (name == "adapt")
                slot_channel();
            if (name == "latency_ports")
                set_symbols(-1);
            reset_tile(20);
        end
        case (name)
            "registers": -> start_registers;
            "latency_ports": -> start_latency;
            "datapath": -> start_datapath;
            "adapt": -> start_adapt;
            default: -> start_vectors;
        endcase
    end

endmodule
