// Feed-forward equalizer with pre-cursor and post-cursor taps over block boundaries.
module rx_ffe #(
    parameter int FFE_TAPS = 4
) (
    input  logic                  clk,
    input  logic signed [9:0]     comparator [3][4],
    input  logic signed [5:0]     tap [3][FFE_TAPS],
    output logic signed [5:0]     ffe_out [3][4],
    output logic [FFE_TAPS + 2:0] window_negative [3]
);

    localparam int TAIL = FFE_TAPS - 2;
    localparam int TAIL_SIZE = (TAIL > 0) ? TAIL : 1;
    localparam int WINDOW = FFE_TAPS + 3;

    logic signed [9:0]  hold [3][4];
    logic signed [9:0]  tail [3][TAIL_SIZE];
    logic signed [9:0]  window [3][WINDOW];
    logic signed [15:0] ffe_product [3][FFE_TAPS][4];
    logic signed [17:0] ffe_total [3][4];

    // STAGE 3: BLOCK HOLD

    // The tail keeps the last symbols of the previous block for the post-cursor taps.
    always_ff @(posedge clk) begin
        hold <= comparator;
        for (int s = 0; s < 3; s++) begin
            for (int m = 0; m < TAIL; m++) begin
                tail[s][m] <= hold[s][4 - TAIL + m];
            end
        end
    end

    // Window position m carries symbol m - TAIL of the held block
    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int m = 0; m < TAIL; m++) begin
                window[s][m] = tail[s][m];
            end
            for (int k = 0; k < 4; k++) begin
                window[s][TAIL + k] = hold[s][k];
            end
            window[s][TAIL + 4] = comparator[s][0];
        end
    end

    // STAGE 4: TAP PRODUCTS

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            for (int j = 0; j < FFE_TAPS; j++) begin
                for (int k = 0; k < 4; k++) begin
                    ffe_product[s][j][k] <= tap[s][j] * window[s][TAIL + k + 1 - j];
                end
            end
            for (int m = 0; m < WINDOW; m++) begin
                window_negative[s][m] <= window[s][m][9];
            end
        end
    end

    // STAGE 5: TAP SUM AND SATURATION

    // Every slicer threshold is a multiple of 16, so only the top six bits of the
    // saturated 10-bit sum reach a decision and the low four are not kept.

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 4; k++) begin
                ffe_total[s][k] = 18'sd0;
                for (int j = 0; j < FFE_TAPS; j++) begin
                    ffe_total[s][k] = ffe_total[s][k] + ffe_product[s][j][k];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 4; k++) begin
                if (ffe_total[s][k][17:13] == {5{ffe_total[s][k][17]}}) begin
                    ffe_out[s][k] <= ffe_total[s][k][13:8];
                end else if (ffe_total[s][k][17]) begin
                    ffe_out[s][k] <= 6'sh20;
                end else begin
                    ffe_out[s][k] <= 6'sh1F;
                end
            end
        end
    end

endmodule
