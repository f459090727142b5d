// Unit bench for combiner_loops: every cycle against a cycle reference written from the arithmetic
`timescale 1ns / 1ps
module combiner_loops_tb;

    localparam int BRANCHES = 4;
    localparam int LATENCY = 15;
    localparam int APPLY = 14;
    localparam int HOLD = 8;
    localparam int WEIGHTS = 4;
    localparam longint FREQ_LIMIT = 64'sd134217728;

    logic         clk_core;
    logic         rst_core_n;
    logic         scan_en;
    logic [3:0]   rpt_valid;
    logic [103:0] rpt_phase_all;
    logic [163:0] rpt_slope_all;
    logic [95:0]  rpt_power_all;
    logic [31:0]  rpt_count_all;
    logic [15:0]  rpt_flags_all;
    logic [23:0]  power_min;
    logic [25:0]  total_min;
    logic [31:0]  freq_gain;
    logic [31:0]  rate_gain;
    logic [23:0]  step_range;
    logic         freq_loop_en;
    logic         rate_loop_en;
    logic         host_freq_we;
    logic [31:0]  host_freq;
    logic         host_rate_we;
    logic [31:0]  host_rate;
    logic [31:0]  nco_freq;
    logic [31:0]  rate_offset;
    logic         update;
    logic         skip;
    logic [3:0]   last_used;
    logic         last_skipped;

    combiner_loops dut (.*);

    initial clk_core = 1'b0;
    always #3.90625 clk_core = ~clk_core;

    // Reports of one cycle, as driven
    typedef struct {
        bit             present;
        longint         phase;
        longint         slope;
        longint         power;
        bit [3:0]       flags;
    } report_t;

    typedef struct {
        int             first;
        bit             accepted;
        bit [3:0]       present;
        report_t        reports [BRANCHES];
    } window_t;

    typedef struct {
        int             apply_cycle;
        bit             skipped;
        bit [3:0]       used;
        longint         phase_error;
        longint         slope_error;
    } result_t;

    report_t  drive [BRANCHES];
    window_t  open_window;
    bit       window_open;
    int       last_accepted;
    result_t  pending [$];

    // Reference state and expected pulses
    longint   ref_integral_f;
    longint   ref_frequency;
    longint   ref_integral_s;
    longint   ref_rate;
    bit       ref_update;
    bit       ref_skip;
    bit [3:0] ref_used;
    bit       ref_last_skipped;
    int       updates;
    int       skips;
    int       refused;
    int       errors;
    int       cycle;
    longint   last_phase_error;
    longint   last_slope_error;

    function automatic longint clamp(input longint value, input longint limit);
        if (value > limit) return limit;
        if (value < -limit) return -limit;
        return value;
    endfunction

    function automatic int bit_length(input longint value);
        int length;
        length = 0;
        for (int i = 0; i < 63; i++) begin
            if (value[i]) length = i + 1;
        end
        return length;
    endfunction

    function automatic longint sign_extend(input longint value, input int bits);
        longint shifted;
        shifted = value <<< (64 - bits);
        return shifted >>> (64 - bits);
    endfunction

    // The combination, from the specification's rules
    function automatic result_t combine(input window_t window);
        result_t  result;
        bit       moved;
        int       longest;
        int       shift;
        longint   weight [BRANCHES];
        longint   total_weight;
        longint   total_power;
        longint   phase_sum;
        longint   slope_sum;
        result.used = '0;
        moved = 1'b0;
        longest = 0;
        total_power = 0;
        for (int b = 0; b < BRANCHES; b++) begin
            report_t r;
            r = window.reports[b];
            if (window.present[b] && r.flags[2]) moved = 1'b1;
            if (window.present[b] && !r.flags[0] && !r.flags[1] && !r.flags[3] && r.power >= longint'(power_min)) begin
                result.used[b] = 1'b1;
                total_power += r.power;
                if (bit_length(r.power) > longest) longest = bit_length(r.power);
            end
        end
        shift = (longest > 8) ? longest - 8 : 0;
        total_weight = 0;
        phase_sum = 0;
        slope_sum = 0;
        for (int b = 0; b < BRANCHES; b++) begin
            weight[b] = result.used[b] ? (window.reports[b].power >> shift) : 0;
            total_weight += weight[b];
            phase_sum += weight[b] * window.reports[b].phase;
            slope_sum += weight[b] * window.reports[b].slope;
        end
        result.skipped = !window.accepted || moved || total_weight == 0 || total_power < longint'(total_min);
        if (!window.accepted) result.used = '0;
        if (total_weight != 0) begin
            result.phase_error = phase_sum / total_weight;
            result.slope_error = slope_sum / total_weight;
        end
        result.apply_cycle = window.first + APPLY;
        return result;
    endfunction

    function automatic longint scaled(input longint error, input logic [7:0] mantissa, input logic [4:0] shift);
        return (error * longint'(mantissa)) >>> shift;
    endfunction

    // One cycle of the reference: the inputs of cycle c give the state seen in cycle c + 1
    task automatic reference_cycle(input int c);
        bit any;
        any = 1'b0;
        for (int b = 0; b < BRANCHES; b++) any |= drive[b].present;

        // Windows
        if (window_open && c == open_window.first + 1) begin
            if (open_window.accepted) begin
                for (int b = 0; b < BRANCHES; b++) begin
                    if (drive[b].present) begin
                        open_window.present[b] = 1'b1;
                        open_window.reports[b] = drive[b];
                    end
                end
            end
            if ($test$plusargs("trace")) begin
                $display("window %0d accepted %b present %b power_min %0d total_min %0d", open_window.first, open_window.accepted, open_window.present, power_min, total_min);
                for (int b = 0; b < BRANCHES; b++) begin
                    $display("  %0d: phase %0d slope %0d power %0d flags %b", b, open_window.reports[b].phase, open_window.reports[b].slope,
                             open_window.reports[b].power, open_window.reports[b].flags);
                end
            end
            pending.push_back(combine(open_window));
            if (!open_window.accepted) refused++;
            window_open = 1'b0;
        end else if (any) begin
            window_open = 1'b1;
            open_window.first = c;
            open_window.accepted = (c - last_accepted) >= HOLD;
            open_window.present = '0;
            if (open_window.accepted) begin
                last_accepted = c;
                for (int b = 0; b < BRANCHES; b++) begin
                    open_window.present[b] = drive[b].present;
                    open_window.reports[b] = drive[b];
                end
            end
        end

        // Loop state and pulses
        ref_update = 1'b0;
        ref_skip = 1'b0;
        if (pending.size() != 0 && pending[0].apply_cycle == c) begin
            result_t r;
            r = pending.pop_front();
            if ($test$plusargs("trace")) $display("cycle %0d: apply skip %b used %b errors %0d %0d", c, r.skipped, r.used, r.phase_error, r.slope_error);
            ref_update = !r.skipped;
            ref_skip = r.skipped;
            ref_used = r.used;
            ref_last_skipped = r.skipped;
            if (!r.skipped) begin
                last_phase_error = r.phase_error;
                last_slope_error = r.slope_error;
                if (freq_loop_en && !host_freq_we) begin
                    ref_integral_f = clamp(ref_integral_f + scaled(r.phase_error, freq_gain[23:16], freq_gain[28:24]), FREQ_LIMIT);
                    ref_frequency = clamp(ref_integral_f + scaled(r.phase_error, freq_gain[7:0], freq_gain[12:8]), FREQ_LIMIT);
                end
                if (rate_loop_en && !host_rate_we) begin
                    ref_integral_s = clamp(ref_integral_s + scaled(r.slope_error, rate_gain[23:16], rate_gain[28:24]), longint'(step_range));
                    ref_rate = clamp(ref_integral_s + scaled(r.slope_error, rate_gain[7:0], rate_gain[12:8]), longint'(step_range));
                end
            end
        end
        if (host_freq_we) begin
            ref_frequency = clamp(sign_extend(longint'(host_freq), 32), FREQ_LIMIT);
            ref_integral_f = ref_frequency;
        end
        if (host_rate_we) begin
            ref_rate = clamp(sign_extend(longint'(host_rate), 32), longint'(step_range));
            ref_integral_s = ref_rate;
        end
    endtask

    task automatic check(input int c);
        if (nco_freq !== 32'(ref_frequency) || rate_offset !== 32'(ref_rate) || update !== ref_update
            || skip !== ref_skip || last_used !== ref_used || last_skipped !== ref_last_skipped) begin
            errors++;
            if (errors <= 10) begin
                $display("cycle %0d: F %0d R %0d update %b skip %b used %b skipped %b, expected F %0d R %0d update %b skip %b used %b skipped %b",
                         c, $signed(nco_freq), $signed(rate_offset), update, skip, last_used, last_skipped,
                         ref_frequency, ref_rate, ref_update, ref_skip, ref_used, ref_last_skipped);
            end
        end
        if (update) updates++;
        if (skip) skips++;
    endtask

    // Driving one cycle: the reports set in drive[], host writes as given
    task automatic step_cycle();
        rpt_valid = '0;
        for (int b = 0; b < BRANCHES; b++) begin
            rpt_valid[b] = drive[b].present;
            if (drive[b].present) begin
                rpt_phase_all[26*b +: 26] = 26'(drive[b].phase);
                rpt_slope_all[41*b +: 41] = 41'(drive[b].slope);
                rpt_power_all[24*b +: 24] = 24'(drive[b].power);
                rpt_flags_all[4*b +: 4] = drive[b].flags;
                rpt_count_all[8*b +: 8] = 8'($urandom);
            end
        end
        reference_cycle(cycle);
        @(posedge clk_core);
        #1;
        cycle++;
        check(cycle);
        for (int b = 0; b < BRANCHES; b++) drive[b].present = 1'b0;
        host_freq_we = 1'b0;
        host_rate_we = 1'b0;
        rpt_valid = '0;
    endtask

    task automatic idle(input int cycles);
        for (int n = 0; n < cycles; n++) step_cycle();
    endtask

    function automatic report_t report(input longint phase, input longint slope, input longint power, input bit [3:0] flags);
        report_t r;
        r.present = 1'b1;
        r.phase = phase;
        r.slope = slope;
        r.power = power;
        r.flags = flags;
        return r;
    endfunction

    function automatic longint random_signed(input int bits);
        longint value;
        int     kind;
        kind = $urandom_range(0, 9);
        value = {$urandom, $urandom};
        value = sign_extend(value, bits);
        if (kind == 0) value = -(64'sd1 <<< (bits - 1));
        if (kind == 1) value = (64'sd1 <<< (bits - 1)) - 1;
        if (kind == 2) value = sign_extend(value, 8);
        if (kind == 3) value = 0;
        return value;
    endfunction

    function automatic longint random_power();
        int kind;
        kind = $urandom_range(0, 9);
        case (kind)
            0: return 0;
            1: return (power_min == 0) ? 0 : longint'(power_min) - longint'($urandom_range(0, 1));
            2: return longint'($urandom_range(0, 255));
            3: return 64'hFF_FFFF;
            4: return longint'($urandom) & 64'hFF;
            default: return longint'($urandom) >> $urandom_range(8, 31);
        endcase
    endfunction

    function automatic bit [3:0] random_flags();
        bit [3:0] flags;
        flags = 4'($urandom);
        if ($urandom_range(0, 5) != 0) flags = 4'd0;
        return flags;
    endfunction

    function automatic report_t random_report();
        return report(random_signed(26), random_signed(41), random_power(), random_flags());
    endfunction

    task automatic set_gains();
        freq_gain = {3'b000, 5'($urandom_range(0, 31)), 8'($urandom), 3'b000, 5'($urandom_range(0, 31)), 8'($urandom)};
        rate_gain = {3'b000, 5'($urandom_range(0, 31)), 8'($urandom), 3'b000, 5'($urandom_range(0, 31)), 8'($urandom)};
        if ($urandom_range(0, 3) == 0) begin
            freq_gain[28:24] = 5'($urandom_range(0, 4));
            rate_gain[28:24] = 5'($urandom_range(0, 4));
            freq_gain[12:8] = 5'($urandom_range(0, 4));
            rate_gain[12:8] = 5'($urandom_range(0, 4));
        end
    endtask

    // A directed combination: all four branches in one cycle, checked against a value worked out
    // by hand as well as against the reference
    task automatic expect_frequency(input longint expected, input string what);
        idle(LATENCY + 1);
        if (longint'($signed(nco_freq)) != expected) begin
            errors++;
            $display("%s: F %0d, expected %0d", what, $signed(nco_freq), expected);
        end
    endtask

    task automatic expect_rate(input longint expected, input string what);
        if (longint'($signed(rate_offset)) != expected) begin
            errors++;
            $display("%s: RATE_OFFSET %0d, expected %0d", what, $signed(rate_offset), expected);
        end
    endtask

    task automatic expect_count(input int update_count, input int skip_count, input string what);
        if (updates != update_count || skips != skip_count) begin
            errors++;
            $display("%s: %0d updates and %0d skips, expected %0d and %0d", what, updates, skips, update_count, skip_count);
        end
    endtask

    task automatic host_set(input longint frequency, input longint rate);
        host_freq_we = 1'b1;
        host_freq = 32'(frequency);
        host_rate_we = 1'b1;
        host_rate = 32'(rate);
        step_cycle();
    endtask

    // The reference model's unit vectors: one combination a line, the loops carried from line to
    // line from 0. Each line is driven as one window and checked once it has reached the loops.
    task automatic replay_vectors(input string path);
        int      file;
        int      lines;
        int      count;
        string   text;
        longint  field [38];
        file = $fopen(path, "r");
        if (file == 0) begin
            errors++;
            $display("no vectors at %s", path);
            return;
        end
        host_set(0, 0);
        lines = 0;
        while ($fgets(text, file)) begin
            bit [3:0] used_seen;
            if (text.len() == 0 || text[0] == "#") continue;
            count = $sscanf(text, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                            field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8], field[9],
                            field[10], field[11], field[12], field[13], field[14], field[15], field[16], field[17], field[18], field[19],
                            field[20], field[21], field[22], field[23], field[24], field[25], field[26], field[27], field[28], field[29],
                            field[30], field[31], field[32], field[33], field[34], field[35], field[36], field[37]);
            if (count != 38) begin
                errors++;
                $display("vector line %0d: %0d fields", lines, count);
                break;
            end
            freq_gain = 32'(field[0]);
            rate_gain = 32'(field[1]);
            power_min = 24'(field[2]);
            total_min = 26'(field[3]);
            step_range = 24'(field[4]);
            freq_loop_en = field[5][0];
            rate_loop_en = field[5][1];
            for (int b = 0; b < BRANCHES; b++) begin
                if (field[6 + 5*b] != 0) drive[b] = report(field[7 + 5*b], field[8 + 5*b], field[9 + 5*b], 4'(field[10 + 5*b]));
            end
            updates = 0;
            skips = 0;
            step_cycle();
            idle(WEIGHTS - 1);
            for (int b = 0; b < BRANCHES; b++) begin
                if (longint'(dut.weight_of[b]) != field[28 + b] && field[26] == 0) begin
                    errors++;
                    $display("vector line %0d: weight %0d is %0d, expected %0d", lines, b, dut.weight_of[b], field[28 + b]);
                end
            end
            idle(LATENCY + 2 - WEIGHTS);
            if (skips != int'(field[26]) || updates != 1 - int'(field[26]) || longint'(last_used) != field[27]
                || longint'($signed(nco_freq)) != field[34] || longint'(dut.u_frequency_loop.integral) != field[35]
                || longint'($signed(rate_offset)) != field[36] || longint'(dut.u_rate_loop.integral) != field[37]) begin
                errors++;
                if (errors <= 10) begin
                    $display("vector line %0d: skip %0d used %b F %0d I_f %0d R %0d I_s %0d, expected %0d %0d %0d %0d %0d %0d",
                             lines, skips, last_used, $signed(nco_freq), dut.u_frequency_loop.integral, $signed(rate_offset),
                             dut.u_rate_loop.integral, field[26], field[27], field[34], field[35], field[36], field[37]);
                end
            end
            lines++;
        end
        $fclose(file);
        $display("%0d vector lines", lines);
        if (lines == 0) errors++;
        freq_loop_en = 1'b1;
        rate_loop_en = 1'b1;
        power_min = 24'h100;
        total_min = 26'h400;
        step_range = 24'h10_0000;
        host_set(0, 0);
    endtask

    int    latency_seen;
    int    start_cycle;
    string vectors;

    initial begin
        rst_core_n = 1'b0;
        scan_en = 1'b0;
        rpt_valid = '0;
        rpt_phase_all = '0;
        rpt_slope_all = '0;
        rpt_power_all = '0;
        rpt_count_all = '0;
        rpt_flags_all = '0;
        power_min = 24'h100;
        total_min = 26'h400;
        freq_gain = 32'h0101_0000;
        rate_gain = 32'h0101_0000;
        step_range = 24'h10_0000;
        freq_loop_en = 1'b1;
        rate_loop_en = 1'b1;
        host_freq_we = 1'b0;
        host_freq = '0;
        host_rate_we = 1'b0;
        host_rate = '0;
        for (int b = 0; b < BRANCHES; b++) drive[b].present = 1'b0;
        window_open = 1'b0;
        last_accepted = -100;
        ref_integral_f = 0;
        ref_frequency = 0;
        ref_integral_s = 0;
        ref_rate = 0;
        ref_update = 1'b0;
        ref_skip = 1'b0;
        ref_used = '0;
        ref_last_skipped = 1'b0;
        updates = 0;
        skips = 0;
        refused = 0;
        errors = 0;
        cycle = 0;
        repeat (3) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
        idle(4);

        if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/combiner_loops.txt";
        replay_vectors(vectors);

        // Gains of 1 for the proportional path and 0 for the integral one make F the phase error
        freq_gain = 32'h0000_0001;
        rate_gain = 32'h0000_0001;

        // Latency: one report, update LATENCY cycles after it
        drive[0] = report(64'sd1000, 64'sd500, 64'sd5000, 4'd0);
        start_cycle = cycle;
        step_cycle();
        latency_seen = 0;
        while (!update && latency_seen < 40) begin
            step_cycle();
            latency_seen++;
        end
        if (cycle - start_cycle != LATENCY) begin
            errors++;
            $display("latency %0d cycles, expected %0d", cycle - start_cycle, LATENCY);
        end
        expect_frequency(1000, "single branch");
        expect_rate(500, "single branch");

        // Division signs, truncated towards zero: (-7 w) / (2 w) and (7 w) / (2 w) with two
        // equal branches, one at -7 and one at 0, give -3 and 3; the slope the same way
        drive[0] = report(-64'sd7, 64'sd7, 64'sd4096, 4'd0);
        drive[1] = report(64'sd0, 64'sd0, 64'sd4096, 4'd0);
        step_cycle();
        expect_frequency(-3, "negative quotient");
        expect_rate(3, "positive slope quotient");
        drive[2] = report(64'sd7, -64'sd7, 64'sd4096, 4'd0);
        drive[3] = report(64'sd0, 64'sd0, 64'sd4096, 4'd0);
        step_cycle();
        expect_frequency(3, "positive quotient");
        expect_rate(-3, "negative slope quotient");

        // Extremes of both sums in all four branches, with a proportional gain of 255 for F
        freq_gain = 32'h0000_00FF;
        for (int b = 0; b < BRANCHES; b++) drive[b] = report(-(64'sd1 <<< 25), -(64'sd1 <<< 40), 64'hFF_FFFF, 4'd0);
        step_cycle();
        expect_frequency(-FREQ_LIMIT, "full-scale negative error, clamped");
        expect_rate(-longint'(step_range), "full-scale negative slope, clamped");
        for (int b = 0; b < BRANCHES; b++) drive[b] = report((64'sd1 <<< 25) - 1, (64'sd1 <<< 40) - 1, 64'hFF_FFFF, 4'd0);
        step_cycle();
        expect_frequency(FREQ_LIMIT, "full-scale positive error, clamped");
        expect_rate(longint'(step_range), "full-scale positive slope, clamped");
        freq_gain = 32'h0000_0001;

        // All powers zero: skipped, state kept
        host_set(12345, -678);
        updates = 0;
        skips = 0;
        for (int b = 0; b < BRANCHES; b++) drive[b] = report(64'sd100, 64'sd100, 64'sd0, 4'd0);
        step_cycle();
        expect_frequency(12345, "all powers zero");
        expect_rate(-678, "all powers zero");
        expect_count(0, 1, "all powers zero");
        host_set(0, 0);

        // One faded branch has no weight: the mean of the other three
        for (int b = 0; b < 3; b++) drive[b] = report(64'sd300, 64'sd30, 64'sd100000, 4'd0);
        drive[3] = report(-64'sd9000000, -64'sd9000000, 64'sd255, 4'd0);
        step_cycle();
        expect_frequency(300, "faded branch");
        if (last_used !== 4'b0111) begin
            errors++;
            $display("faded branch: used %b, expected 0111", last_used);
        end

        // A moved window skips
        updates = 0;
        skips = 0;
        drive[0] = report(64'sd5000, 64'sd5000, 64'sd100000, 4'b0100);
        drive[1] = report(64'sd5000, 64'sd5000, 64'sd100000, 4'b0000);
        step_cycle();
        expect_frequency(300, "moved window");
        expect_count(0, 1, "moved window");

        // Total power under TOTAL_MIN skips, at TOTAL_MIN it updates
        total_min = 26'd20000;
        drive[0] = report(64'sd77, 64'sd0, 64'sd9999, 4'd0);
        drive[1] = report(64'sd77, 64'sd0, 64'sd10000, 4'd0);
        step_cycle();
        expect_frequency(300, "total power under TOTAL_MIN");
        drive[0] = report(64'sd77, 64'sd0, 64'sd10000, 4'd0);
        drive[1] = report(64'sd77, 64'sd0, 64'sd10000, 4'd0);
        step_cycle();
        expect_frequency(77, "total power at TOTAL_MIN");
        total_min = 26'h400;

        // A report in the second cycle of the window is taken, one in the third is refused
        drive[0] = report(64'sd100, 64'sd0, 64'sd50000, 4'd0);
        step_cycle();
        drive[1] = report(64'sd200, 64'sd0, 64'sd50000, 4'd0);
        step_cycle();
        drive[2] = report(64'sd9000, 64'sd0, 64'sd50000, 4'd0);
        step_cycle();
        expect_frequency(150, "window of two cycles");

        // Host write against the loop update in the same cycle: the host value is kept
        drive[0] = report(64'sd4444, 64'sd4444, 64'sd50000, 4'd0);
        step_cycle();
        idle(APPLY - 1);
        host_freq_we = 1'b1;
        host_freq = 32'd999;
        step_cycle();
        if ($signed(nco_freq) != 999 || $signed(rate_offset) != 4444 || !update) begin
            errors++;
            $display("host write in the update cycle: F %0d R %0d update %b, expected 999 4444 1", $signed(nco_freq), $signed(rate_offset), update);
        end

        // A disabled loop keeps its state
        freq_loop_en = 1'b0;
        drive[0] = report(64'sd1234, 64'sd55, 64'sd50000, 4'd0);
        step_cycle();
        expect_frequency(999, "frequency loop disabled");
        expect_rate(55, "rate loop enabled");
        freq_loop_en = 1'b1;

        // Host values beyond the limits are clamped
        host_set(64'sd1 <<< 30, -(64'sd1 <<< 30));
        idle(1);
        if ($signed(nco_freq) != FREQ_LIMIT || $signed(rate_offset) != -longint'(step_range)) begin
            errors++;
            $display("host clamp: F %0d R %0d", $signed(nco_freq), $signed(rate_offset));
        end

        // Integral path: with KI = 1 and KP = 0 the integrator and F step by the error each time
        host_set(0, 0);
        freq_gain = 32'h0001_0000;
        for (int n = 1; n <= 3; n++) begin
            drive[0] = report(64'sd1000, 64'sd0, 64'sd50000, 4'd0);
            step_cycle();
            expect_frequency(1000 * n, "integrator step");
        end

        // Random traffic against the reference
        for (int phase = 0; phase < 150; phase++) begin
            set_gains();
            power_min = 24'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 4096));
            total_min = 26'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 1 << 16));
            step_range = 24'($urandom_range(0, 3) == 0 ? $urandom_range(0, 300) : $urandom);
            idle(2);
            for (int n = 0; n < 200; n++) begin
                int pattern;
                pattern = $urandom_range(0, 9);
                if (pattern < 4) begin
                    for (int b = 0; b < BRANCHES; b++) if ($urandom_range(0, 4) != 0) drive[b] = random_report();
                end else if (pattern < 7) begin
                    for (int b = 0; b < BRANCHES; b++) if ($urandom_range(0, 2) == 0) drive[b] = random_report();
                end
                if ($urandom_range(0, 40) == 0) begin
                    host_freq_we = 1'b1;
                    host_freq = $urandom;
                    if ($urandom_range(0, 1) == 0) host_freq = 32'(random_signed(29));
                end
                if ($urandom_range(0, 40) == 0) begin
                    host_rate_we = 1'b1;
                    host_rate = $urandom;
                    if ($urandom_range(0, 1) == 0) host_rate = 32'(random_signed(25));
                end
                if ($urandom_range(0, 30) == 0) freq_loop_en = !freq_loop_en;
                if ($urandom_range(0, 30) == 0) rate_loop_en = !rate_loop_en;
                step_cycle();
                if ($urandom_range(0, 3) != 0) idle($urandom_range(1, 16));
            end
            idle(LATENCY + 2);
        end
        idle(LATENCY + 2);

        $display("%0d cycles, %0d updates, %0d skips, %0d refused windows, last errors %0d %0d",
                 cycle, updates, skips, refused, last_phase_error, last_slope_error);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
