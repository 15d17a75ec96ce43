// AHB-Lite slave on the fabric clock with the fabric registers.
module top_ahb (
    input  logic        clk_fabric,
    input  logic        reset,

    // AHB-LITE
    input  logic        ahb_hsel,
    input  logic [31:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // CROSSING
    output logic        transfer_start,
    output logic        transfer_write,
    output logic [13:0] transfer_address,
    output logic [15:0] transfer_wdata,
    input  logic        transfer_ready,
    input  logic        transfer_done,
    input  logic        transfer_error,
    input  logic [31:0] transfer_rdata,
    input  logic        core_ready,
    input  logic        core_in_reset
);

    localparam logic [31:0] ID_VALUE = 32'h5258_4401;

    typedef enum logic [1:0] {
        IDLE,
        ERROR,      // first cycle of an ERROR response
        CORE_WAIT,  // core register, request not yet raised
        CORE_BUSY   // core register, request raised
    } state_t;

    state_t      state;
    logic        take;
    logic        legal;
    logic        is_core;
    logic [31:0] fabric_rdata;
    logic        pending_write;
    logic [13:0] pending_address;

    // ADDRESS PHASE
    assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[31:16] == 16'd0);
    assign is_core = (ahb_haddr[15:8] == 8'h01) | (ahb_haddr[15:12] == 4'h1) | (ahb_haddr[15:12] == 4'h8);

    always_comb begin
        case (ahb_haddr[15:0])
            16'h0000: fabric_rdata = ID_VALUE;
            16'h0004: fabric_rdata = {30'd0, core_in_reset, core_ready};
            default:  fabric_rdata = 32'd0;
        endcase
    end

    // CORE REQUEST
    // The write data of a core register is taken in the data phase, where it is stable.
    assign transfer_start = (state == CORE_WAIT) & transfer_ready;
    assign transfer_write = pending_write;
    assign transfer_address = pending_address;
    assign transfer_wdata = ahb_hwdata[15:0];

    // RESPONSE
    always_ff @(posedge clk_fabric) begin
        if (reset) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    ahb_hresp <= 1'b0;
                    ahb_hreadyout <= 1'b1;
                    if (take && (!legal || (is_core && core_in_reset))) begin
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp <= 1'b1;
                        state <= ERROR;
                    end else if (take && is_core) begin
                        ahb_hreadyout <= 1'b0;
                        state <= CORE_WAIT;
                    end
                end
                ERROR: begin
                    ahb_hreadyout <= 1'b1;
                    state <= IDLE;
                end
                CORE_WAIT: begin
                    if (core_in_reset) begin
                        ahb_hresp <= 1'b1;
                        state <= ERROR;
                    end else if (transfer_ready) begin
                        state <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (core_in_reset) begin
                        ahb_hresp <= 1'b1;
                        state <= ERROR;
                    end else if (transfer_done && transfer_error) begin
                        ahb_hresp <= 1'b1;
                        state <= ERROR;
                    end else if (transfer_done) begin
                        ahb_hreadyout <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // READ DATA
    always_ff @(posedge clk_fabric) begin
        if (reset) begin
            ahb_hrdata <= 32'd0;
        end else if (state == IDLE && take && legal && !is_core && !ahb_hwrite) begin
            ahb_hrdata <= fabric_rdata;
        end else if (state == CORE_BUSY && transfer_done && !pending_write) begin
            ahb_hrdata <= transfer_rdata;
        end
    end

    always_ff @(posedge clk_fabric) begin
        if (state == IDLE && take) begin
            pending_write <= ahb_hwrite;
            pending_address <= ahb_haddr[15:2];
        end
    end

endmodule
