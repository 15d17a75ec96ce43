// Port register of the ADC sample bus.
module rx_input (
    input  logic              clk,
    input  logic [95:0]       adc_data,
    output logic signed [5:0] sample [4][4]
);

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                sample[i][k] <= adc_data[6 * (4 * i + k) +: 6];
            end
        end
    end

endmodule
