// Standby sequencer that stops and restarts the lane clocks one lane per cycle.
module top_standby (
    input  logic        clk_core,
    input  logic        reset,
    input  logic        standby_request,
    input  logic        bus_busy,
    output logic [15:0] lane_enable,
    output logic [4:0]  lanes_enabled,
    output logic        link_valid,
    output logic        standby_ack,
    output logic        sequencer_run
);

    typedef enum logic [2:0] {
        RUN,
        DRAIN,
        STOP,
        STANDBY,
        START,
        RESUME,     // START after a withdrawn request, from the last lane stopped down
        REFILL
    } state_t;

    localparam logic [4:0] REFILL_LAST = 5'd31;

    state_t      state;
    state_t      state_next;
    logic [15:0] enable_next;
    state_t      state_for [2];
    logic [15:0] enable_for [2];
    logic [4:0]  refill_count;
    logic        after_reset;   // REFILL that follows a core reset
    logic [4:0]  enabled_count;

    // NEXT STATE FOR EITHER REQUEST
    // The request port arrives late in the cycle, so it only selects between the two outcomes.
    always_comb begin
        for (int high = 0; high < 2; high++) begin
            state_for[high] = state;
            enable_for[high] = lane_enable;
            case (state)
                RUN: begin
                    if (high) begin
                        state_for[high] = DRAIN;
                    end
                end
                DRAIN: begin
                    if (!high) begin
                        state_for[high] = REFILL;
                    end else if (!bus_busy) begin
                        state_for[high] = STOP;
                        enable_for[high] = {lane_enable[14:0], 1'b0};
                    end
                end
                STOP: begin
                    if (!high) begin
                        enable_for[high] = {1'b1, lane_enable[15:1]};
                        state_for[high] = (&enable_for[high]) ? REFILL : RESUME;
                    end else begin
                        enable_for[high] = {lane_enable[14:0], 1'b0};
                        state_for[high] = (|enable_for[high]) ? STOP : STANDBY;
                    end
                end
                STANDBY: begin
                    if (!high) begin
                        enable_for[high] = {lane_enable[14:0], 1'b1};
                        state_for[high] = START;
                    end
                end
                START: begin
                    enable_for[high] = {lane_enable[14:0], 1'b1};
                    state_for[high] = (&enable_for[high]) ? REFILL : START;
                end
                RESUME: begin
                    enable_for[high] = {1'b1, lane_enable[15:1]};
                    state_for[high] = (&enable_for[high]) ? REFILL : RESUME;
                end
                REFILL: begin
                    if (after_reset && high) begin
                        state_for[high] = DRAIN;
                    end else if (refill_count == REFILL_LAST) begin
                        state_for[high] = RUN;
                    end
                end
                default: begin
                    state_for[high] = REFILL;
                end
            endcase
        end
    end

    assign state_next = state_for[standby_request];
    assign enable_next = enable_for[standby_request];

    // STATE REGISTERS
    // During reset the enables fill with ones from lane 0, one lane per cycle, whatever
    // they held before.
    always_ff @(posedge clk_core) begin
        if (reset) begin
            state <= REFILL;
            lane_enable <= {lane_enable[14:0], 1'b1};
            refill_count <= 5'd0;
            after_reset <= 1'b1;
            link_valid <= 1'b0;
            standby_ack <= 1'b0;
        end else begin
            state <= state_next;
            lane_enable <= enable_next;
            after_reset <= after_reset & (state_next == REFILL);
            link_valid <= state_next == RUN;
            standby_ack <= (state_next == STANDBY) | (standby_ack & ((state_next == START) | (state_next == REFILL)));
            if (state == REFILL) begin
                refill_count <= refill_count + 5'd1;
            end else begin
                refill_count <= 5'd0;
            end
        end
    end

    assign sequencer_run = state == RUN;

    // LANES ENABLED
    always_comb begin
        enabled_count = 5'd0;
        for (int l = 0; l < 16; l++) begin
            enabled_count = enabled_count + 5'(lane_enable[l]);
        end
    end

    always_ff @(posedge clk_core) begin
        lanes_enabled <= enabled_count;
    end

endmodule
