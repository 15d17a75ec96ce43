// Lane deskew by whole cycles and symbols, into the link output register.
module top_deskew (
    input  logic        clk,
    input  logic [11:0] rx_data,
    input  logic [2:0]  cycles,
    input  logic [1:0]  symbols,
    output logic [11:0] link_data
);

    logic [11:0] window [9];    // window[d] holds the word received d cycles ago
    logic [11:0] newer;
    logic [11:0] older;
    logic [11:0] aligned;
    logic [7:0]  pair;

    // RECEIVE REGISTER AND BUFFER
    always_ff @(posedge clk) begin
        window[0] <= rx_data;
        for (int d = 1; d < 9; d++) begin
            window[d] <= window[d - 1];
        end
    end

    // CYCLE SELECT
    assign newer = window[4'(cycles)];
    assign older = window[4'(cycles) + 4'd1];

    // SYMBOL SELECT
    // Serial bit 4t+k-symbols of a subchannel is bit 4-symbols+k of {newer, older}.
    always_comb begin
        aligned = '0;
        pair = '0;
        for (int s = 0; s < 3; s++) begin
            pair = {newer[4*s +: 4], older[4*s +: 4]};
            aligned[4*s +: 4] = pair[3'd4 - 3'(symbols) +: 4];
        end
    end

    // LINK OUTPUT REGISTER
    always_ff @(posedge clk) begin
        link_data <= aligned;
    end

endmodule
