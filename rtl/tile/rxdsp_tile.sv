// Receive DSP tile of one wire group: comparators, FFE, DFE and adaptation.
module rxdsp_tile #(
    parameter int FFE_TAPS = 4
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic [95:0] adc_data,
    output logic [11:0] rx_data,
    output logic [2:0]  rx_error,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_addr,
    input  logic [5:0]  cfg_wdata,
    output logic        cfg_ack,
    output logic [13:0] cfg_rdata,
    input  logic [3:0]  cfg_rate,
    input  logic [4:0]  cfg_freeze,
    input  logic [5:0]  cfg_floor_target,
    input  logic [5:0]  cfg_floor_main,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic signed [5:0]     sample [4][4];
    logic signed [9:0]     comparator [3][4];
    logic [3:0]            input_negative [4];
    logic signed [5:0]     ffe_out [3][4];
    logic [FFE_TAPS + 2:0] window_negative [3];

    logic signed [5:0]     weight [3][4];
    logic signed [5:0]     offset [4];
    logic signed [5:0]     tap [3][FFE_TAPS];
    logic signed [5:0]     h1 [3];
    logic signed [5:0]     target [3];
    logic [13:0]           accumulator [35];

    logic [1:0]            slot;
    logic [2:0]            update_decision;
    logic [2:0]            update_previous;

    logic [3:0]            rate;
    logic [4:0]            freeze;
    logic signed [5:0]     floor_target;
    logic signed [5:0]     floor_main;
    logic [34:0]           write_select;
    logic signed [5:0]     write_value;

    // Scan chains are stitched after synthesis
    assign scan_out = 8'h00;

    rx_input u_input (
        .clk      (clk_core),
        .adc_data (adc_data),
        .sample   (sample)
    );

    rx_mic u_mic (
        .clk            (clk_core),
        .sample         (sample),
        .weight         (weight),
        .offset         (offset),
        .comparator     (comparator),
        .input_negative (input_negative)
    );

    rx_ffe #(
        .FFE_TAPS (FFE_TAPS)
    ) u_ffe (
        .clk             (clk_core),
        .comparator      (comparator),
        .tap             (tap),
        .ffe_out         (ffe_out),
        .window_negative (window_negative)
    );

    rx_dfe u_dfe (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .ffe_out         (ffe_out),
        .h1              (h1),
        .target          (target),
        .slot            (slot),
        .rx_data         (rx_data),
        .rx_error        (rx_error),
        .update_decision (update_decision),
        .update_previous (update_previous)
    );

    rx_adapt #(
        .FFE_TAPS (FFE_TAPS)
    ) u_adapt (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .rate            (rate),
        .freeze          (freeze),
        .floor_target    (floor_target),
        .floor_main      (floor_main),
        .write_select    (write_select),
        .write_value     (write_value),
        .input_negative  (input_negative),
        .window_negative (window_negative),
        .error           (rx_error),
        .update_decision (update_decision),
        .update_previous (update_previous),
        .slot            (slot),
        .weight          (weight),
        .offset          (offset),
        .tap             (tap),
        .h1              (h1),
        .target          (target),
        .accumulator     (accumulator)
    );

    rx_cfg u_cfg (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rate         (cfg_rate),
        .cfg_freeze       (cfg_freeze),
        .cfg_floor_target (cfg_floor_target),
        .cfg_floor_main   (cfg_floor_main),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .rate             (rate),
        .freeze           (freeze),
        .floor_target     (floor_target),
        .floor_main       (floor_main),
        .write_select     (write_select),
        .write_value      (write_value),
        .accumulator      (accumulator)
    );

endmodule
