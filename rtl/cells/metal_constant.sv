// Constant word from tie cells, one tie-high and one tie-low a bit, so that metal alone can change it.
module metal_constant #(
    parameter int               WIDTH = 8,
    parameter logic [WIDTH-1:0] VALUE = '0
) (
    output logic [WIDTH-1:0] value
);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        logic high;
        logic low;

        // Both ties of every bit stay in the netlist, so that a revision only moves the bit's wire
        (* dont_touch = "true" *)
        TIEHIx1_ASAP7_75t_L u_high (
            .H (high)
        );

        (* dont_touch = "true" *)
        TIELOx1_ASAP7_75t_L u_low (
            .L (low)
        );

        assign value[index] = VALUE[index] ? high : low;
    end

endmodule
