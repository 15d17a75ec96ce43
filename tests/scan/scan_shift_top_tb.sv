`timescale 1ns/1ps

module scan_shift_top_tb;

    localparam int CHAINS = 9;
    localparam int MAX_CYCLES = 1 << 16;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [MAX_CYCLES];
    logic [191:0] link_data;
    logic [31:0] ahb_hrdata;
    logic link_valid;
    logic link_standby_ack;
    logic ahb_hreadyout;
    logic ahb_hresp;
    string pattern_file;
    realtime shift_period = 10ns;
    int cycles;

    // Both clocks run at the shift rate from one source.
    rxdsp_top dut (
        .clk_core         (clk),
        .clk_fabric       (clk),
        .rst_core_n       (1'b1),
        .rst_fabric_n     (1'b1),
        .adc_data         ('0),
        .link_data        (link_data),
        .link_valid       (link_valid),
        .link_standby_req (1'b0),
        .link_standby_ack (link_standby_ack),
        .ahb_hsel         (1'b0),
        .ahb_haddr        ('0),
        .ahb_htrans       ('0),
        .ahb_hwrite       (1'b0),
        .ahb_hsize        ('0),
        .ahb_hwdata       ('0),
        .ahb_hready       (1'b1),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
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
            #(shift_period / 10) clk = 1'b1;
            #(shift_period / 2) clk = 1'b0;
        end
        $finish;
    end

endmodule
