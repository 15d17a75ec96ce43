module rxdsp_top_link (
    input  logic           clk,
    input  int             core_cycle,
    input  logic           rst_n,
    output logic [1535:0]  adc_data,
    output logic           standby_req,
    input  logic [191:0]   link_data,
    input  logic           link_valid,
    input  logic           standby_ack
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 16;
    localparam int LATENCY = 10;
    localparam int FFE_TAPS = 4;
    localparam int RING = 1024;
    localparam int PRBS_RING = 16384;
    localparam int PRBS_PREROLL = 256;

    // Rows of the code, +1 or -1 for wire i of subchannel s
    localparam int CODE [3][4] = '{'{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};

    int error_count = 0;

    // CHANNEL SETTINGS
    int  skew [LANES];
    bit  invert_tx [LANES];
    bit  stuck [LANES][3];
    bit  stuck_value [LANES][3];
    bit [3:0] flip_next [LANES][3];
    int  isi = 0;
    int  noise = 0;
    bit [31:0] noise_state = 32'h1234_5678;

    // TRANSMITTED DATA
    bit [30:0] prbs_state [3];
    bit        prbs_bits [3][PRBS_RING];
    bit [2:0]  lane_bits [LANES][RING];
    int        last_wire [LANES][4];
    int        generated_cycle = -1;

    // LINK LAYER MODEL
    int  deskew [LANES];
    bit  check_data = 1'b0;
    bit  lane_check [LANES];
    int  hold_until [LANES];
    int  mismatch_count = 0;
    bit  requested = 1'b0;
    bit  allow_rerequest = 1'b0;
    bit  exit_pending = 1'b0;
    bit  expect_valid_steady = 1'b0;
    int  reset_cycles = 0;
    bit  reset_seen = 1'b0;

    // EVENTS
    int  req_rise_cycle = -1;
    int  req_fall_cycle = -1;
    int  valid_rise_cycle = -1;
    realtime valid_rise_time = -1.0;   // clk edge after which link_valid rose
    realtime edge_time = 0.0;
    int  valid_fall_cycle = -1;
    int  ack_rise_cycle = -1;
    int  ack_fall_cycle = -1;
    int  valid_rises = 0;
    int  ack_rises = 0;
    bit  last_valid = 1'b0;
    bit  last_ack = 1'b0;

    // THROUGHPUT WINDOW
    bit  count_window = 1'b0;
    longint window_cycles = 0;
    longint window_bits = 0;

    // LANE FREEZE TRACKING
    bit  track_on = 1'b0;
    int  track_phase [LANES];
    int  last_run_cycle [LANES];
    int  stop_cycle [LANES];
    bit  stop_exact [LANES];
    logic [11:0] frozen_word [LANES];
    logic [11:0] next_word [LANES];
    bit  next_known [LANES];
    int  restart_cycle [LANES];
    bit  restart_exact [LANES];
    logic [11:0] previous_word [LANES];
    int  last_change_cycle [LANES];
    int  last_possible_run [LANES];    // last cycle the lane may have run, through repeats of its data
    logic [11:0] continuation_word [LANES];
    logic [3:0] observed_subchannel0 [LANES][RING];

    // PATTERNS AND RAW SAMPLES
    bit  pattern_on [LANES];
    bit [3:0] pattern [LANES][3];
    bit  raw_samples [LANES];

    // DATAPATH MODEL
    bit  datapath_model [LANES];
    int  weight [LANES][3][4];
    int  offset [LANES][4];
    int  tap [LANES][3][FFE_TAPS];
    int  h1 [LANES][3];
    int  comparator [LANES][3][RING];
    int  equalized [LANES][3][RING];
    bit  decision_state [LANES][3];

    // PRBS CHECKER MODEL
    bit [30:0] model_history [LANES][3];
    int  model_count [LANES][3];
    bit  model_invert [LANES];
    bit  model_on = 1'b0;

    function automatic void fail(string message);
        error_count++;
        $display("ERROR: %0t core cycle %0d: %s", $realtime, core_cycle, message);
    endfunction

    function automatic int prbs_index(int index);
        return (index + PRBS_PREROLL + 64 * PRBS_RING) % PRBS_RING;
    endfunction

    function automatic bit prbs_at(int s, int index);
        return prbs_bits[s][prbs_index(index)];
    endfunction

    function automatic int ring_index(int index);
        return (index + 64 * RING) % RING;
    endfunction

    function automatic bit prbs_step(int s);
        bit next = prbs_state[s][30] ^ prbs_state[s][27];
        prbs_state[s] = {prbs_state[s][29:0], next};
        return next;
    endfunction

    function automatic int noise_sample();
        int span;
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 17;
        noise_state ^= noise_state << 5;
        if (noise == 0)
            return 0;
        span = 2 * noise + 1;
        return int'(noise_state % span) - noise;
    endfunction

    function automatic int random_sample();
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 17;
        noise_state ^= noise_state << 5;
        return int'(noise_state % 64) - 32;
    endfunction

    initial begin
        adc_data = '0;
        standby_req = 1'b0;
        prbs_state[0] = 31'h2A5F_0C31;
        prbs_state[1] = 31'h1357_9BDF;
        prbs_state[2] = 31'h7ACE_1029;
        for (int index = -PRBS_PREROLL; index < 0; index++)
            for (int s = 0; s < 3; s++)
                prbs_bits[s][prbs_index(index)] = prbs_step(s);
        for (int l = 0; l < LANES; l++) begin
            skew[l] = 0;
            invert_tx[l] = 1'b0;
            deskew[l] = 0;
            lane_check[l] = 1'b1;
            hold_until[l] = 0;
            model_invert[l] = 1'b0;
            pattern_on[l] = 1'b0;
            raw_samples[l] = 1'b0;
            datapath_model[l] = 1'b0;
            nominal_coefficients(l);
            for (int s = 0; s < 3; s++) begin
                stuck[l][s] = 1'b0;
                stuck_value[l][s] = 1'b0;
                flip_next[l][s] = 4'h0;
                model_history[l][s] = '0;
                model_count[l][s] = 0;
            end
            for (int i = 0; i < 4; i++)
                last_wire[l][i] = 0;
        end
    end

    function automatic void nominal_coefficients(int l);
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < 4; i++)
                weight[l][s][i] = 8 * CODE[s][i];
            for (int j = 0; j < FFE_TAPS; j++)
                tap[l][s][j] = j == 1 ? 16 : 0;
            h1[l][s] = 0;
            decision_state[l][s] = 1'b0;
        end
        for (int i = 0; i < 4; i++)
            offset[l][i] = 0;
    endfunction

    function automatic int sat10(int value);
        if (value > 511)
            return 511;
        if (value < -512)
            return -512;
        return value;
    endfunction

    // Comparator outputs of block t, then the FFE outputs of block t - 1, whose symbol 3
    // needs symbol 0 of block t as its pre-cursor
    function automatic void datapath_cycle(int l, int t, int samples [4][4]);
        int sum;
        int n;
        for (int k = 0; k < 4; k++)
            for (int s = 0; s < 3; s++) begin
                sum = 0;
                for (int i = 0; i < 4; i++)
                    sum += weight[l][s][i] * (samples[i][k] + offset[l][i]);
                comparator[l][s][ring_index(4 * t + k)] = sat10(sum >>> 2);
            end
        for (int s = 0; s < 3; s++)
            for (int k = 0; k < 4; k++) begin
                n = 4 * (t - 1) + k;
                sum = 0;
                for (int j = 0; j < FFE_TAPS; j++)
                    sum += tap[l][s][j] * comparator[l][s][ring_index(n + 1 - j)];
                equalized[l][s][ring_index(n)] = sat10(sum >>> 4);
            end
    endfunction

    // The DFE decisions continue from the last decision of the cycle before, which is the
    // lane's own output while the lane is not checked, so that the model locks to the tile
    function automatic logic [11:0] model_word(int l, int t);
        logic [11:0] word;
        int m;
        int y;
        bit decision;
        for (int s = 0; s < 3; s++) begin
            decision = decision_state[l][s];
            for (int k = 0; k < 4; k++) begin
                m = 4 * (t - LATENCY) + k - deskew[l];
                y = equalized[l][s][ring_index(m)];
                decision = decision ? y - 16 * h1[l][s] >= 0 : y + 16 * h1[l][s] >= 0;
                word[4 * s + k] = decision;
            end
        end
        return word;
    endfunction

    // EXPECTED OUTPUT
    function automatic logic [11:0] expected_word(int l, int t);
        logic [11:0] word;
        int m;
        if (datapath_model[l])
            return model_word(l, t);
        for (int k = 0; k < 4; k++) begin
            m = 4 * (t - LATENCY) + k - deskew[l];
            for (int s = 0; s < 3; s++)
                word[4 * s + k] = lane_bits[l][ring_index(m)][s];
        end
        return word;
    endfunction

    // The 31 newest subchannel 0 bits of lane l at the end of cycle t, newest in bit 0
    function automatic logic [30:0] observed_history(int l, int t);
        logic [30:0] history = '0;
        for (int c = t - 8; c <= t; c++)
            for (int k = 0; k < 4; k++)
                history = {history[29:0], observed_subchannel0[l][ring_index(c)][k]};
        return history;
    endfunction

    function automatic logic [11:0] lane_word(int l);
        return link_data[12 * l +: 12];
    endfunction

    // CHANNEL
    function automatic void generate_cycle(int t);
        int m;
        int level;
        int sample;
        int samples [4][4];
        bit [2:0] bits;
        for (int k = 0; k < 4; k++)
            for (int s = 0; s < 3; s++)
                prbs_bits[s][prbs_index(4 * t + k)] = prbs_step(s);
        for (int l = 0; l < LANES; l++) begin
            for (int k = 0; k < 4; k++) begin
                m = 4 * t + k;
                for (int s = 0; s < 3; s++) begin
                    bits[s] = prbs_at(s, m - skew[l]) ^ invert_tx[l];
                    if (stuck[l][s])
                        bits[s] = stuck_value[l][s];
                    if (pattern_on[l])
                        bits[s] = pattern[l][s][k];
                    if (flip_next[l][s][k])
                        bits[s] = !bits[s];
                end
                lane_bits[l][ring_index(m)] = bits;
                for (int i = 0; i < 4; i++) begin
                    level = 0;
                    for (int s = 0; s < 3; s++)
                        level += bits[s] ? CODE[s][i] : -CODE[s][i];
                    sample = 8 * level + isi * last_wire[l][i] + noise_sample();
                    if (raw_samples[l])
                        sample = random_sample();
                    if (sample > 31)
                        sample = 31;
                    if (sample < -32)
                        sample = -32;
                    samples[i][k] = sample;
                    last_wire[l][i] = level;
                    adc_data[96 * l + 6 * (4 * i + k) +: 6] = 6'(sample);
                end
            end
            for (int s = 0; s < 3; s++)
                flip_next[l][s] = 4'h0;
            datapath_cycle(l, t, samples);
        end
    endfunction

    // PRBS MODEL
    function automatic void model_cycle();
        bit [3:0] bits;
        bit predicted;
        for (int l = 0; l < LANES; l++)
            for (int s = 0; s < 3; s++) begin
                bits = link_data[12 * l + 4 * s +: 4] ^ {4{model_invert[l]}};
                if (model_history[l][s] == '0) begin
                    model_count[l][s] += 4;
                    for (int k = 0; k < 4; k++)
                        model_history[l][s] = {model_history[l][s][29:0], bits[k]};
                end else begin
                    for (int k = 0; k < 4; k++) begin
                        predicted = model_history[l][s][30] ^ model_history[l][s][27];
                        if (bits[k] != predicted)
                            model_count[l][s]++;
                        model_history[l][s] = {model_history[l][s][29:0], bits[k]};
                    end
                end
            end
    endfunction

    // FREEZE TRACKING
    function automatic void track_cycle(int t);
        logic [11:0] current;
        logic [11:0] expected;
        for (int l = 0; l < LANES; l++) begin
            current = lane_word(l);
            expected = expected_word(l, t);
            case (track_phase[l])
                0: begin
                    if (current == expected && current != previous_word[l])
                        last_run_cycle[l] = t;
                    if (current == previous_word[l] && expected != previous_word[l]) begin
                        track_phase[l] = 1;
                        stop_cycle[l] = t;
                        stop_exact[l] = last_run_cycle[l] == t - 1;
                        frozen_word[l] = current;
                        next_word[l] = continuation_word[l];
                        next_known[l] = stop_known(l);
                    end
                end
                1: begin
                    if (current != frozen_word[l]) begin
                        track_phase[l] = 2;
                        restart_cycle[l] = t;
                        restart_exact[l] = next_known[l] && next_word[l] != frozen_word[l];
                    end
                end
                default: ;
            endcase
        end
    endfunction

    // STOP POINTS
    // A lane's data can repeat a word, and a lane that stops right after such a word cannot be told from
    // one that ran a cycle longer. The stop is known only where the data held no word that the lane
    // would have shown had it run. The word it would have shown next is the first it shows on restart.
    function automatic void follow_lanes(int t);
        logic [11:0] current;
        for (int l = 0; l < LANES; l++) begin
            current = lane_word(l);
            if (current !== previous_word[l]) begin
                last_change_cycle[l] = t;
                last_possible_run[l] = t;
            end else if (last_possible_run[l] == t - 1) begin
                if (expected_word(l, t) === current)
                    last_possible_run[l] = t;
                else
                    continuation_word[l] = expected_word(l, t);
            end
        end
    endfunction

    function automatic bit stop_known(int l);
        return last_possible_run[l] == last_change_cycle[l];
    endfunction

    function automatic void track_reset();
        for (int l = 0; l < LANES; l++) begin
            track_phase[l] = 0;
            last_run_cycle[l] = -10;
            stop_cycle[l] = -1;
            stop_exact[l] = 1'b0;
            restart_cycle[l] = -1;
            restart_exact[l] = 1'b0;
            next_known[l] = 1'b0;
        end
    endfunction

    always @(posedge clk)
        edge_time = $realtime;

    // EVERY CORE CYCLE
    always @(negedge clk) begin
        int t;
        logic [11:0] current;
        logic [11:0] expected;
        bit valid;
        bit ack;
        t = core_cycle;
        valid = link_valid === 1'b1;
        ack = standby_ack === 1'b1;

        // Output checks
        // Outputs are judged only once a reset has acted
        if (!rst_n)
            reset_cycles++;
        else
            reset_cycles = 0;
        if (reset_cycles > 8)
            reset_seen = 1'b1;
        if (reset_cycles > 8 && link_valid !== 1'b0)
            fail("link_valid not low during core reset");
        if (reset_seen && (^{link_valid, standby_ack} === 1'bx))
            fail("link_valid or link_standby_ack unknown");
        if (reset_seen && valid && ack)
            fail("link_valid and link_standby_ack both high");
        if (expect_valid_steady && !valid)
            fail("link_valid dropped");
        if (check_data && valid) begin
            for (int l = 0; l < LANES; l++) begin
                if (!lane_check[l] || t <= hold_until[l])
                    continue;
                current = lane_word(l);
                expected = expected_word(l, t);
                if (current !== expected) begin
                    mismatch_count++;
                    if (mismatch_count <= 12)
                        fail($sformatf("lane %0d link_data %03h expected %03h (deskew %0d)",
                                       l, current, expected, deskew[l]));
                    else
                        error_count++;
                end
            end
        end
        if (count_window) begin
            window_cycles++;
            if (valid)
                for (int l = 0; l < LANES; l++)
                    if (lane_word(l) === expected_word(l, t))
                        window_bits += 12;
        end

        // Events
        if (valid && !last_valid) begin
            valid_rise_cycle = t;
            valid_rise_time = edge_time;
            valid_rises++;
        end
        if (!valid && last_valid)
            valid_fall_cycle = t;
        if (ack && !last_ack) begin
            ack_rise_cycle = t;
            ack_rises++;
        end
        if (!ack && last_ack)
            ack_fall_cycle = t;
        last_valid = valid;
        last_ack = ack;

        for (int l = 0; l < LANES; l++)
            if (datapath_model[l]) begin
                expected = model_word(l, t);
                current = lane_word(l);
                for (int s = 0; s < 3; s++)
                    decision_state[l][s] = check_data && valid && lane_check[l] && t > hold_until[l] ?
                                           expected[4 * s + 3] : current[4 * s + 3];
            end
        follow_lanes(t);
        if (track_on)
            track_cycle(t);
        if (model_on)
            model_cycle();
        for (int l = 0; l < LANES; l++) begin
            observed_subchannel0[l][ring_index(t)] = link_data[12 * l +: 4];
            previous_word[l] = lane_word(l);
        end

        // Next cycle's samples
        if (generated_cycle >= 0 && t != generated_cycle + 1)
            fail($sformatf("channel skipped from cycle %0d to %0d", generated_cycle, t));
        generate_cycle(t);
        generated_cycle = t;

        // Standby request, with the protocol rule of the link layer
        if (!ack)
            exit_pending = 1'b0;
        else if (!standby_req)
            exit_pending = 1'b1;
        if (requested && exit_pending && !allow_rerequest)
            fail("bench raised link_standby_req before link_standby_ack fell");
        if (requested && !standby_req)
            req_rise_cycle = t;
        if (!requested && standby_req)
            req_fall_cycle = t;
        standby_req = requested;
    end

endmodule
