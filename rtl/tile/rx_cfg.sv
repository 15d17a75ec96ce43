// Coefficient access port and adaptation settings of the tile.
module rx_cfg (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              cfg_valid,
    input  logic              cfg_write,
    input  logic [5:0]        cfg_addr,
    input  logic [5:0]        cfg_wdata,
    input  logic [3:0]        cfg_rate,
    input  logic [4:0]        cfg_freeze,
    input  logic [5:0]        cfg_floor_target,
    input  logic [5:0]        cfg_floor_main,
    output logic              cfg_ack,
    output logic [13:0]       cfg_rdata,
    output logic [3:0]        rate,
    output logic [4:0]        freeze,
    output logic signed [5:0] floor_target,
    output logic signed [5:0] floor_main,
    output logic [34:0]       write_select,
    output logic signed [5:0] write_value,
    input  logic [13:0]       accumulator [35]
);

    logic        access_valid;
    logic        access_write;
    logic [5:0]  access_index;
    logic [13:0] read_value;
    logic        response_load;
    logic        response_clk;

    // PORT REGISTERS

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= cfg_valid;
        end
    end

    // The settings load in every cycle, and no update can use them before they have loaded
    always_ff @(posedge clk) begin
        access_write <= cfg_write;
        access_index <= cfg_addr;
        write_value <= cfg_wdata;
        rate <= cfg_rate;
        freeze <= cfg_freeze;
        floor_target <= cfg_floor_target;
        floor_main <= cfg_floor_main;
    end

    // WRITE DECODE

    always_comb begin
        for (int index = 0; index < 35; index++) begin
            write_select[index] = access_valid && access_write && access_index == index;
        end
    end

    // READ MULTIPLEXER

    always_comb begin
        if (access_index < 6'd35) begin
            read_value = accumulator[access_index];
        end else begin
            read_value = 14'd0;
        end
    end

    // RESPONSE

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= access_valid;
        end
    end

    // Read data changes only on an access, so its register is gated
    assign response_load = !rst_n || access_valid;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (!rst_n || access_write) begin
            cfg_rdata <= 14'd0;
        end else begin
            cfg_rdata <= read_value;
        end
    end

endmodule
