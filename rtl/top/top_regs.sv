// Global core registers and the head of the configuration bus.
module top_regs
    import top_pkg::*;
(
    input  logic           clk_core,
    input  logic           reset,

    // ACCESS FROM THE CROSSING
    input  logic           access_valid,
    input  logic           access_write,
    input  logic [13:0]    access_address,  // byte address bits 15:2
    input  logic [15:0]    access_wdata,
    output logic           access_done,
    output logic           access_error,
    output logic [31:0]    access_rdata,

    // SEQUENCER
    input  logic           sequencer_run,
    input  logic           standby_ack,
    input  logic           link_valid,
    input  logic [4:0]     lanes_enabled,
    output logic           bus_busy,

    // TILE SETTINGS
    output tile_settings_t settings,

    // CONFIGURATION BUS
    output logic           west_request_valid,
    output logic           east_request_valid,
    output bus_request_t   request,
    input  logic           west_response_valid,
    input  logic [31:0]    west_response_data,
    input  logic           east_response_valid,
    input  logic [31:0]    east_response_data
);

    localparam logic [5:0] OFFSET_ADAPT   = 6'h00;
    localparam logic [5:0] OFFSET_FLOOR   = 6'h01;
    localparam logic [5:0] OFFSET_POWER   = 6'h02;
    localparam logic [5:0] OFFSET_CAPTURE = 6'h03;

    // A capture command reaches lanes 0 and 15 after 8 stages and is copied one cycle later
    localparam logic [3:0] CAPTURE_CYCLES = 4'd8;

    typedef enum logic [1:0] {
        IDLE,
        BUS,
        CAPTURE
    } state_t;

    state_t      state;
    logic        is_global;
    logic        is_lane;
    logic        is_tile;
    logic [3:0]  lane;
    logic [5:0]  offset;
    logic        capture_write;
    logic [31:0] global_rdata;
    logic [3:0]  capture_timer;
    logic [7:0]  capture_count;

    // DECODE
    assign is_global = access_address[13:6] == 8'h01;
    assign is_lane = access_address[13:10] == 4'h1;
    assign is_tile = access_address[13:10] == 4'h8;
    assign lane = access_address[9:6];
    assign offset = access_address[5:0];
    assign capture_write = is_global & access_write & (offset == OFFSET_CAPTURE);

    always_comb begin
        global_rdata = 32'd0;
        if (is_global) begin
            case (offset)
                OFFSET_ADAPT:   global_rdata = {23'd0, settings.freeze, settings.rate};
                OFFSET_FLOOR:   global_rdata = {18'd0, settings.floor_main, 2'd0, settings.floor_target};
                OFFSET_POWER:   global_rdata = {11'd0, lanes_enabled, 13'd0, ~sequencer_run, link_valid, standby_ack};
                OFFSET_CAPTURE: global_rdata = {24'd0, capture_count};
                default:        global_rdata = 32'd0;
            endcase
        end
    end

    // ACCESS ENGINE
    always_ff @(posedge clk_core) begin
        if (reset) begin
            state <= IDLE;
            access_done <= 1'b0;
            access_error <= 1'b0;
            west_request_valid <= 1'b0;
            east_request_valid <= 1'b0;
            settings <= SETTINGS_RESET;
            capture_timer <= 4'd0;
            capture_count <= 8'd0;
        end else begin
            access_done <= 1'b0;
            access_error <= 1'b0;
            west_request_valid <= 1'b0;
            east_request_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (access_valid) begin
                        if ((is_lane | is_tile | capture_write) & ~sequencer_run) begin
                            access_done <= 1'b1;
                            access_error <= 1'b1;
                        end else if (capture_write) begin
                            west_request_valid <= 1'b1;
                            east_request_valid <= 1'b1;
                            capture_timer <= CAPTURE_CYCLES;
                            state <= CAPTURE;
                        end else if (is_lane | is_tile) begin
                            west_request_valid <= ~lane[3];
                            east_request_valid <= lane[3];
                            state <= BUS;
                        end else begin
                            access_done <= 1'b1;
                            if (access_write && is_global && offset == OFFSET_ADAPT) begin
                                settings.rate <= access_wdata[3:0];
                                settings.freeze <= access_wdata[8:4];
                            end
                            if (access_write && is_global && offset == OFFSET_FLOOR) begin
                                settings.floor_target <= access_wdata[5:0];
                                settings.floor_main <= access_wdata[13:8];
                            end
                        end
                    end
                end
                BUS: begin
                    if (west_response_valid | east_response_valid) begin
                        access_done <= 1'b1;
                        state <= IDLE;
                    end
                end
                CAPTURE: begin
                    capture_timer <= capture_timer - 4'd1;
                    if (capture_timer == 4'd0) begin
                        capture_count <= capture_count + 8'd1;
                        access_done <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // READ DATA AND BUS REQUEST
    always_ff @(posedge clk_core) begin
        if (state == BUS) begin
            access_rdata <= west_response_valid ? west_response_data : east_response_data;
        end else begin
            access_rdata <= global_rdata;
        end
    end

    always_ff @(posedge clk_core) begin
        if (state == IDLE && access_valid) begin
            request.write <= access_write;
            request.lane <= lane;
            request.region <= capture_write ? REGION_CAPTURE : (is_tile ? REGION_TILE : REGION_LANE);
            request.address <= offset;
            request.wdata <= access_wdata[7:0];
        end
    end

    assign bus_busy = state != IDLE;

endmodule
