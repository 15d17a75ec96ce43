// Four-phase request and acknowledge handshake between the fabric and core clocks.
module top_cdc (
    // FABRIC SIDE
    input  logic        clk_fabric,
    input  logic        fabric_reset,
    input  logic        transfer_start,
    input  logic        transfer_write,
    input  logic [13:0] transfer_address,
    input  logic [15:0] transfer_wdata,
    output logic        transfer_ready,
    output logic        transfer_done,
    output logic        transfer_error,
    output logic [31:0] transfer_rdata,
    output logic        core_ready,
    output logic        core_in_reset,

    // CORE SIDE
    input  logic        clk_core,
    input  logic        core_reset,
    output logic        access_valid,
    output logic        access_write,
    output logic [13:0] access_address,
    output logic [15:0] access_wdata,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_rdata
);

    // FABRIC HELD REQUEST
    logic        request;
    logic        request_tag;
    logic        request_write;
    logic [13:0] request_address;
    logic [15:0] request_wdata;

    // CORE HELD RESPONSE
    logic        acknowledge;
    logic        acknowledge_tag;
    logic        response_error;
    logic [31:0] response_rdata;
    logic        ready;
    logic        in_reset;

    // SYNCHRONIZED FLAGS
    logic        acknowledge_synced;
    logic        ready_synced;
    logic        in_reset_synced;
    logic        request_synced;

    // FABRIC REQUEST
    always_ff @(posedge clk_fabric) begin
        if (fabric_reset) begin
            request <= 1'b0;
            request_tag <= 1'b0;
        end else if (transfer_start) begin
            request <= 1'b1;
            request_tag <= ~request_tag;
        end else if (transfer_done | in_reset_synced) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge clk_fabric) begin
        if (transfer_start) begin
            request_write <= transfer_write;
            request_address <= transfer_address;
            request_wdata <= transfer_wdata;
        end
    end

    // FABRIC SYNCHRONIZERS
    synchronizer u_acknowledge_sync (
        .clk (clk_fabric),
        .d   (acknowledge),
        .q   (acknowledge_synced)
    );

    synchronizer u_ready_sync (
        .clk (clk_fabric),
        .d   (ready),
        .q   (ready_synced)
    );

    synchronizer u_in_reset_sync (
        .clk (clk_fabric),
        .d   (in_reset),
        .q   (in_reset_synced)
    );

    // FABRIC RESPONSE
    // The core's response registers are read only while the synchronized acknowledge is high.
    assign transfer_ready = ~request & ~acknowledge_synced & ready_synced & ~in_reset_synced;
    assign transfer_done = request & acknowledge_synced & (acknowledge_tag == request_tag) & ~in_reset_synced;
    assign transfer_error = response_error;
    assign transfer_rdata = response_rdata;
    assign core_ready = ready_synced;
    assign core_in_reset = in_reset_synced;

    // CORE SYNCHRONIZER
    synchronizer u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_synced)
    );

    // CORE SIDE
    typedef enum logic [1:0] {
        WAIT_LOW,
        IDLE,
        BUSY,
        ACKNOWLEDGE
    } state_t;

    state_t state;
    logic   withdrawn;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            state <= WAIT_LOW;
            ready <= 1'b0;
            acknowledge <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= 1'b0;
            case (state)
                WAIT_LOW: begin
                    if (!request_synced) begin
                        ready <= 1'b1;
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (request_synced) begin
                        ready <= 1'b0;
                        access_valid <= 1'b1;
                        state <= BUSY;
                    end
                end
                // A request withdrawn by a fabric reset still finishes, but is not acknowledged
                BUSY: begin
                    if (access_done && !withdrawn && request_synced) begin
                        acknowledge <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end else if (access_done) begin
                        ready <= 1'b1;
                        state <= IDLE;
                    end
                end
                ACKNOWLEDGE: begin
                    if (!request_synced) begin
                        acknowledge <= 1'b0;
                        ready <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= WAIT_LOW;
                end
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_reset || state != BUSY) begin
            withdrawn <= 1'b0;
        end else if (!request_synced) begin
            withdrawn <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        in_reset <= core_reset;
    end

    // CORE HELD DATA
    // The fabric's request registers are stable while the synchronized request is high.
    always_ff @(posedge clk_core) begin
        if (state == IDLE && request_synced) begin
            acknowledge_tag <= request_tag;
            access_write <= request_write;
            access_address <= request_address;
            access_wdata <= request_wdata;
        end
    end

    always_ff @(posedge clk_core) begin
        if (state == BUSY && access_done) begin
            response_error <= access_error;
            response_rdata <= access_rdata;
        end
    end

endmodule
