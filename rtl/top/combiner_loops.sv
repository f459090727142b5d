// Combiner of the four branch reports and the frequency and sampling-rate loops.
// Reports land in plain registers, and a window takes those of its first cycle and the cycle
// after into capture registers, which hold while the branches are weighted by power with a common
// shift and the weighted sums are formed two branches a cycle on one pair of multipliers. The
// sums are divided by the total weight, and the quotients step the two PI loops. A window that
// opens within eight cycles of the last accepted one would meet the divider in use, so it is
// refused and counted as a skip.
module combiner_loops (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         scan_en,
    input  logic [3:0]   rpt_valid,
    input  logic [103:0] rpt_phase_all,
    input  logic [163:0] rpt_slope_all,
    input  logic [95:0]  rpt_power_all,
    input  logic [31:0]  rpt_count_all,
    input  logic [15:0]  rpt_flags_all,
    input  logic [23:0]  power_min,
    input  logic [25:0]  total_min,
    input  logic [31:0]  freq_gain,
    input  logic [31:0]  rate_gain,
    input  logic [23:0]  step_range,
    input  logic         freq_loop_en,
    input  logic         rate_loop_en,
    input  logic         host_freq_we,
    input  logic [31:0]  host_freq,
    input  logic         host_rate_we,
    input  logic [31:0]  host_rate,
    output logic [31:0]  nco_freq,
    output logic [31:0]  rate_offset,
    output logic         update,
    output logic         skip,
    output logic [3:0]   last_used,
    output logic         last_skipped
);

    localparam int BRANCHES = 4;
    localparam int HOLD_CYCLES = 7;
    localparam int EVENT_STAGES = 9;

    // Landing registers. Reports cross up to 1.5 mm from the partitions, so they are registered
    // as they arrive, without an enable, and every decision is made on these copies.
    logic [3:0]         landed_valid;
    logic signed [25:0] landed_phase [BRANCHES];
    logic signed [40:0] landed_slope [BRANCHES];
    logic        [23:0] landed_power [BRANCHES];
    logic        [3:0]  landed_flags [BRANCHES];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            landed_valid <= 4'd0;
        end else begin
            landed_valid <= rpt_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int b = 0; b < BRANCHES; b++) begin
            landed_phase[b] <= rpt_phase_all[26*b +: 26];
            landed_slope[b] <= rpt_slope_all[41*b +: 41];
            landed_power[b] <= rpt_power_all[24*b +: 24];
            landed_flags[b] <= rpt_flags_all[4*b +: 4];
        end
    end

    // Report window. An accepted window blocks the next for HOLD_CYCLES after its first cycle,
    // which keeps the capture until the second pair has been read and loads the divider at most
    // once every eight cycles.
    logic       window_first;
    logic       window_accept;
    logic       window_second;
    logic       window_done;
    logic       second_accepted;
    logic       done_accepted;
    logic [2:0] hold;
    logic [3:0] captured;

    assign window_first = (|landed_valid) && !window_second;
    assign window_accept = window_first && hold == 3'd0;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            window_second <= 1'b0;
            window_done <= 1'b0;
            second_accepted <= 1'b0;
            done_accepted <= 1'b0;
            hold <= 3'd0;
            captured <= 4'd0;
        end else begin
            window_second <= window_first;
            window_done <= window_second;
            second_accepted <= window_accept;
            done_accepted <= second_accepted;
            if (window_accept) begin
                hold <= 3'(HOLD_CYCLES);
                captured <= landed_valid;
            end else begin
                if (hold != 3'd0) begin
                    hold <= hold - 3'd1;
                end
                if (second_accepted) begin
                    captured <= captured | landed_valid;
                end
            end
        end
    end

    // Capture registers, gated per branch. Each branch's own tests (flags, POWER_MIN
    // and the bit length of its power) are made on the way in, so that the weighting stage only
    // combines the four.
    function automatic logic [4:0] bit_length(input logic [23:0] power);
        logic [4:0] length;
        length = 5'd0;
        for (int i = 0; i < 24; i++) begin
            if (power[i]) begin
                length = 5'(i + 1);
            end
        end
        return length;
    endfunction

    logic signed [25:0] report_phase [BRANCHES];
    logic signed [40:0] report_slope [BRANCHES];
    logic        [23:0] report_power [BRANCHES];
    logic               report_moved [BRANCHES];
    logic               report_eligible [BRANCHES];
    logic        [4:0]  report_length [BRANCHES];
    logic               pair_shift;

    for (genvar b = 0; b < BRANCHES; b++) begin : g_capture
        logic               capture_load;
        logic               capture_clk;
        logic               sum_clk;
        logic signed [25:0] capture_phase;
        logic signed [40:0] capture_slope;
        logic        [23:0] capture_power;
        logic               capture_moved;
        logic               capture_eligible;
        logic        [4:0]  capture_length;

        assign capture_load = landed_valid[b] && (window_accept || second_accepted);

        clock_gate u_capture_gate (
            .clk         (clk_core),
            .enable      (capture_load),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            capture_power <= landed_power[b];
            capture_moved <= landed_flags[b][2];
            capture_eligible <= !landed_flags[b][0] && !landed_flags[b][1] && !landed_flags[b][3]
                              && landed_power[b] >= power_min;
            capture_length <= bit_length(landed_power[b]);
        end

        // Branches 0 and 1 feed the multipliers. Once their products are formed, their phase and
        // slope registers take those of branches 2 and 3, so that no select sits in front of the
        // multipliers.
        if (b < 2) begin : g_shift
            clock_gate u_sum_gate (
                .clk         (clk_core),
                .enable      (capture_load || pair_shift),
                .test_enable (scan_en),
                .gated_clk   (sum_clk)
            );

            always_ff @(posedge sum_clk) begin
                if (pair_shift) begin
                    capture_phase <= report_phase[b+2];
                    capture_slope <= report_slope[b+2];
                end else begin
                    capture_phase <= landed_phase[b];
                    capture_slope <= landed_slope[b];
                end
            end
        end else begin : g_hold
            assign sum_clk = capture_clk;

            always_ff @(posedge sum_clk) begin
                capture_phase <= landed_phase[b];
                capture_slope <= landed_slope[b];
            end
        end

        assign report_phase[b] = capture_phase;
        assign report_slope[b] = capture_slope;
        assign report_power[b] = capture_power;
        assign report_moved[b] = capture_moved;
        assign report_eligible[b] = capture_eligible;
        assign report_length[b] = capture_length;
    end

    // Weights: used branches, the common shift and the total power
    logic [3:0]  used;
    logic        moved;
    logic [4:0]  length [BRANCHES];
    logic [4:0]  longest_low;
    logic [4:0]  longest_high;
    logic [4:0]  longest;
    logic [4:0]  common_shift;
    logic [7:0]  weight [BRANCHES];
    logic [25:0] total_power;

    always_comb begin
        moved = 1'b0;
        total_power = 26'd0;
        for (int b = 0; b < BRANCHES; b++) begin
            used[b] = captured[b] && report_eligible[b];
            moved = moved || (captured[b] && report_moved[b]);
            length[b] = used[b] ? report_length[b] : 5'd0;
            total_power = total_power + (used[b] ? 26'(report_power[b]) : 26'd0);
        end
        longest_low = (length[0] > length[1]) ? length[0] : length[1];
        longest_high = (length[2] > length[3]) ? length[2] : length[3];
        longest = (longest_low > longest_high) ? longest_low : longest_high;
        common_shift = (longest > 5'd8) ? longest - 5'd8 : 5'd0;
        for (int b = 0; b < BRANCHES; b++) begin
            weight[b] = used[b] ? 8'(report_power[b] >> common_shift) : 8'd0;
        end
    end

    logic        weight_clk;
    logic        weight_valid;
    logic        weight_accepted;
    logic [7:0]  weight_of [BRANCHES];
    logic [3:0]  weight_used;
    logic        weight_moved;
    logic [25:0] weight_total_power;

    clock_gate u_weight_gate (
        .clk         (clk_core),
        .enable      (done_accepted || pair_shift),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        if (pair_shift) begin
            weight_of[0] <= weight_of[2];
            weight_of[1] <= weight_of[3];
        end else begin
            weight_of <= weight;
            weight_used <= used;
            weight_moved <= moved;
            weight_total_power <= total_power;
        end
    end

    // Weighted sums on one pair of multipliers: branches 0 and 1 in the first cycle, then 2 and 3
    // shifted into their registers, with the first pair's sum added. The second cycle is the one
    // that loads the divider.
    logic               pair_clk;
    logic               pair_valid;
    logic               pair_accepted;
    logic signed [35:0] phase_numerator;
    logic signed [50:0] slope_numerator;
    logic signed [34:0] pair_phase;
    logic signed [49:0] pair_slope;
    logic [9:0]         pair_weight;
    logic               pair_power_low;
    logic [9:0]         total_weight;

    assign pair_shift = weight_valid && weight_accepted;

    assign phase_numerator = 36'($signed({1'b0, weight_of[0]}) * report_phase[0]) + 36'($signed({1'b0, weight_of[1]}) * report_phase[1])
                           + (pair_valid ? 36'(pair_phase) : 36'sd0);
    assign slope_numerator = 51'($signed({1'b0, weight_of[0]}) * report_slope[0]) + 51'($signed({1'b0, weight_of[1]}) * report_slope[1])
                           + (pair_valid ? 51'(pair_slope) : 51'sd0);
    assign total_weight = 10'(weight_of[0]) + 10'(weight_of[1]) + 10'(weight_of[2]) + 10'(weight_of[3]);

    clock_gate u_pair_gate (
        .clk         (clk_core),
        .enable      (pair_shift),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_phase <= phase_numerator[34:0];
        pair_slope <= slope_numerator[49:0];
        pair_weight <= total_weight;
        pair_power_low <= weight_total_power < total_min;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            weight_valid <= 1'b0;
            weight_accepted <= 1'b0;
            pair_valid <= 1'b0;
            pair_accepted <= 1'b0;
        end else begin
            weight_valid <= window_done;
            weight_accepted <= done_accepted;
            pair_valid <= weight_valid;
            pair_accepted <= pair_shift;
        end
    end

    // Skip decision and division
    logic       skipped;
    logic [3:0] event_mask;
    logic       divider_load;

    assign skipped = !pair_accepted || weight_moved || pair_weight == 10'd0 || pair_power_low;
    assign event_mask = pair_accepted ? weight_used : 4'd0;
    assign divider_load = pair_valid && !skipped;

    logic       digit_valid;
    logic       digit_first;
    logic       digit_last;
    logic [3:0] phase_digits;
    logic [5:0] slope_digits;
    logic       phase_negative;
    logic       slope_negative;
    logic       phase_correction;
    logic       slope_correction;

    mean_divider u_divider (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .scan_en          (scan_en),
        .load             (divider_load),
        .phase_numerator  (phase_numerator),
        .slope_numerator  (slope_numerator),
        .divisor          (pair_weight),
        .digit_valid      (digit_valid),
        .digit_first      (digit_first),
        .digit_last       (digit_last),
        .phase_digits     (phase_digits),
        .slope_digits     (slope_digits),
        .phase_negative   (phase_negative),
        .slope_negative   (slope_negative),
        .phase_correction (phase_correction),
        .slope_correction (slope_correction)
    );

    // Loops
    logic signed [28:0] frequency;
    logic signed [24:0] rate;

    loop_filter #(
        .DIGIT_WIDTH   (4),
        .PRODUCT_WIDTH (33),
        .VALUE_WIDTH   (29),
        .LIMIT_WIDTH   (28)
    ) u_frequency_loop (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .digit_valid    (digit_valid),
        .digit_first    (digit_first),
        .digit_last     (digit_last),
        .digits         (phase_digits),
        .correction     (phase_correction),
        .error_negative (phase_negative),
        .gain           (freq_gain),
        .limit          (28'h800_0000),
        .loop_enable    (freq_loop_en),
        .host_write     (host_freq_we),
        .host_value     (host_freq),
        .value          (frequency)
    );

    loop_filter #(
        .DIGIT_WIDTH   (6),
        .PRODUCT_WIDTH (48),
        .VALUE_WIDTH   (25),
        .LIMIT_WIDTH   (24)
    ) u_rate_loop (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .digit_valid    (digit_valid),
        .digit_first    (digit_first),
        .digit_last     (digit_last),
        .digits         (slope_digits),
        .correction     (slope_correction),
        .error_negative (slope_negative),
        .gain           (rate_gain),
        .limit          (step_range),
        .loop_enable    (rate_loop_en),
        .host_write     (host_rate_we),
        .host_value     (host_rate),
        .value          (rate)
    );

    assign nco_freq = 32'(frequency);
    assign rate_offset = 32'(rate);

    // Events: every combination travels as far as the loops' state, skipped or not, so that the
    // pulses and the used mask keep the order of the reports. Both STATUS fields of a combination
    // load on one edge, so that a read never pairs one combination's mask with another's skip.
    logic [EVENT_STAGES-1:0] event_valid;
    logic [EVENT_STAGES-1:0] event_skip;
    logic [3:0]              event_used [EVENT_STAGES];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            event_valid <= '0;
            event_skip <= '0;
            for (int s = 0; s < EVENT_STAGES; s++) begin
                event_used[s] <= 4'd0;
            end
            update <= 1'b0;
            skip <= 1'b0;
            last_used <= 4'd0;
            last_skipped <= 1'b0;
        end else begin
            event_valid <= {event_valid[EVENT_STAGES-2:0], pair_valid};
            event_skip <= {event_skip[EVENT_STAGES-2:0], skipped};
            event_used[0] <= event_mask;
            for (int s = 1; s < EVENT_STAGES; s++) begin
                event_used[s] <= event_used[s-1];
            end
            update <= event_valid[EVENT_STAGES-1] && !event_skip[EVENT_STAGES-1];
            skip <= event_valid[EVENT_STAGES-1] && event_skip[EVENT_STAGES-1];
            if (event_valid[EVENT_STAGES-1]) begin
                last_used <= event_used[EVENT_STAGES-1];
                last_skipped <= event_skip[EVENT_STAGES-1];
            end
        end
    end

endmodule
