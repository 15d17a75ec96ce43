// Sign-sign LMS adaptation of the tile's coefficient accumulators.
module rx_adapt #(
    parameter int FFE_TAPS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [3:0]            rate,
    input  logic [4:0]            freeze,
    input  logic signed [5:0]     floor_target,
    input  logic signed [5:0]     floor_main,
    input  logic [34:0]           write_select,
    input  logic signed [5:0]     write_value,
    input  logic [3:0]            input_negative [4],
    input  logic [FFE_TAPS + 2:0] window_negative [3],
    input  logic [2:0]            error,
    input  logic [2:0]            update_decision,
    input  logic [2:0]            update_previous,
    output logic [1:0]            slot,
    output logic signed [5:0]     weight [3][4],
    output logic signed [5:0]     offset [4],
    output logic signed [5:0]     tap [3][FFE_TAPS],
    output logic signed [5:0]     h1 [3],
    output logic signed [5:0]     target [3],
    output logic [13:0]           accumulator [35]
);

    localparam int TAIL = FFE_TAPS - 2;
    localparam int WINDOW = FFE_TAPS + 3;
    localparam int INDEXES = 35;

    localparam int FREEZE_WEIGHT = 0;
    localparam int FREEZE_OFFSET = 1;
    localparam int FREEZE_TAP = 2;
    localparam int FREEZE_H1 = 3;
    localparam int FREEZE_TARGET = 4;

    logic [14:0]            count;
    logic [14:0]            rate_mask;
    logic                   strobe;
    logic                   sample_valid;
    logic                   update_valid;

    logic [3:0]             input_delay [6][4];
    logic [WINDOW - 1:0]    window_delay [3][3];
    logic [3:0]             sample_input_negative;
    logic [FFE_TAPS - 1:0]  sample_window_negative [3];
    logic [3:0]             update_input_negative;
    logic [FFE_TAPS - 1:0]  update_window_negative [3];

    logic [INDEXES - 1:0]   step_enable;
    logic [INDEXES - 1:0]   step_up;
    logic [INDEXES - 1:0]   floored;
    logic signed [5:0]      floor_level [INDEXES];
    logic signed [13:0]     value [INDEXES];

    // Sign of the nominal comparator weight 8 * h[s][i], bit 4*s + i
    localparam logic [11:0] CODE_NEGATIVE = 12'h6CA;

    function automatic bit is_used(int index);
        if (index < 16) begin
            return 1'b1;
        end
        if (index < 28) begin
            return (index - 16) % 4 < FFE_TAPS;
        end
        return index != 31;
    endfunction

    function automatic logic [13:0] reset_value(int index);
        if (index < 12) begin
            return CODE_NEGATIVE[index] ? 14'h3880 : 14'h0880;
        end
        if (index >= 16 && index < 28 && (index - 16) % 4 == 1) begin
            return 14'h1080;
        end
        if (index >= 32) begin
            return 14'h0480;
        end
        return 14'h0080;
    endfunction

    // UPDATE STROBE AND SLOT

    assign rate_mask = (15'd1 << rate) - 15'd1;
    assign strobe = (count & rate_mask) == 15'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 15'd0;
            slot <= 2'd0;
            sample_valid <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            count <= count + 15'd1;
            slot <= slot + {1'b0, strobe};
            sample_valid <= strobe;
            update_valid <= sample_valid;
        end
    end

    // REGRESSOR DELAY LINES

    // Input signs leave the comparator at stage 1 and window signs the FFE at stage 4
    always_ff @(posedge clk) begin
        input_delay[0] <= input_negative;
        for (int d = 1; d < 6; d++) begin
            input_delay[d] <= input_delay[d - 1];
        end
        window_delay[0] <= window_negative;
        for (int d = 1; d < 3; d++) begin
            window_delay[d] <= window_delay[d - 1];
        end
    end

    // Stage 8 selects the slot's signs, stage 9 aligns them with the error bit
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            sample_input_negative[i] <= input_delay[5][i][slot];
        end
        for (int s = 0; s < 3; s++) begin
            for (int j = 0; j < FFE_TAPS; j++) begin
                sample_window_negative[s][j] <= window_delay[2][s][TAIL + 1 - j + slot];
            end
        end
        update_input_negative <= sample_input_negative;
        update_window_negative <= sample_window_negative;
    end

    // STEP DIRECTIONS

    for (genvar index = 0; index < INDEXES; index++) begin : g_step
        if (index < 12) begin : g_weight
            localparam int S = index / 4;
            localparam int I = index % 4;
            assign step_enable[index] = update_valid && !freeze[FREEZE_WEIGHT];
            assign step_up[index] = error[S] ^ update_input_negative[I];
            assign floored[index] = 1'b0;
            assign floor_level[index] = 6'sd0;
        end else if (index < 16) begin : g_offset
            localparam int I = index - 12;
            logic [2:0] agree;
            for (genvar s = 0; s < 3; s++) begin : g_agree
                assign agree[s] = error[s] ~^ weight[s][I][5];
            end
            assign step_enable[index] = update_valid && !freeze[FREEZE_OFFSET];
            assign step_up[index] = !((agree[0] && agree[1]) || (agree[0] && agree[2]) || (agree[1] && agree[2]));
            assign floored[index] = 1'b0;
            assign floor_level[index] = 6'sd0;
        end else if (index < 28 && (index - 16) % 4 < FFE_TAPS) begin : g_tap
            localparam int S = (index - 16) / 4;
            localparam int J = (index - 16) % 4;
            assign step_enable[index] = update_valid && !freeze[FREEZE_TAP];
            assign step_up[index] = error[S] ^ update_window_negative[S][J];
            assign floored[index] = J == 1;
            assign floor_level[index] = floor_main;
        end else if (index >= 28 && index < 31) begin : g_h1
            localparam int S = index - 28;
            assign step_enable[index] = update_valid && !freeze[FREEZE_H1];
            assign step_up[index] = error[S] ^ update_previous[S];
            assign floored[index] = 1'b0;
            assign floor_level[index] = 6'sd0;
        end else if (index >= 32) begin : g_target
            localparam int S = index - 32;
            assign step_enable[index] = update_valid && !freeze[FREEZE_TARGET];
            assign step_up[index] = error[S] ^ update_decision[S];
            assign floored[index] = 1'b1;
            assign floor_level[index] = floor_target;
        end else begin : g_unused
            assign step_enable[index] = 1'b0;
            assign step_up[index] = 1'b0;
            assign floored[index] = 1'b0;
            assign floor_level[index] = 6'sd0;
        end
    end

    // ACCUMULATORS

    for (genvar index = 0; index < INDEXES; index++) begin : g_accumulator
        if (is_used(index)) begin : g_used
            localparam logic [13:0] RESET_VALUE = reset_value(index);
            logic               load;
            logic               gated_clk;
            logic signed [13:0] held;
            logic signed [13:0] step;
            logic signed [13:0] stepped;
            logic signed [13:0] floor_value;
            logic               allowed;

            assign step = step_up[index] ? 14'sd1 : -14'sd1;
            assign stepped = held + step;
            assign floor_value = {floor_level[index], 8'h00};

            // A step is blocked at the 14-bit limits, and a floored step down at the floor,
            // which is never below the lower limit
            always_comb begin
                if (step_up[index]) begin
                    allowed = held != 14'sh1FFF;
                end else if (floored[index]) begin
                    allowed = held > floor_value;
                end else begin
                    allowed = held != 14'sh2000;
                end
            end

            // Each accumulator is clocked only at a reset, a write or an update of its group
            assign load = !rst_n || write_select[index] || step_enable[index];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                if (!rst_n) begin
                    held <= RESET_VALUE;
                end else if (write_select[index]) begin
                    held <= {write_value, 8'h80};
                end else if (allowed) begin
                    held <= stepped;
                end
            end

            assign value[index] = held;
            assign accumulator[index] = held;
        end else begin : g_unused
            assign value[index] = 14'sd0;
            assign accumulator[index] = 14'd0;
        end
    end

    // COEFFICIENTS

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < 4; i++) begin
                weight[s][i] = value[4 * s + i][13:8];
            end
            for (int j = 0; j < FFE_TAPS; j++) begin
                tap[s][j] = value[16 + 4 * s + j][13:8];
            end
            h1[s] = value[28 + s][13:8];
            target[s] = value[32 + s][13:8];
        end
        for (int i = 0; i < 4; i++) begin
            offset[i] = value[12 + i][13:8];
        end
    end

endmodule
