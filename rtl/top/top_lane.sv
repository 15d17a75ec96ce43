// Lane unit above one tile: data path, PRBS checkers, lane registers and bus stage.
module top_lane
    import top_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic           clk_core,
    input  logic           scan_en,

    // RESET CHAIN
    input  logic           reset_in,
    output logic           reset_out,

    // STANDBY
    input  logic           lane_enable,

    // TILE SETTINGS CHAIN
    input  tile_settings_t settings_in,
    output tile_settings_t settings_out,

    // CONFIGURATION BUS
    input  logic           request_in_valid,
    input  bus_request_t   request_in,
    output logic           request_out_valid,
    output bus_request_t   request_out,
    input  logic           response_in_valid,
    input  logic [31:0]    response_in_data,
    output logic           response_out_valid,
    output logic [31:0]    response_out_data,

    // TILE
    output logic           tile_clk,
    output logic           tile_rst_n,
    output logic           tile_cfg_valid,
    output logic           tile_cfg_write,
    output logic [5:0]     tile_cfg_addr,
    output logic [5:0]     tile_cfg_wdata,
    input  logic           tile_cfg_ack,
    input  logic [13:0]    tile_cfg_rdata,
    input  logic [11:0]    tile_rx_data,

    // LINK
    output logic [11:0]    link_data
);

    // Cycles a capture command waits here so that every lane copies at once
    localparam int CAPTURE_WAIT = (LANE < 8) ? LANE : 15 - LANE;

    localparam logic [5:0] OFFSET_DESKEW    = 6'h00;
    localparam logic [5:0] OFFSET_PRBS_CTRL = 6'h01;
    localparam logic [5:0] OFFSET_COUNT0    = 6'h02;
    localparam logic [5:0] OFFSET_COUNT1    = 6'h03;
    localparam logic [5:0] OFFSET_COUNT2    = 6'h04;
    localparam logic [5:0] OFFSET_CAPTURE   = 6'h08;

    localparam logic [5:0] FILL_FULL    = 6'd32;
    localparam logic [5:0] FILL_ENABLE  = 6'd24;

    logic           reset_stage;
    logic           gate_enable;
    logic           lane_clk;
    tile_settings_t settings;

    logic           lane_write;
    logic [5:0]     lane_address;
    logic [7:0]     lane_wdata;
    logic [31:0]    lane_rdata;
    logic           capture_command;

    logic [2:0]     deskew_cycles;
    logic [1:0]     deskew_symbols;
    logic           prbs_enable;
    logic           prbs_invert;
    logic           prbs_clear;
    logic [5:0]     fill;
    logic           counting;
    logic [30:0]    history [3];
    logic [15:0]    count [3];
    logic           capture_now;
    logic [30:0]    captured;

    // RESET STAGE AND GATE ENABLE
    // Both sit on the ungated clock, so a stopped lane still sees reset and restart.
    always_ff @(posedge clk_core) begin
        reset_stage <= reset_in;
        gate_enable <= lane_enable;
    end

    assign reset_out = reset_stage;
    assign tile_rst_n = ~reset_stage;

    // STANDBY CLOCK GATE
    clock_gate u_lane_gate (
        .clk         (clk_core),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    assign tile_clk = lane_clk;

    // TILE SETTINGS STAGE
    always_ff @(posedge lane_clk) begin
        if (reset_stage) begin
            settings <= SETTINGS_RESET;
        end else begin
            settings <= settings_in;
        end
    end

    assign settings_out = settings;

    // BUS STAGE
    top_bus_stage #(
        .LANE (LANE)
    ) u_bus_stage (
        .clk_core           (clk_core),
        .scan_en            (scan_en),
        .reset              (reset_stage),
        .request_in_valid   (request_in_valid),
        .request_in         (request_in),
        .request_out_valid  (request_out_valid),
        .request_out        (request_out),
        .response_in_valid  (response_in_valid),
        .response_in_data   (response_in_data),
        .response_out_valid (response_out_valid),
        .response_out_data  (response_out_data),
        .lane_write         (lane_write),
        .lane_address       (lane_address),
        .lane_wdata         (lane_wdata),
        .lane_rdata         (lane_rdata),
        .capture_command    (capture_command),
        .tile_cfg_valid     (tile_cfg_valid),
        .tile_cfg_write     (tile_cfg_write),
        .tile_cfg_addr      (tile_cfg_addr),
        .tile_cfg_wdata     (tile_cfg_wdata),
        .tile_cfg_ack       (tile_cfg_ack),
        .tile_cfg_rdata     (tile_cfg_rdata)
    );

    // LANE REGISTERS
    always_ff @(posedge lane_clk) begin
        if (reset_stage) begin
            deskew_cycles <= 3'd0;
            deskew_symbols <= 2'd0;
            prbs_enable <= 1'b0;
            prbs_invert <= 1'b0;
        end else if (lane_write && lane_address == OFFSET_DESKEW) begin
            deskew_cycles <= lane_wdata[2:0];
            deskew_symbols <= lane_wdata[5:4];
        end else if (lane_write && lane_address == OFFSET_PRBS_CTRL) begin
            prbs_enable <= lane_wdata[0];
            prbs_invert <= lane_wdata[1];
        end
    end

    assign prbs_clear = lane_write & (lane_address == OFFSET_PRBS_CTRL) & lane_wdata[2];

    // DESKEW
    top_deskew u_deskew (
        .clk       (lane_clk),
        .rx_data   (tile_rx_data),
        .cycles    (deskew_cycles),
        .symbols   (deskew_symbols),
        .link_data (link_data)
    );

    // CHECKER FILL
    // The lane sees its enable low at its last edge before the gate closes. After the
    // restart the checkers wait 32 cycles, until the data from before the stop have left
    // the tile, the receive register and the deskew buffer, and their history is new.
    always_ff @(posedge lane_clk) begin
        if (reset_stage) begin
            fill <= 6'd0;
        end else if (!lane_enable) begin
            fill <= 6'd0;
        end else if (!prbs_enable) begin
            fill <= FILL_ENABLE;
        end else if (fill != FILL_FULL) begin
            fill <= fill + 6'd1;
        end
    end

    assign counting = prbs_enable & (fill == FILL_FULL);

    // PRBS CHECKERS
    for (genvar s = 0; s < 3; s++) begin : subchannel
        top_prbs_check u_check (
            .clk      (lane_clk),
            .reset    (reset_stage),
            .bits     (link_data[4*s +: 4]),
            .enable   (prbs_enable),
            .invert   (prbs_invert),
            .counting (counting),
            .clear    (prbs_clear),
            .history  (history[s]),
            .count    (count[s])
        );
    end

    // CAPTURE
    if (CAPTURE_WAIT == 0) begin : capture_at_once
        assign capture_now = capture_command;
    end else begin : capture_delayed
        logic       armed;
        logic [2:0] remaining;

        always_ff @(posedge lane_clk) begin
            if (reset_stage) begin
                armed <= 1'b0;
                remaining <= 3'd0;
            end else if (capture_command) begin
                armed <= 1'b1;
                remaining <= 3'(CAPTURE_WAIT - 1);
            end else if (armed) begin
                armed <= remaining != 3'd0;
                remaining <= remaining - 3'd1;
            end
        end

        assign capture_now = armed & (remaining == 3'd0);
    end

    always_ff @(posedge lane_clk) begin
        if (reset_stage) begin
            captured <= 31'd0;
        end else if (capture_now) begin
            captured <= history[0];
        end
    end

    // READ MULTIPLEXER
    always_comb begin
        case (lane_address)
            OFFSET_DESKEW:    lane_rdata = {26'd0, deskew_symbols, 1'b0, deskew_cycles};
            OFFSET_PRBS_CTRL: lane_rdata = {30'd0, prbs_invert, prbs_enable};
            OFFSET_COUNT0:    lane_rdata = {16'd0, count[0]};
            OFFSET_COUNT1:    lane_rdata = {16'd0, count[1]};
            OFFSET_COUNT2:    lane_rdata = {16'd0, count[2]};
            OFFSET_CAPTURE:   lane_rdata = {1'b0, captured};
            default:          lane_rdata = 32'd0;
        endcase
    end

endmodule
