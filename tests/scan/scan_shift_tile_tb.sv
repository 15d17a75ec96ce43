`timescale 1ns/1ps

module scan_shift_tile_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 1 << 16;

    logic clk_core = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [MAX_CYCLES];
    logic [11:0] rx_data;
    logic [2:0] rx_error;
    logic [13:0] cfg_rdata;
    logic cfg_ack;
    string pattern_file;
    realtime shift_period = 10ns;
    int cycles;

    rxdsp_tile dut (
        .clk_core         (clk_core),
        .rst_n            (1'b1),
        .adc_data         ('0),
        .rx_data          (rx_data),
        .rx_error         (rx_error),
        .cfg_valid        (1'b0),
        .cfg_write        (1'b0),
        .cfg_addr         ('0),
        .cfg_wdata        ('0),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .cfg_rate         ('0),
        .cfg_freeze       ('0),
        .cfg_floor_target ('0),
        .cfg_floor_main   ('0),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // SHIFT
    // Each cycle drives its bit after the falling edge and samples the outputs before the rising edge, so a
    // lockup latch that opens on the falling edge adds no cycle.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file))
            $fatal(1, "scan shift bench needs +cycles and +pattern");
        if (cycles > MAX_CYCLES)
            $fatal(1, "scan shift bench holds at most %0d cycles", MAX_CYCLES);
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        void'($value$plusargs("shift_ns=%f", shift_period));

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(shift_period / 10) scan_in = pattern[cycle];
            #(shift_period * 3 / 10) $display("SCAN %0d %b", cycle, scan_out);
            #(shift_period / 10) clk_core = 1'b1;
            #(shift_period / 2) clk_core = 1'b0;
        end
        $finish;
    end

endmodule
