// Two-flop synchronizer built from kit flops.
module synchronizer (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic first_n;

    // Each kit flop stores its data inverted, so two in series pass d through unchanged
    DFFHQNx1_ASAP7_75t_L u_first (
        .CLK (clk),
        .D   (d),
        .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_L u_second (
        .CLK (clk),
        .D   (first_n),
        .QN  (q)
    );

endmodule
