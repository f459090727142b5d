// Unit bench for pilot_unit: symbols of 45, 89 and 177 pilots against a plain model of the rules,
// with missing last pilots, a late FFT and a stopped pilot stream that overfills the queue
module pilot_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import cordic_reference_pkg::*;

    logic        clk_half;
    logic        rst_half_n;
    logic        pil_valid;
    logic [12:0] pil_index;
    logic [11:0] pil_i;
    logic [11:0] pil_q;
    logic        start_push;
    logic        start_move;
    logic [17:0] start_ref;
    logic [13:0] shadow_k0;
    logic [12:0] shadow_last_index;
    logic        clear;
    logic        rep_valid;
    logic [25:0] rep_phase;
    logic [40:0] rep_slope;
    logic [23:0] rep_power;
    logic [7:0]  rep_count;
    logic [3:0]  rep_flags;

    pilot_unit dut (
        .clk_half          (clk_half),
        .rst_half_n        (rst_half_n),
        .scan_en           (1'b0),
        .pil_valid         (pil_valid),
        .pil_index         (pil_index),
        .pil_i             (pil_i),
        .pil_q             (pil_q),
        .start_push        (start_push),
        .start_move        (start_move),
        .start_ref         (start_ref),
        .shadow_k0         (shadow_k0),
        .shadow_last_index (shadow_last_index),
        .clear             (clear),
        .rep_valid         (rep_valid),
        .rep_phase         (rep_phase),
        .rep_slope         (rep_slope),
        .rep_power         (rep_power),
        .rep_count         (rep_count),
        .rep_flags         (rep_flags)
    );

    initial clk_half = 1'b0;
    always #7.8125 clk_half = ~clk_half;

    // Inputs change 1 ns after an edge, clear of the clock-gate latches
    task automatic next_cycle();
        @(posedge clk_half);
        #1;
    endtask

    // Reference state
    typedef struct {
        longint phase;
        longint slope;
        longint power;
        int     count;
        int     flags;
        int     own_move;
        int     stated_flags;
    } report_t;

    int     memory [2][512];
    int     model_reached [2];
    bit     model_open;
    int     model_previous;
    int     model_ordinal;
    int     model_bank;
    bit     model_bank_valid [2];
    int     model_count;
    int     model_checksum;
    bit     prefix_matched;
    int     complete_count;
    int     complete_checksum;
    int     previous_checksum;
    longint sum_phase;
    longint sum_slope;
    longint sum_power;
    bit     has_entry;
    bit     entry_move;
    int     entry_ref;
    bit     overflow;
    int     queue_ref [$];
    bit     queue_move [$];
    report_t expected [$];
    // Move flag of each closing symbol's own window, and all flags, where a section states them
    int     own_moves [$];
    int     stated [$];

    int checked = 0;
    int errors = 0;
    int own_move_errors = 0;
    int own_move_checked = 0;
    int stated_errors = 0;
    int stated_checked = 0;
    int flag_seen [4];
    int turns_seen [5];
    int saturated_seen = 0;
    int no_previous_seen = 0;
    int latency_half_cycles;

    function automatic longint wrap_signed(input longint value, input int bits);
        longint span;
        span = longint'(1) << bits;
        value = value % span;
        if (value < 0) value += span;
        if (value >= span / 2) value -= span;
        return value;
    endfunction

    task automatic model_close(input bit by_next);
        report_t report;
        int other;
        other = 1 - model_bank;
        report.phase = wrap_signed(sum_phase, 26);
        report.slope = wrap_signed(sum_slope, 41);
        report.power = sum_power % (longint'(1) << 24);
        report.count = model_count % 256;
        report.own_move = own_moves.size() != 0 ? own_moves.pop_front() : -1;
        report.stated_flags = stated.size() != 0 ? stated.pop_front() : -1;
        report.flags = 0;
        if (!model_bank_valid[other]) report.flags |= 1;
        if (model_count % 256 != complete_count || model_checksum != complete_checksum) report.flags |= 2;
        if (model_reached[other] != 0 && !prefix_matched) report.flags |= 2;
        if (!has_entry || entry_move || overflow) report.flags |= 4;
        if (by_next) report.flags |= 8;
        expected.push_back(report);
        if (!by_next) begin
            complete_count = model_count % 256;
            complete_checksum = model_checksum;
        end
        previous_checksum = model_checksum;
        model_reached[model_bank] = model_ordinal;
        model_bank_valid[model_bank] = 1'b1;
        if (has_entry) begin
            void'(queue_ref.pop_front());
            void'(queue_move.pop_front());
        end
        overflow = 1'b0;
        model_open = 1'b0;
        model_bank = other;
        sum_phase = 0;
        sum_slope = 0;
        sum_power = 0;
        model_count = 0;
        model_checksum = 0;
    endtask

    task automatic model_pilot(input int index, input logic [11:0] i_value, input logic [11:0] q_value);
        logic [23:0] cordic;
        int phase;
        int magnitude;
        int previous_phase;
        int step;
        int reference;
        int turns;
        int other;
        longint unwrapped;
        if (model_open && index <= model_previous) model_close(1'b1);
        if (!model_open) begin
            model_open = 1'b1;
            model_ordinal = 0;
            prefix_matched = 1'b0;
            has_entry = queue_ref.size() != 0;
            entry_move = has_entry ? queue_move[0] : 1'b0;
            entry_ref = has_entry ? queue_ref[0] : 0;
        end
        cordic = cordic_reference(i_value, q_value);
        phase = cordic[23:8];
        magnitude = cordic[7:0];
        reference = entry_ref;
        other = 1 - model_bank;

        // Only ordinals that the other bank's last symbol wrote give a step
        unwrapped = 0;
        if (model_ordinal < model_reached[other]) begin
            previous_phase = memory[other][model_ordinal % 512];
            step = int'(wrap_signed(phase - previous_phase, 16));
            turns = (reference - step + 32768) >>> 16;
            unwrapped = step + 65536 * turns;
            turns_seen[turns + 2]++;
            if (unwrapped > 131071 || unwrapped < -131072) saturated_seen++;
            if (unwrapped > 131071) unwrapped = 131071;
            if (unwrapped < -131072) unwrapped = -131072;
        end else begin
            no_previous_seen++;
        end
        memory[model_bank][model_ordinal % 512] = phase;

        sum_phase += unwrapped;
        sum_slope += unwrapped * (2 * index - int'(shadow_k0));
        sum_power += magnitude * magnitude;
        model_count++;
        model_checksum = (model_checksum + index) % 65536;
        model_previous = index;
        model_ordinal++;
        if (model_ordinal == model_reached[other] && model_checksum == previous_checksum) prefix_matched = 1'b1;
        if (index == int'(shadow_last_index)) model_close(1'b0);
    endtask

    // A push into a full queue removes the oldest entry. An open symbol that held it keeps its
    // ref and pops nothing at its close.
    task automatic model_push(input bit move, input int reference);
        if (queue_ref.size() == 5) begin
            void'(queue_ref.pop_front());
            void'(queue_move.pop_front());
            overflow = 1'b1;
            has_entry = 1'b0;
        end
        queue_ref.push_back(reference);
        queue_move.push_back(move);
    endtask

    // Report check
    always @(posedge clk_half) begin
        if (rep_valid) begin
            report_t want;
            if (expected.size() == 0) begin
                errors++;
                $display("report without a close at %0t", $time);
            end else begin
                want = expected.pop_front();
                if (rep_count != 8'(want.count) || rep_flags != 4'(want.flags)) begin
                    errors++;
                    $display("report at %0t: count %0d flags %b, expected %0d %b", $time, rep_count, rep_flags, want.count, 4'(want.flags));
                end
                if (want.own_move >= 0 && rep_flags[2] != want.own_move[0]) begin
                    errors++;
                    own_move_errors++;
                    $display("report at %0t: move flag %b, its own window's %0d", $time, rep_flags[2], want.own_move);
                end
                if (want.stated_flags >= 0 && rep_flags != 4'(want.stated_flags)) begin
                    errors++;
                    stated_errors++;
                    $display("report at %0t: flags %b, the section states %b", $time, rep_flags, 4'(want.stated_flags));
                end
                if (rep_phase != 26'(want.phase) || rep_slope != 41'(want.slope) || rep_power != 24'(want.power)) begin
                    errors++;
                    $display("report at %0t: sums %0d %0d %0d, expected %0d %0d %0d", $time,
                             $signed(rep_phase), $signed(rep_slope), rep_power, want.phase, want.slope, want.power);
                end
                for (int f = 0; f < 4; f++) if (rep_flags[f]) flag_seen[f]++;
                if (want.own_move >= 0) own_move_checked++;
                if (want.stated_flags >= 0) stated_checked++;
            end
            checked++;
        end
    end

    // The write queue must never be full when a pair arrives
    int double_close_seen = 0;

    always @(posedge clk_half) begin
        if (rst_half_n && dut.second_pending) double_close_seen++;
        if (rst_half_n && dut.write_push && !dut.write_accept) begin
            errors++;
            $display("write queue overflow at %0t", $time);
        end
    end

    // Pilot sets: ascending indices with the mode's last index, fixed for all symbols of a mode
    int pilot_set [$];
    int symbol_number;
    int phase_offset [$];
    int steady_i [$];
    int steady_q [$];

    task automatic make_set(input int count, input int last_index);
        int index;
        pilot_set.delete();
        phase_offset.delete();
        steady_i.delete();
        steady_q.delete();
        for (int p = 0; p < count; p++) begin
            steady_i.push_back($urandom_range(0, 3000) - 1500);
            steady_q.push_back($urandom_range(0, 3000) - 1500);
        end
        index = 0;
        for (int p = 0; p < count - 1; p++) begin
            pilot_set.push_back(index);
            phase_offset.push_back($urandom_range(0, 65535));
            index += $urandom_range(1, 2 * last_index / count);
            if (index > last_index - (count - p - 1)) index = last_index - (count - p - 1);
        end
        pilot_set.push_back(last_index);
        phase_offset.push_back($urandom_range(0, 65535));
    endtask

    // One pilot: the carrier turns by a common step each symbol plus a step that grows with k
    task automatic send_pilot(input int p, input int common_step, input int slope_step);
        real angle;
        real amplitude;
        int i_value;
        int q_value;
        angle = 2.0 * 3.14159265358979 * (real'(phase_offset[p]) + real'(symbol_number) * (real'(common_step) + real'(slope_step) * real'(pilot_set[p]) / 1024.0)) / 65536.0;
        amplitude = real'($urandom_range(200, 2000));
        i_value = $rtoi(amplitude * $cos(angle)) + $urandom_range(0, 20) - 10;
        q_value = $rtoi(amplitude * $sin(angle)) + $urandom_range(0, 20) - 10;
        pil_valid <= 1'b1;
        pil_index <= 13'(pilot_set[p]);
        pil_i <= 12'(i_value);
        pil_q <= 12'(q_value);
        model_pilot(pilot_set[p], 12'(i_value), 12'(q_value));
        next_cycle();
        pil_valid <= 1'b0;
        pil_index <= 13'($urandom);
        pil_i <= 12'($urandom);
        pil_q <= 12'($urandom);
    endtask

    task automatic send_stray(input int index);
        pil_valid <= 1'b1;
        pil_index <= 13'(index);
        pil_i <= 12'(500);
        pil_q <= 12'(-300);
        model_pilot(index, 12'(500), 12'(-300));
        next_cycle();
        pil_valid <= 1'b0;
    endtask

    // A symbol that repeats the previous one exactly, so every step is zero
    task automatic steady_symbol();
        for (int p = 0; p < pilot_set.size(); p++) begin
            pil_valid <= 1'b1;
            pil_index <= 13'(pilot_set[p]);
            pil_i <= 12'(steady_i[p]);
            pil_q <= 12'(steady_q[p]);
            model_pilot(pilot_set[p], 12'(steady_i[p]), 12'(steady_q[p]));
            next_cycle();
        end
        pil_valid <= 1'b0;
        symbol_number++;
        idle(8);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) next_cycle();
    endtask

    task automatic push(input bit move, input int reference);
        start_push <= 1'b1;
        start_move <= move;
        start_ref <= 18'(reference);
        model_push(move, reference);
        next_cycle();
        start_push <= 1'b0;
        start_move <= 1'b0;
        start_ref <= 18'($urandom);
    endtask

    // A symbol: pilots back to back or with random gaps, some dropped, then the idle gap
    task automatic symbol(input int gap_max, input int drop_first, input int drop_last, input int common_step, input int slope_step);
        for (int p = 0; p < pilot_set.size(); p++) begin
            if ((p == 0 && drop_first != 0) || (p == pilot_set.size() - 1 && drop_last != 0)) continue;
            send_pilot(p, common_step, slope_step);
            if (gap_max > 0) idle($urandom_range(0, gap_max));
        end
        symbol_number++;
        idle(8);
    endtask

    // The last pilot's latency to rep_valid, in clk_half cycles from its port capture edge
    task automatic measure_latency();
        int p;
        p = pilot_set.size() - 1;
        send_pilot(p, 0, 0);
        latency_half_cycles = 0;
        while (latency_half_cycles < 20) begin
            @(posedge clk_half);
            #1;
            latency_half_cycles++;
            if (rep_valid) break;
        end
    endtask

    initial begin
        int modes [3] = '{45, 89, 177};
        int lasts [3] = '{1704, 3408, 6816};
        int k0s [3] = '{1704, 3408, 6816};
        int references [4] = '{70000, 131071, -131072, -50000};
        bit late_moves [12] = '{0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 0};
        bit stopped_moves [6] = '{0, 0, 0, 1, 0, 0};
        rst_half_n = 1'b0;
        pil_valid = 1'b0;
        pil_index = '0;
        pil_i = '0;
        pil_q = '0;
        start_push = 1'b0;
        start_move = 1'b0;
        start_ref = '0;
        clear = 1'b0;
        model_open = 1'b0;
        model_previous = 0;
        model_bank = 0;
        model_bank_valid = '{1'b0, 1'b0};
        model_count = 0;
        model_checksum = 0;
        prefix_matched = 1'b0;
        complete_count = 0;
        complete_checksum = 0;
        previous_checksum = 0;
        sum_phase = 0;
        sum_slope = 0;
        sum_power = 0;
        has_entry = 1'b0;
        entry_move = 1'b0;
        entry_ref = 0;
        overflow = 1'b0;
        symbol_number = 0;
        model_reached = '{0, 0};
        repeat (4) next_cycle();
        rst_half_n <= 1'b1;
        idle(3);

        for (int mode = 0; mode < 3; mode++) begin
            shadow_k0 = 14'(k0s[mode]);
            shadow_last_index = 13'(lasts[mode]);
            make_set(modes[mode], lasts[mode]);
            clear <= 1'b1;
            model_bank_valid = '{1'b0, 1'b0};
            model_reached = '{0, 0};
            idle(1);
            clear <= 1'b0;
            idle(2);

            // Back to back with the eight-cycle gap, two windows ahead in the queue
            push(1'b0, 300);
            idle(3);
            push(1'b0, 300);
            idle(3);
            for (int n = 0; n < 5; n++) begin
                symbol(0, 0, 0, 300, 7);
                push(1'b0, 300);
                idle(3);
            end

            // Random gaps, steps near half a turn and references that need two turns
            for (int n = 0; n < 4; n++) begin
                symbol(3, 0, 0, 32000 + 200 * n, 30);
                push(n == 1, references[n]);
                idle(3);
            end

            // Dropped first pilot, then dropped last pilot back to back with the next symbol
            symbol(0, 1, 0, 300, 7);
            push(1'b0, 300);
            idle(3);
            symbol(0, 0, 1, 300, 7);
            push(1'b0, 300);
            idle(3);
            symbol(0, 0, 0, 300, 7);
            push(1'b0, 300);
            idle(3);
            symbol(0, 0, 0, 300, 7);
            push(1'b0, 300);
            idle(3);

            // A missing last pilot between complete symbols costs only the partial report. When
            // the partial symbol also lacks its first pilot, its ordinals hold other carriers,
            // so the next report is flagged too.
            stated.push_back(4'b1010);
            symbol(0, 0, 1, 300, 7);
            push(1'b0, 300);
            idle(3);
            stated.push_back(4'b0000);
            symbol(0, 0, 0, 300, 7);
            push(1'b0, 300);
            idle(3);
            stated.push_back(4'b1010);
            symbol(0, 1, 1, 300, 7);
            push(1'b0, 300);
            idle(3);
            stated.push_back(4'b0010);
            symbol(0, 0, 0, 300, 7);
            push(1'b0, 300);
            idle(3);
            stated.push_back(4'b0000);
            symbol(0, 0, 0, 300, 7);
            push(1'b0, 300);
            idle(3);

            // Mode change in mid-symbol
            for (int p = 0; p < 10; p++) send_pilot(p, 300, 7);
            idle(3);
            clear <= 1'b1;
            model_bank_valid = '{1'b0, 1'b0};
            model_reached = '{0, 0};
            idle(1);
            clear <= 1'b0;
            idle(3);
            for (int p = 10; p < pilot_set.size(); p++) send_pilot(p, 300, 7);
            symbol_number++;
            idle(8);
            push(1'b0, 300);
            idle(3);

            // A stray index above the last one keeps the symbol open, so the last pilot alone
            // then closes it and itself: two reports from one pilot
            for (int p = 0; p < pilot_set.size() - 1; p++) send_pilot(p, 300, 7);
            send_stray(pilot_set[pilot_set.size() - 1] + 5);
            symbol_number++;
            idle(8);
            push(1'b0, 300);
            idle(3);
            send_pilot(pilot_set.size() - 1, 300, 7);
            idle(10);
            push(1'b0, 300);
            idle(3);
            symbol(0, 0, 0, 300, 7);
            push(1'b0, 300);
            idle(3);

            // Late FFT: four windows start before the first symbol returns, and window 4 lacks
            // its last pilot, so its symbol is still open at the push of window 8. Every report
            // must carry its own window's move flag.
            while (queue_ref.size() != 0) symbol(1, 0, 0, 300, 7);
            for (int w = 0; w < 4; w++) begin
                push(late_moves[w], 300 + w);
                idle(3);
            end
            for (int w = 0; w < 12; w++) begin
                own_moves.push_back(late_moves[w]);
                symbol(0, 0, w == 4, 300, 7);
                if (w + 4 < 12) begin
                    push(late_moves[w + 4], 300 + w + 4);
                    idle(3);
                end
            end

            // Stopped pilot stream: six windows start while a symbol is open. The sixth push
            // removes the open symbol's entry and flags its report, and the five symbols that
            // follow meet their own windows.
            push(1'b0, 300);
            idle(3);
            for (int p = 0; p < 10; p++) send_pilot(p, 300, 7);
            for (int w = 1; w < 6; w++) begin
                push(stopped_moves[w], 300 + w);
                idle(3);
            end
            own_moves.push_back(1);
            for (int p = 10; p < pilot_set.size(); p++) send_pilot(p, 300, 7);
            symbol_number++;
            idle(8);
            for (int w = 1; w < 6; w++) begin
                own_moves.push_back(stopped_moves[w]);
                symbol(1, 0, 0, 300, 7);
            end

            // Six windows start with no symbol open: the sixth push removes the oldest entry,
            // and the next report is flagged
            for (int w = 0; w < 6; w++) begin
                push(stopped_moves[w], 400 + w);
                idle(3);
            end
            own_moves.push_back(1);
            for (int w = 2; w < 6; w++) own_moves.push_back(stopped_moves[w]);
            for (int w = 1; w < 6; w++) symbol(1, 0, 0, 300, 7);
            if (queue_ref.size() != 0) begin
                errors++;
                $display("bench: %0d queue entries left after the stopped stream", queue_ref.size());
            end

            // Latency of a one-pilot symbol's report
            measure_latency();
            idle(10);

            // Zero steps against references at the rounding and saturation boundaries
            push(1'b0, 300);
            idle(3);
            push(1'b0, -32768);
            idle(3);
            push(1'b0, 32768);
            idle(3);
            steady_symbol();
            push(1'b0, 131071);
            idle(3);
            steady_symbol();
            push(1'b0, -131072);
            idle(3);
            steady_symbol();
            push(1'b0, 300);
            idle(3);
            steady_symbol();
            steady_symbol();
        end

        idle(20);
        if (latency_half_cycles != 5) begin
            errors++;
            $display("latency %0d clk_half cycles, expected 5", latency_half_cycles);
        end
        $display("reports %0d, flags seen %0d %0d %0d %0d, turns seen %0d %0d %0d %0d %0d, saturated %0d, pilots without a previous phase %0d, double closes %0d, latency %0d, own move flags %0d (%0d wrong), stated flags %0d (%0d wrong)",
                 checked, flag_seen[0], flag_seen[1], flag_seen[2], flag_seen[3],
                 turns_seen[0], turns_seen[1], turns_seen[2], turns_seen[3], turns_seen[4], saturated_seen, no_previous_seen, double_close_seen, latency_half_cycles,
                 own_move_checked, own_move_errors, stated_checked, stated_errors);
        if (errors == 0 && expected.size() == 0 && checked >= 90 && flag_seen[0] >= 6 && flag_seen[1] >= 9 && flag_seen[2] >= 6 && flag_seen[3] >= 6
            && own_move_checked == 3 * 23 && stated_checked == 3 * 5) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors, %0d reports left", errors, expected.size());
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #100ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
