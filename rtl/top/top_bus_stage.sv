// One lane's stage of the configuration bus, clocked only while an access passes.
module top_bus_stage
    import top_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic         clk_core,
    input  logic         scan_en,
    input  logic         reset,

    // REQUEST PATH
    input  logic         request_in_valid,
    input  bus_request_t request_in,
    output logic         request_out_valid,
    output bus_request_t request_out,

    // RESPONSE PATH
    input  logic         response_in_valid,
    input  logic [31:0]  response_in_data,
    output logic         response_out_valid,
    output logic [31:0]  response_out_data,

    // LANE REGISTERS
    output logic         lane_write,
    output logic [5:0]   lane_address,
    output logic [7:0]   lane_wdata,
    input  logic [31:0]  lane_rdata,
    output logic         capture_command,

    // TILE CONFIGURATION PORT
    output logic         tile_cfg_valid,
    output logic         tile_cfg_write,
    output logic [5:0]   tile_cfg_addr,
    output logic [5:0]   tile_cfg_wdata,
    input  logic         tile_cfg_ack,
    input  logic [13:0]  tile_cfg_rdata
);

    logic         bus_clk;
    logic         activity;
    logic         request_valid;
    bus_request_t request;
    logic         request_hit;
    logic         lane_access;
    logic         is_capture;
    logic         tile_pending;
    logic         tile_response;
    logic         own_response;
    logic [31:0]  own_data;
    logic         response_valid;
    logic [31:0]  response_data;

    // ACTIVITY GATE
    // The reset term lets a core reset clear the stage although no access is in flight.
    assign activity = request_in_valid | request_valid | tile_pending | response_in_valid | response_valid | reset;

    clock_gate u_bus_gate (
        .clk         (clk_core),
        .enable      (activity),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    // REQUEST STAGE
    always_ff @(posedge bus_clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= request_in_valid;
        end
    end

    // Every stage holds the last request launched, so the data need no enable
    always_ff @(posedge bus_clk) begin
        request <= request_in;
    end

    assign request_hit = request.lane == 4'(LANE);
    assign is_capture = request.region == REGION_CAPTURE;

    // Forward only what is not for this lane
    assign request_out_valid = request_valid & (is_capture | ~request_hit);
    assign request_out = request;

    // LOCAL DECODE
    assign lane_access = request_valid & request_hit & (request.region == REGION_LANE);
    assign lane_write = lane_access & request.write;
    assign lane_address = request.address;
    assign lane_wdata = request.wdata;
    assign capture_command = request_valid & is_capture;

    assign tile_cfg_valid = request_valid & request_hit & (request.region == REGION_TILE);
    assign tile_cfg_write = request.write;
    assign tile_cfg_addr = request.address;
    assign tile_cfg_wdata = request.wdata[5:0];

    // TILE ACCESS WAIT
    always_ff @(posedge bus_clk) begin
        if (reset) begin
            tile_pending <= 1'b0;
        end else if (tile_cfg_valid) begin
            tile_pending <= 1'b1;
        end else if (tile_cfg_ack) begin
            tile_pending <= 1'b0;
        end
    end

    assign tile_response = tile_pending & tile_cfg_ack;

    // RESPONSE STAGE
    assign own_response = lane_access | tile_response;
    assign own_data = lane_access ? lane_rdata : {18'd0, tile_cfg_rdata};

    always_ff @(posedge bus_clk) begin
        if (reset) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= own_response | response_in_valid;
        end
    end

    always_ff @(posedge bus_clk) begin
        response_data <= own_response ? own_data : response_in_data;
    end

    assign response_out_valid = response_valid;
    assign response_out_data = response_data;

endmodule
