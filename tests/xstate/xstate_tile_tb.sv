`timescale 1ns/1ps

module xstate_tile_tb;

    localparam int RESET_CYCLES = 16;
    localparam int SIGNALS = 4;
    localparam string NAMES [SIGNALS] = '{"rx_data", "rx_error", "cfg_ack", "cfg_rdata"};

    realtime     period = 0.889ns;
    logic        clk_core = 1'b0;
    logic        rst_n = 1'b0;
    logic [95:0] adc_data;
    logic        cfg_valid = 1'b0;
    logic        cfg_write = 1'b0;
    logic [5:0]  cfg_addr = '0;
    logic [5:0]  cfg_wdata = '0;
    logic [11:0] rx_data;
    logic [2:0]  rx_error;
    logic        cfg_ack;
    logic [13:0] cfg_rdata;
    logic [7:0]  scan_out;
    int          cycles;
    int          cycle = 0;
    int          checked [SIGNALS];
    int          unknown [SIGNALS];
    realtime     first_unknown [SIGNALS];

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
        .cfg_rate         (4'd2),
        .cfg_freeze       (5'h00),
        .cfg_floor_target (6'd2),
        .cfg_floor_main   (6'd8),
        .scan_en          (1'b0),
        .scan_in          (8'h00),
        .scan_out         (scan_out)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", period));
        $display("XSTATE clk_core %0.3f ns", period);
        forever #(period / 2) clk_core = ~clk_core;
    end

    // INPUTS
    // Known samples from the first edge on, and after reset an access every fourth cycle, each eighth a write.
    always @(posedge clk_core) begin
        for (int word = 0; word < 3; word++)
            adc_data[32 * word +: 32] <= $urandom;
        cfg_valid <= rst_n && cycle % 4 == 0;
        cfg_write <= rst_n && cycle % 32 == 28;
        cfg_addr <= 6'(cycle / 4);
        cfg_wdata <= 6'(cycle);
    end

    initial begin
        adc_data = '0;
        if (!$value$plusargs("cycles=%d", cycles))
            $fatal(1, "four-state bench needs +cycles");
        foreach (first_unknown[index])
            first_unknown[index] = -1;
        repeat (RESET_CYCLES) @(posedge clk_core);
        #(period / 4) rst_n = 1'b1;
    end

    // CHECKS
    // The outputs must start unknown, or the run did not start from unknown registers.
    initial begin
        #(period / 8);
        $display("XSTATE start_unknown=%0d", $isunknown({rx_data, rx_error, cfg_ack, cfg_rdata}));
    end

    // Outputs are sampled in the middle of each cycle, from the first cycle after the reset ends.
    function automatic void check(int index, logic known);
        checked[index]++;
        if (!known) begin
            unknown[index]++;
            if (first_unknown[index] < 0)
                first_unknown[index] = $realtime;
        end
    endfunction

    always @(negedge clk_core) begin
        if (rst_n) begin
            check(0, !$isunknown(rx_data));
            check(1, !$isunknown(rx_error));
            check(2, !$isunknown(cfg_ack));
            check(3, !$isunknown(cfg_rdata));
            cycle++;
            if (cycle == cycles) begin
                for (int index = 0; index < SIGNALS; index++)
                    $display("XSTATE %s checked=%0d unknown=%0d first_ns=%0.3f", NAMES[index], checked[index],
                             unknown[index], first_unknown[index]);
                $display("XSTATE DONE");
                $finish;
            end
        end
    end

endmodule
