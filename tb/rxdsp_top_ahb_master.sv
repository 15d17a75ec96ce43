module rxdsp_top_ahb_master (
    input  logic        clk,
    input  logic        rst_n,
    input  int          core_cycle,
    output logic        hsel,
    output logic [31:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SLOTS = 4096;

    localparam int OKAY = 0;
    localparam int ERROR = 1;
    localparam int ABANDONED = 2;
    localparam int NO_TRANSFER = 3;

    // TRANSFER RECORDS
    logic [31:0] transfer_addr   [SLOTS];
    logic [31:0] transfer_wdata  [SLOTS];
    bit          transfer_write  [SLOTS];
    bit   [2:0]  transfer_size   [SLOTS];
    bit   [1:0]  transfer_trans  [SLOTS];
    bit          transfer_sel    [SLOTS];
    bit          transfer_done   [SLOTS];
    int          transfer_resp   [SLOTS];
    logic [31:0] transfer_rdata  [SLOTS];
    int          transfer_waits  [SLOTS];
    int          transfer_accept_cycle [SLOTS];
    int          transfer_done_cycle   [SLOTS];
    realtime     transfer_accept_time  [SLOTS];
    realtime     transfer_done_time    [SLOTS];

    int queue_head = 0;
    int queue_tail = 0;
    int address_id = -1;
    int data_id = -1;
    bit error_first_seen = 1'b0;

    bit previous_ready = 1'b1;
    bit previous_resp = 1'b0;
    logic [31:0] previous_rdata = '0;
    logic [31:0] held_rdata = '0;
    int hrdata_changes = 0;

    bit hold_ready_low = 1'b0;
    int reset_cycles = 0;
    int error_count = 0;
    int transfers_done = 0;
    int max_error_waits = 0;
    bit trace = 1'b0;
    realtime edge_time = 0.0;   // last rising edge of clk

    assign hready = hreadyout & !hold_ready_low;

    initial begin
        hsel = 1'b0;
        haddr = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = '0;
    end

    always @(posedge clk)
        edge_time = $realtime;

    // BUS IDLE IN RESET
    always @(posedge clk)
        if (!rst_n && htrans !== 2'b00)
            fail($sformatf("htrans %b at an edge that samples the bus reset low", htrans));

    function automatic void fail(string message);
        error_count++;
        $display("ERROR: %0t core cycle %0d: AHB %s", $realtime, core_cycle, message);
    endfunction

    function automatic bit is_core_address(logic [31:0] address);
        if (address[31:16] != 16'h0)
            return 1'b0;
        return address[15:8] == 8'h01 || address[15:12] == 4'h1 || address[15:12] == 4'h8;
    endfunction

    function automatic bit is_transfer(int id);
        int slot = id % SLOTS;
        return transfer_sel[slot] && transfer_trans[slot][1];
    endfunction

    // BUS DRIVE
    function automatic void drive_address(int id);
        int slot;
        if (id < 0) begin
            hsel = 1'b0;
            htrans = 2'b00;
            haddr = '0;
            hwrite = 1'b0;
            hsize = 3'd2;
            return;
        end
        slot = id % SLOTS;
        hsel = transfer_sel[slot];
        htrans = transfer_trans[slot];
        haddr = transfer_addr[slot];
        hwrite = transfer_write[slot];
        hsize = transfer_size[slot];
    endfunction

    function automatic void complete(int id, int response, logic [31:0] data);
        int slot = id % SLOTS;
        transfer_resp[slot] = response;
        transfer_rdata[slot] = data;
        transfer_done_cycle[slot] = core_cycle;
        transfer_done_time[slot] = edge_time;
        transfer_done[slot] = 1'b1;
        transfers_done++;
        if (trace)
            $display("TRACE: core cycle %0d: %s 0x%08h data 0x%08h response %0d waits %0d accepted in %0d",
                     core_cycle, transfer_write[slot] ? "write" : "read", transfer_addr[slot],
                     transfer_write[slot] ? transfer_wdata[slot] : data, response, transfer_waits[slot], transfer_accept_cycle[slot]);
        if (response == OKAY && is_core_address(transfer_addr[slot]) && transfer_waits[slot] < 1)
            fail($sformatf("core address 0x%04h answered OKAY with no wait state", transfer_addr[slot]));
        if (response == OKAY && !is_core_address(transfer_addr[slot]) && transfer_waits[slot] != 0)
            fail($sformatf("fabric address 0x%04h answered after %0d wait states", transfer_addr[slot], transfer_waits[slot]));
        if (response == ERROR && transfer_waits[slot] > max_error_waits)
            max_error_waits = transfer_waits[slot];
    endfunction

    // PIPELINE
    always @(negedge clk) begin
        if (!rst_n) begin
            if (data_id >= 0)
                complete(data_id, ABANDONED, '0);
            if (address_id >= 0)
                complete(address_id, ABANDONED, '0);
            while (queue_head < queue_tail) begin
                complete(queue_head, ABANDONED, '0);
                queue_head++;
            end
            data_id = -1;
            address_id = -1;
            error_first_seen = 1'b0;
            drive_address(-1);
            previous_ready = 1'b1;
            held_rdata = hrdata;
            reset_cycles++;
            if (reset_cycles > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
                fail($sformatf("hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
        end else begin
            reset_cycles = 0;
            if (previous_ready) begin
                if (data_id >= 0)
                    complete(data_id, previous_resp ? ERROR : OKAY, previous_rdata);
                data_id = -1;
                if (address_id >= 0) begin
                    if (is_transfer(address_id)) begin
                        data_id = address_id;
                        transfer_accept_cycle[data_id % SLOTS] = core_cycle;
                        transfer_accept_time[data_id % SLOTS] = edge_time;
                        transfer_waits[data_id % SLOTS] = 0;
                        error_first_seen = 1'b0;
                        hwdata = transfer_wdata[data_id % SLOTS];
                    end else begin
                        transfer_accept_cycle[address_id % SLOTS] = core_cycle;
                        transfer_accept_time[address_id % SLOTS] = edge_time;
                        complete(address_id, NO_TRANSFER, '0);
                    end
                end
                address_id = -1;
            end

            // An address may be presented while HREADY is low, and is held until taken
            if (address_id < 0 && queue_head < queue_tail) begin
                address_id = queue_head;
                queue_head++;
            end
            drive_address(address_id);

            // Response of the cycle now on the bus
            if (data_id >= 0) begin
                if (!hready && !hresp) begin
                    if (error_first_seen)
                        fail("ERROR response not followed by its second cycle");
                    transfer_waits[data_id % SLOTS]++;
                end else if (!hready && hresp) begin
                    if (error_first_seen)
                        fail("ERROR first cycle repeated");
                    error_first_seen = 1'b1;
                end else if (hready && hresp) begin
                    if (!error_first_seen)
                        fail("ERROR response without its first cycle");
                end else if (error_first_seen) begin
                    fail("OKAY completion after an ERROR first cycle");
                end
            end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                fail($sformatf("idle bus but hreadyout %b hresp %b", hreadyout, hresp));
            end
            // HRDATA changes only in a cycle in which a read is answered
            if (hrdata !== held_rdata) begin
                if (data_id < 0 || transfer_write[data_id % SLOTS])
                    fail($sformatf("hrdata changed from 0x%08h to 0x%08h in a cycle without a read answered (%s)",
                                   held_rdata, hrdata, data_id < 0 ? "idle" : "write"));
                hrdata_changes++;
            end
            held_rdata = hrdata;

            previous_ready = hready;
            previous_resp = hresp;
            previous_rdata = hrdata;
        end
    end

    // TASKS
    task automatic issue(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                         input bit [2:0] size, input bit [1:0] trans, input bit sel, output int id);
        int slot;
        id = queue_tail;
        slot = id % SLOTS;
        transfer_write[slot] = write;
        transfer_addr[slot] = address;
        transfer_wdata[slot] = wdata;
        transfer_size[slot] = size;
        transfer_trans[slot] = trans;
        transfer_sel[slot] = sel;
        transfer_done[slot] = 1'b0;
        transfer_resp[slot] = -1;
        transfer_waits[slot] = 0;
        transfer_accept_cycle[slot] = -1;
        transfer_done_cycle[slot] = -1;
        transfer_accept_time[slot] = -1.0;
        transfer_done_time[slot] = -1.0;
        queue_tail++;
    endtask

    task automatic wait_done(input int id);
        while (!transfer_done[id % SLOTS])
            @(posedge clk);
    endtask

    task automatic access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int response);
        int id;
        issue(write, address, wdata, 3'd2, 2'b10, 1'b1, id);
        wait_done(id);
        rdata = transfer_rdata[id % SLOTS];
        response = transfer_resp[id % SLOTS];
    endtask

    function automatic int response_of(int id);
        return transfer_resp[id % SLOTS];
    endfunction

    function automatic logic [31:0] rdata_of(int id);
        return transfer_rdata[id % SLOTS];
    endfunction

    function automatic int waits_of(int id);
        return transfer_waits[id % SLOTS];
    endfunction

    function automatic int accept_cycle_of(int id);
        return transfer_accept_cycle[id % SLOTS];
    endfunction

    function automatic int done_cycle_of(int id);
        return transfer_done_cycle[id % SLOTS];
    endfunction

    // Times of the clk edges that took the address phase and completed the transfer
    function automatic realtime accept_time_of(int id);
        return transfer_accept_time[id % SLOTS];
    endfunction

    function automatic realtime done_time_of(int id);
        return transfer_done_time[id % SLOTS];
    endfunction

    function automatic bit done_of(int id);
        return transfer_done[id % SLOTS];
    endfunction

    function automatic bit idle();
        return queue_head == queue_tail && address_id < 0 && data_id < 0;
    endfunction

endmodule
