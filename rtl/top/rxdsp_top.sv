// Receive DSP top: sixteen tiles in a row under their lanes and the central units.
module rxdsp_top
    import top_pkg::*;
(
    input  logic          clk_core,
    input  logic          clk_fabric,
    input  logic          rst_core_n,
    input  logic          rst_fabric_n,

    // ADC AND LINK
    input  logic [1535:0] adc_data,
    output logic [191:0]  link_data,
    output logic          link_valid,
    input  logic          link_standby_req,
    output logic          link_standby_ack,

    // AHB-LITE
    input  logic          ahb_hsel,
    input  logic [31:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [31:0]   ahb_hwdata,
    input  logic          ahb_hready,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp,
    output logic [31:0]   ahb_hrdata,

    // SCAN
    input  logic          scan_en,
    input  logic [8:0]    scan_in,
    output logic [8:0]    scan_out
);

    logic           core_reset_n;
    logic           core_reset;
    logic           fabric_reset;

    logic           transfer_start;
    logic           transfer_write;
    logic [13:0]    transfer_address;
    logic [15:0]    transfer_wdata;
    logic           transfer_ready;
    logic           transfer_done;
    logic           transfer_error;
    logic [31:0]    transfer_rdata;
    logic           core_ready;
    logic           core_in_reset;

    logic           access_valid;
    logic           access_write;
    logic [13:0]    access_address;
    logic [15:0]    access_wdata;
    logic           access_done;
    logic           access_error;
    logic [31:0]    access_rdata;

    logic [15:0]    lane_enable;
    logic [4:0]     lanes_enabled;
    logic           sequencer_run;
    logic           bus_busy;

    tile_settings_t settings;
    logic           west_request_valid;
    logic           east_request_valid;
    bus_request_t   request;

    // Per-lane chains, each lane's output toward the ends of the strip
    logic           lane_reset [16];
    tile_settings_t lane_settings [16];
    logic           lane_request_valid [16];
    bus_request_t   lane_request [16];
    logic           lane_response_valid [16];
    logic [31:0]    lane_response_data [16];
    logic [7:0]     scan_chain [17];

    // RESETS
    synchronizer u_core_reset_sync (
        .clk (clk_core),
        .d   (rst_core_n),
        .q   (core_reset_n)
    );

    assign core_reset = ~core_reset_n;

    // The fabric reset is the bus's own reset and is released on a clk_fabric edge, so it is used
    // without a synchronizer. A master may then start a transfer in the first cycle after it rises.
    assign fabric_reset = ~rst_fabric_n;

    // AHB SLAVE
    top_ahb u_ahb (
        .clk_fabric       (clk_fabric),
        .reset            (fabric_reset),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
        .transfer_start   (transfer_start),
        .transfer_write   (transfer_write),
        .transfer_address (transfer_address),
        .transfer_wdata   (transfer_wdata),
        .transfer_ready   (transfer_ready),
        .transfer_done    (transfer_done),
        .transfer_error   (transfer_error),
        .transfer_rdata   (transfer_rdata),
        .core_ready       (core_ready),
        .core_in_reset    (core_in_reset)
    );

    // CLOCK CROSSING
    top_cdc u_cdc (
        .clk_fabric       (clk_fabric),
        .fabric_reset     (fabric_reset),
        .transfer_start   (transfer_start),
        .transfer_write   (transfer_write),
        .transfer_address (transfer_address),
        .transfer_wdata   (transfer_wdata),
        .transfer_ready   (transfer_ready),
        .transfer_done    (transfer_done),
        .transfer_error   (transfer_error),
        .transfer_rdata   (transfer_rdata),
        .core_ready       (core_ready),
        .core_in_reset    (core_in_reset),
        .clk_core         (clk_core),
        .core_reset       (core_reset),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_error     (access_error),
        .access_rdata     (access_rdata)
    );

    // GLOBAL REGISTERS
    top_regs u_regs (
        .clk_core            (clk_core),
        .reset               (core_reset),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_wdata        (access_wdata),
        .access_done         (access_done),
        .access_error        (access_error),
        .access_rdata        (access_rdata),
        .sequencer_run       (sequencer_run),
        .standby_ack         (link_standby_ack),
        .link_valid          (link_valid),
        .lanes_enabled       (lanes_enabled),
        .bus_busy            (bus_busy),
        .settings            (settings),
        .west_request_valid  (west_request_valid),
        .east_request_valid  (east_request_valid),
        .request             (request),
        .west_response_valid (lane_response_valid[7]),
        .west_response_data  (lane_response_data[7]),
        .east_response_valid (lane_response_valid[8]),
        .east_response_data  (lane_response_data[8])
    );

    // STANDBY SEQUENCER
    top_standby u_standby (
        .clk_core        (clk_core),
        .reset           (core_reset),
        .standby_request (link_standby_req),
        .bus_busy        (bus_busy),
        .lane_enable     (lane_enable),
        .lanes_enabled   (lanes_enabled),
        .link_valid      (link_valid),
        .standby_ack     (link_standby_ack),
        .sequencer_run   (sequencer_run)
    );

    // LANES AND TILES
    // The west branch runs from lane 7 down to lane 0 and the east branch from lane 8 up to 15.
    assign scan_chain[0] = scan_in[7:0];

    for (genvar l = 0; l < 16; l++) begin : lane
        localparam int UPSTREAM = (l < 8) ? l + 1 : l - 1;
        localparam int DOWNSTREAM = (l < 8) ? l - 1 : l + 1;
        localparam bit CENTRE = (l == 7) || (l == 8);
        localparam bit END = (l == 0) || (l == 15);

        logic           tile_clk;
        logic           tile_rst_n;
        logic           cfg_valid;
        logic           cfg_write;
        logic [5:0]     cfg_addr;
        logic [5:0]     cfg_wdata;
        logic           cfg_ack;
        logic [13:0]    cfg_rdata;
        logic [11:0]    rx_data;
        logic           reset_in;
        tile_settings_t settings_in;
        logic           request_in_valid;
        bus_request_t   request_in;
        logic           response_in_valid;
        logic [31:0]    response_in_data;

        if (CENTRE) begin : from_centre
            assign reset_in = core_reset;
            assign settings_in = settings;
            assign request_in_valid = (l == 7) ? west_request_valid : east_request_valid;
            assign request_in = request;
        end else begin : from_neighbour
            assign reset_in = lane_reset[UPSTREAM];
            assign settings_in = lane_settings[UPSTREAM];
            assign request_in_valid = lane_request_valid[UPSTREAM];
            assign request_in = lane_request[UPSTREAM];
        end

        if (END) begin : strip_end
            assign response_in_valid = 1'b0;
            assign response_in_data = 32'd0;
        end else begin : inner
            assign response_in_valid = lane_response_valid[DOWNSTREAM];
            assign response_in_data = lane_response_data[DOWNSTREAM];
        end

        top_lane #(
            .LANE (l)
        ) u_lane (
            .clk_core           (clk_core),
            .scan_en            (scan_en),
            .reset_in           (reset_in),
            .reset_out          (lane_reset[l]),
            .lane_enable        (lane_enable[l]),
            .settings_in        (settings_in),
            .settings_out       (lane_settings[l]),
            .request_in_valid   (request_in_valid),
            .request_in         (request_in),
            .request_out_valid  (lane_request_valid[l]),
            .request_out        (lane_request[l]),
            .response_in_valid  (response_in_valid),
            .response_in_data   (response_in_data),
            .response_out_valid (lane_response_valid[l]),
            .response_out_data  (lane_response_data[l]),
            .tile_clk           (tile_clk),
            .tile_rst_n         (tile_rst_n),
            .tile_cfg_valid     (cfg_valid),
            .tile_cfg_write     (cfg_write),
            .tile_cfg_addr      (cfg_addr),
            .tile_cfg_wdata     (cfg_wdata),
            .tile_cfg_ack       (cfg_ack),
            .tile_cfg_rdata     (cfg_rdata),
            .tile_rx_data       (rx_data),
            .link_data          (link_data[12*l +: 12])
        );

        rxdsp_tile u_tile (
            .clk_core         (tile_clk),
            .rst_n            (tile_rst_n),
            .adc_data         (adc_data[96*l +: 96]),
            .rx_data          (rx_data),
            .rx_error         (),
            .cfg_valid        (cfg_valid),
            .cfg_write        (cfg_write),
            .cfg_addr         (cfg_addr),
            .cfg_wdata        (cfg_wdata),
            .cfg_ack          (cfg_ack),
            .cfg_rdata        (cfg_rdata),
            .cfg_rate         (lane_settings[l].rate),
            .cfg_freeze       (lane_settings[l].freeze),
            .cfg_floor_target (lane_settings[l].floor_target),
            .cfg_floor_main   (lane_settings[l].floor_main),
            .scan_en          (scan_en),
            .scan_in          (scan_chain[l]),
            .scan_out         (scan_chain[l + 1])
        );
    end

    // SCAN
    // The fabric chain is stitched after synthesis and reads 0 here.
    assign scan_out = {1'b0, scan_chain[16]};

endmodule
