`timescale 1ns/1ps

module xstate_top_tb;

    localparam int CORE_RESET_CYCLES = 32;
    localparam int FABRIC_RESET_CYCLES = 4;
    localparam int SIGNALS = 6;
    localparam string NAMES [SIGNALS] = '{"link_valid", "link_standby_ack", "scan_out", "link_data",
                                          "ahb_hreadyout", "ahb_hresp"};

    realtime       core_period = 0.889ns;
    realtime       fabric_period = 2.5ns;
    logic          clk_core = 1'b0;
    logic          clk_fabric = 1'b0;
    logic          rst_core_n = 1'b0;
    logic          rst_fabric_n = 1'b0;
    logic [1535:0] adc_data;
    logic [191:0]  link_data;
    logic          link_valid;
    logic          link_standby_ack;
    logic          ahb_hsel = 1'b0;
    logic [31:0]   ahb_haddr = '0;
    logic [1:0]    ahb_htrans = 2'b00;
    logic          ahb_hwrite = 1'b0;
    logic [2:0]    ahb_hsize = 3'd2;
    logic          ahb_hready;
    logic          ahb_hreadyout;
    logic          ahb_hresp;
    logic [31:0]   ahb_hrdata;
    logic [8:0]    scan_out;
    int            cycles;
    int            cycle = 0;
    int            valid_cycle = -1;
    int            transfers = 0;
    int            checked [SIGNALS];
    int            unknown [SIGNALS];
    realtime       first_unknown [SIGNALS];

    rxdsp_top dut (
        .clk_core         (clk_core),
        .clk_fabric       (clk_fabric),
        .rst_core_n       (rst_core_n),
        .rst_fabric_n     (rst_fabric_n),
        .adc_data         (adc_data),
        .link_data        (link_data),
        .link_valid       (link_valid),
        .link_standby_req (1'b0),
        .link_standby_ack (link_standby_ack),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (32'd0),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
        .scan_en          (1'b0),
        .scan_in          (9'd0),
        .scan_out         (scan_out)
    );

    // CLOCKS AND RESETS
    // Each reset is held for exactly its minimum width, counted in rising edges of its own clock.
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("fabric_ns=%f", fabric_period));
        fork
            forever #(core_period / 2) clk_core = ~clk_core;
            begin
                #0.31ns;
                forever #(fabric_period / 2) clk_fabric = ~clk_fabric;
            end
        join_none
        $display("XSTATE clk_core %0.3f ns, clk_fabric %0.3f ns", core_period, fabric_period);
    end

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(core_period / 4) rst_core_n = 1'b1;
    end

    initial begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
        #(fabric_period / 4) rst_fabric_n = 1'b1;
    end

    // INPUTS
    // The only slave answers its own transfers, so the bus's ready follows the slave's, held known.
    assign ahb_hready = ahb_hreadyout !== 1'b0;

    always @(posedge clk_core)
        for (int word = 0; word < 48; word++)
            adc_data[32 * word +: 32] <= $urandom;

    task automatic transfer(input logic [31:0] address, input logic write, input logic [2:0] size);
        @(posedge clk_fabric);
        #(fabric_period / 4);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = size;
        do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
        #(fabric_period / 4);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
        transfers++;
    endtask

    // Fabric and core registers, a lane register, a tile coefficient and an illegal size, once the link is up.
    initial begin
        adc_data = '0;
        wait (valid_cycle >= 0);
        transfer(32'h0000_0000, 1'b0, 3'd2);
        transfer(32'h0000_0100, 1'b0, 3'd2);
        transfer(32'h0000_0108, 1'b0, 3'd2);
        transfer(32'h0000_1300, 1'b0, 3'd2);
        transfer(32'h0000_8540, 1'b0, 3'd2);
        transfer(32'h0000_0100, 1'b0, 3'd1);
        transfer(32'h0000_0004, 1'b0, 3'd2);
    end

    // CHECKS
    // The outputs must start unknown, or the run did not start from unknown registers.
    initial begin
        #(core_period / 8);
        $display("XSTATE start_unknown=%0d", $isunknown({link_valid, link_standby_ack, ahb_hreadyout, ahb_hresp}));
    end

    // Outputs are sampled in the middle of each cycle of their own clock, from the first cycle after that
    // clock's reset ends, and link_data while link_valid is high.
    function automatic void check(int index, logic known);
        checked[index]++;
        if (!known) begin
            unknown[index]++;
            if (first_unknown[index] < 0)
                first_unknown[index] = $realtime;
        end
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            $fatal(1, "four-state bench needs +cycles");
        foreach (first_unknown[index])
            first_unknown[index] = -1;
    end

    always @(negedge clk_core) begin
        if (rst_core_n) begin
            check(0, !$isunknown(link_valid));
            check(1, !$isunknown(link_standby_ack));
            check(2, !$isunknown(scan_out));
            if (link_valid === 1'b1) begin
                check(3, !$isunknown(link_data));
                if (valid_cycle < 0)
                    valid_cycle = cycle;
            end
            cycle++;
            if (cycle == cycles) begin
                for (int index = 0; index < SIGNALS; index++)
                    $display("XSTATE %s checked=%0d unknown=%0d first_ns=%0.3f", NAMES[index], checked[index],
                             unknown[index], first_unknown[index]);
                $display("XSTATE link_valid_cycle=%0d transfers=%0d", valid_cycle, transfers);
                $display("XSTATE DONE");
                $finish;
            end
        end
    end

    always @(negedge clk_fabric) begin
        if (rst_fabric_n) begin
            check(4, !$isunknown(ahb_hreadyout));
            check(5, !$isunknown(ahb_hresp));
        end
    end

endmodule
