// PRBS31 checker of one subchannel with a saturating error counter.
module top_prbs_check (
    input  logic        clk,
    input  logic        reset,
    input  logic [3:0]  bits,       // bit 0 the earliest
    input  logic        enable,
    input  logic        invert,
    input  logic        counting,
    input  logic        clear,
    output logic [30:0] history,    // bit 0 the newest
    output logic [15:0] count
);

    logic [3:0]  predicted;
    logic [3:0]  mismatch;
    logic        locked;
    logic [2:0]  errors;
    logic [2:0]  cycle_errors;
    logic [16:0] sum;

    // HISTORY
    always_ff @(posedge clk) begin
        if (enable) begin
            history <= {history[26:0], bits[0], bits[1], bits[2], bits[3]};
        end
    end

    // PREDICTION
    // Bit k of the cycle needs history bits 30-k and 27-k, so all four come from the old history.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            predicted[k] = history[30 - k] ^ history[27 - k] ^ invert;
        end
    end

    assign mismatch = bits ^ predicted;
    assign locked = invert ? (&history) : ~(|history);
    assign errors = locked ? 3'd4 : 3'(mismatch[0]) + 3'(mismatch[1]) + 3'(mismatch[2]) + 3'(mismatch[3]);

    // ERRORS OF THE CYCLE
    always_ff @(posedge clk) begin
        if (reset | clear) begin
            cycle_errors <= 3'd0;
        end else if (counting) begin
            cycle_errors <= errors;
        end else begin
            cycle_errors <= 3'd0;
        end
    end

    // SATURATING COUNTER
    assign sum = {1'b0, count} + 17'(cycle_errors);

    always_ff @(posedge clk) begin
        if (reset | clear) begin
            count <= 16'd0;
        end else if (sum[16]) begin
            count <= 16'hFFFF;
        end else begin
            count <= sum[15:0];
        end
    end

endmodule
