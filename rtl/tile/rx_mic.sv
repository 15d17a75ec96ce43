// Multi-input comparator network: offset, weighted sum and saturation per subchannel.
module rx_mic (
    input  logic              clk,
    input  logic signed [5:0] sample [4][4],
    input  logic signed [5:0] weight [3][4],
    input  logic signed [5:0] offset [4],
    output logic signed [9:0] comparator [3][4],
    output logic [3:0]        input_negative [4]
);

    logic signed [6:0]  comparator_input [4][4];
    logic signed [12:0] product [3][4][4];
    logic signed [14:0] total [3][4];

    // STAGE 1: OFFSET AND WEIGHT PRODUCTS

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                comparator_input[i][k] = sample[i][k] + offset[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                for (int s = 0; s < 3; s++) begin
                    product[s][i][k] <= weight[s][i] * comparator_input[i][k];
                end
                input_negative[i][k] <= comparator_input[i][k][6];
            end
        end
    end

    // STAGE 2: SUM, SHIFT AND SATURATION

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 4; k++) begin
                total[s][k] = product[s][0][k] + product[s][1][k] + product[s][2][k] + product[s][3][k];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 4; k++) begin
                if (total[s][k][14:11] == {4{total[s][k][14]}}) begin
                    comparator[s][k] <= total[s][k][11:2];
                end else if (total[s][k][14]) begin
                    comparator[s][k] <= 10'sh200;
                end else begin
                    comparator[s][k] <= 10'sh1FF;
                end
            end
        end
    end

endmodule
