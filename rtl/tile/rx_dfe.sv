// Speculative slicers, decision loop and error slicer of the three subchannels.
module rx_dfe (
    input  logic              clk,
    input  logic              rst_n,
    input  logic signed [5:0] ffe_out [3][4],
    input  logic signed [5:0] h1 [3],
    input  logic signed [5:0] target [3],
    input  logic [1:0]        slot,
    output logic [11:0]       rx_data,
    output logic [2:0]        rx_error,
    output logic [2:0]        update_decision,
    output logic [2:0]        update_previous
);

    logic signed [6:0]  high_margin [3][4];
    logic signed [6:0]  low_margin [3][4];
    logic [3:0]         slice_high [3];
    logic [3:0]         slice_low [3];
    logic signed [5:0]  slicer_input [3][4];

    logic [3:0]         decision_next [3];
    logic [3:0]         decision [3];
    logic [2:0]         last_decision;
    logic signed [5:0]  decided_input [3][4];

    logic [2:0]         sample_previous_next;
    logic signed [6:0]  equalized_next [3];
    logic signed [6:0]  equalized [3];
    logic [2:0]         sample_decision;
    logic [2:0]         sample_previous;

    logic signed [7:0]  error_margin [3];
    logic [2:0]         error_next;

    // STAGE 6: SPECULATIVE SLICERS

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 4; k++) begin
                high_margin[s][k] = ffe_out[s][k] - h1[s];
                low_margin[s][k] = ffe_out[s][k] + h1[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 4; k++) begin
                slice_high[s][k] <= ~high_margin[s][k][6];
                slice_low[s][k] <= ~low_margin[s][k][6];
            end
        end
        slicer_input <= ffe_out;
    end

    // STAGE 7: DECISION LOOP

    // The loop is the decision register, four 2:1 selects and the same register.
    always_comb begin
        for (int s = 0; s < 3; s++) begin
            decision_next[s][0] = decision[s][3] ? slice_high[s][0] : slice_low[s][0];
            for (int k = 1; k < 4; k++) begin
                decision_next[s][k] = decision_next[s][k - 1] ? slice_high[s][k] : slice_low[s][k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                decision[s] <= 4'b0000;
            end
        end else begin
            decision <= decision_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            last_decision[s] <= decision[s][3];
        end
        decided_input <= slicer_input;
    end

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 4; k++) begin
                rx_data[4 * s + k] = decision[s][k];
            end
        end
    end

    // STAGE 8: EQUALIZED VALUE OF THE SLOT

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            if (slot == 2'd0) begin
                sample_previous_next[s] = last_decision[s];
            end else begin
                sample_previous_next[s] = decision[s][slot - 2'd1];
            end
            if (sample_previous_next[s]) begin
                equalized_next[s] = decided_input[s][slot] - h1[s];
            end else begin
                equalized_next[s] = decided_input[s][slot] + h1[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        equalized <= equalized_next;
        for (int s = 0; s < 3; s++) begin
            sample_decision[s] <= decision[s][slot];
        end
        sample_previous <= sample_previous_next;
    end

    // STAGE 9: ERROR SLICER

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            if (sample_decision[s]) begin
                error_margin[s] = equalized[s] - target[s];
            end else begin
                error_margin[s] = equalized[s] + target[s];
            end
            error_next[s] = error_margin[s][7];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_error <= 3'b000;
        end else begin
            rx_error <= error_next;
        end
    end

    always_ff @(posedge clk) begin
        update_decision <= sample_decision;
        update_previous <= sample_previous;
    end

endmodule
