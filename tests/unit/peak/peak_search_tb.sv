// Unit bench for peak_search: every cycle against a reference of the window rules
`timescale 1ns / 1ps
module peak_search_tb;

    localparam int BRANCHES = 4;
    localparam int STAGE = 7;
    localparam int DECISION = 19;

    logic               clk_core;
    logic               rst_core_n;
    logic [3:0]         cp_valid;
    logic [79:0]        cp_i_all;
    logic [79:0]        cp_q_all;
    logic [3:0]         cp_full;
    logic [3:0]         cp_mark;
    logic [1:0]         fft_mode;
    logic [1:0]         guard;
    logic [11:0]        backoff;
    logic               hold_window;
    logic               mode_changed;
    logic               move_req;
    logic signed [13:0] move_d;
    logic signed [17:0] ref_step;
    logic        [15:0] cp_angle;
    logic        [15:0] frame_d;
    logic               window_set;

    peak_search dut (.*);

    initial clk_core = 1'b0;
    always #3.90625 clk_core = ~clk_core;

    typedef struct {
        int     decide_cycle;
        int     offset;
        int     angle;
        bit     deciding;
    } frame_t;

    // Reference frame state
    bit       in_frame;
    bit       complete;
    bit       discard;
    bit       placed;
    bit       after_move;
    bit       closing_after_move;
    int       previous_d;
    longint   best_metric;
    int       best_index;
    longint   best_i;
    longint   best_q;
    int       index;
    frame_t   decisions [$];

    // Reference outputs
    bit       ref_move;
    int       ref_move_d;
    int       ref_step_value;
    int       ref_angle;
    int       ref_frame_d;
    bit       ref_window_set;

    int       cycle;
    int       errors;
    int       moves;
    int       frames;
    int       decided_count;

    function automatic int cordic_phase(input int x_value, input int y_value);
        int angle [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
        int x;
        int y;
        int z;
        int next_x;
        x = x_value * 4;
        y = y_value * 4;
        z = 0;
        if (x < 0) begin
            x = -x;
            y = -y;
            z = 32768;
        end
        for (int i = 0; i < 14; i++) begin
            if (y >= 0) begin
                next_x = x + (y >>> i);
                y = y - (x >>> i);
                z = z + angle[i];
            end else begin
                next_x = x - (y >>> i);
                y = y + (x >>> i);
                z = z - angle[i];
            end
            x = next_x;
        end
        z = z & 65535;
        if (z >= 32768) z = z - 65536;
        return z;
    endfunction

    function automatic int bit_length(input longint value);
        int length;
        length = 0;
        for (int i = 0; i < 63; i++) begin
            if (value[i]) length = i + 1;
        end
        return length;
    endfunction

    function automatic longint magnitude(input longint value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic int useful();
        return (fft_mode == 2'd0) ? 2048 : (fft_mode == 2'd1) ? 4096 : 8192;
    endfunction

    function automatic int symbol();
        return useful() + (useful() >> (5 - guard));
    endfunction

    function automatic int guard_samples();
        return useful() >> (5 - guard);
    endfunction

    // Offset d of a peak at index j in the present mode, wrapped into [-G, N)
    function automatic int offset_of(input int j);
        int value;
        value = j - (useful() - 1) - int'(backoff) + guard_samples();
        value = value % symbol();
        if (value < 0) value += symbol();
        return value - guard_samples();
    endfunction

    // The frame's end, from the specification's rules
    function automatic frame_t close_frame(input int c);
        frame_t f;
        int     shift;
        longint larger;
        f.offset = offset_of(best_index);
        larger = magnitude(best_i) > magnitude(best_q) ? magnitude(best_i) : magnitude(best_q);
        shift = bit_length(larger) - 11;
        if (shift < 0) shift = 0;
        f.angle = cordic_phase(int'(best_i >>> shift), int'(best_q >>> shift));
        f.decide_cycle = c + DECISION - STAGE - 1;
        f.deciding = !after_move;
        return f;
    endfunction

    // A kept sample as the frame logic sees it, STAGE cycles after its valid
    typedef struct {
        int     stage_cycle;
        longint metric;
        longint sum_i;
        longint sum_q;
        bit     full;
        bit     mark;
    } kept_t;

    kept_t    kept [$];

    // Reference for one cycle: the inputs of cycle c give the outputs seen in cycle c + 1
    task automatic reference_cycle(input int c);
        bit mark_now;
        ref_move = 1'b0;
        mark_now = 1'b0;
        if (cp_valid != 4'd0) begin
            kept_t k;
            k.metric = 0;
            k.sum_i = 0;
            k.sum_q = 0;
            for (int b = 0; b < BRANCHES; b++) begin
                longint pi;
                longint pq;
                longint larger;
                longint smaller;
                pi = longint'($signed(cp_i_all[20*b +: 20]));
                pq = longint'($signed(cp_q_all[20*b +: 20]));
                larger = magnitude(pi) > magnitude(pq) ? magnitude(pi) : magnitude(pq);
                smaller = magnitude(pi) > magnitude(pq) ? magnitude(pq) : magnitude(pi);
                k.metric += larger + (smaller >> 1);
                k.sum_i += pi;
                k.sum_q += pq;
            end
            k.full = &cp_full;
            k.mark = |(cp_valid & cp_mark);
            k.stage_cycle = c + STAGE;
            kept.push_back(k);
        end
        if (mode_changed) begin
            decisions.delete();
        end
        if (kept.size() != 0 && kept[0].stage_cycle == c) begin
            kept_t k;
            k = kept.pop_front();
            if (k.mark) begin
                mark_now = 1'b1;
                if (in_frame && !discard && !mode_changed) begin
                    if (complete) begin
                        decisions.push_back(close_frame(c));
                        frames++;
                    end
                    after_move = 1'b0;
                end
                in_frame = 1'b1;
                discard = 1'b0;
                index = 0;
                complete = 1'b1;
            end
            if (in_frame) begin
                complete &= k.full;
                if (index == 0 || k.metric > best_metric) begin
                    best_metric = k.metric;
                    best_index = index;
                    best_i = k.sum_i;
                    best_q = k.sum_q;
                end
                if (index < 32767) index++;
            end
        end
        if (mode_changed) begin
            if (!mark_now) discard = 1'b1;
            ref_window_set = 1'b0;
            after_move = 1'b0;
            previous_d = 0;
        end
        if (decisions.size() != 0 && decisions[0].decide_cycle == c) begin
            frame_t f;
            bit     move;
            f = decisions.pop_front();
            move = 1'b0;
            if ($test$plusargs("trace")) $display("cycle %0d: frame d %0d angle %0d deciding %b, previous d %0d, set %b, hold %b", c, f.offset, f.angle, f.deciding, previous_d, ref_window_set, hold_window);
            decided_count++;
            ref_step_value = f.angle + (f.angle >>> (5 - guard));
            ref_angle = f.angle;
            ref_frame_d = f.offset;
            if (f.deciding && !hold_window) begin
                if (!ref_window_set) begin
                    move = f.offset != 0;
                end else begin
                    move = (f.offset > 1 || f.offset < -1) && (previous_d > 1 || previous_d < -1)
                         && ((f.offset < 0) == (previous_d < 0));
                end
                ref_window_set = 1'b1;
            end
            if (f.deciding) previous_d = move ? 0 : f.offset;
            if (move) begin
                ref_move = 1'b1;
                ref_move_d = f.offset;
                after_move = 1'b1;
            end
        end
    endtask

    task automatic check(input int c);
        if (move_req !== ref_move || (ref_move && move_d !== 14'(ref_move_d)) || ref_step !== 18'(ref_step_value)
            || cp_angle !== 16'(ref_angle) || frame_d !== 16'(ref_frame_d) || window_set !== ref_window_set) begin
            errors++;
            if (errors <= 10) begin
                $display("cycle %0d: move %b d %0d step %0d angle %0d frame_d %0d set %b, expected move %b d %0d step %0d angle %0d frame_d %0d set %b",
                         c, move_req, move_d, ref_step, $signed(cp_angle), $signed(frame_d), window_set,
                         ref_move, ref_move_d, ref_step_value, ref_angle, ref_frame_d, ref_window_set);
            end
        end
        if (move_req) moves++;
    endtask

    task automatic step_cycle();
        reference_cycle(cycle);
        @(posedge clk_core);
        #1;
        cycle++;
        check(cycle);
        cp_valid = '0;
        cp_mark = '0;
        mode_changed = 1'b0;
    endtask

    task automatic idle(input int cycles);
        for (int n = 0; n < cycles; n++) step_cycle();
    endtask

    // One kept sample, then the idle cycles up to the next one (at least eight cycles apart)
    task automatic sample(input longint values [8], input bit [3:0] full, input bit mark, input int spacing);
        cp_valid = 4'hF;
        cp_full = full;
        cp_mark = mark ? 4'hF : 4'h0;
        for (int b = 0; b < BRANCHES; b++) begin
            cp_i_all[20*b +: 20] = 20'(values[2*b]);
            cp_q_all[20*b +: 20] = 20'(values[2*b+1]);
        end
        step_cycle();
        idle(spacing - 1);
    endtask

    function automatic longint noise(input int bits);
        longint value;
        value = longint'($urandom_range(0, (1 << bits) - 1)) - longint'(1 << (bits - 1));
        return value;
    endfunction

    task automatic noise_sample(input bit mark, input bit [3:0] full);
        longint values [8];
        for (int k = 0; k < 8; k++) values[k] = noise(10);
        sample(values, full, mark, $urandom_range(8, 12));
    endtask

    // A frame of a given length whose largest metric lies at peak, with the given sum; hold sets
    // HOLD_WINDOW over the first samples, where the previous frame is decided
    task automatic frame(input int length, input int peak, input longint peak_value, input bit all_full,
                         input bit hold = 1'b0);
        for (int j = 0; j < length; j++) begin
            hold_window = hold && j < 4;
            if (j == peak) begin
                longint values [8];
                for (int k = 0; k < 8; k++) values[k] = peak_value + noise(6) * (k + 1);
                sample(values, all_full ? 4'hF : 4'h7, j == 0, 8);
            end else begin
                noise_sample(j == 0, all_full ? 4'hF : 4'($urandom) & 4'hB);
            end
        end
    endtask

    function automatic longint random_extreme();
        case ($urandom_range(0, 5))
            0: return -(64'sd1 <<< 19);
            1: return (64'sd1 <<< 19) - 1;
            2: return noise(20);
            3: return noise(4);
            default: return noise($urandom_range(12, 19));
        endcase
    endfunction

    task automatic expect_move(input bit moved, input int d, input string what);
        idle(DECISION + 2);
        if (moves != (moved ? 1 : 0) || (moved && move_d != 14'(d)) || $signed(frame_d) != d) begin
            errors++;
            $display("%s: %0d moves, d %0d, frame_d %0d, expected move %b d %0d", what, moves, move_d, $signed(frame_d), moved, d);
        end
        moves = 0;
    endtask

    // Closes the open frame by a mark that starts an incomplete frame of two samples, so that
    // the next mark comes after the decision, as it does with frames of real length
    task automatic close();
        noise_sample(1'b1, 4'h0);
        noise_sample(1'b0, 4'h0);
    endtask

    // Checks the decision of the frame before the one just run
    task automatic decided(input bit moved, input int d, input string what);
        if (moves != (moved ? 1 : 0) || (moved && move_d != 14'(d)) || $signed(frame_d) != d) begin
            errors++;
            $display("%s: %0d moves, d %0d, frame_d %0d, expected move %b d %0d", what, moves, move_d, $signed(frame_d), moved, d);
        end
        moves = 0;
    endtask

    // Reset of the design and of the reference
    task automatic restart();
        rst_core_n = 1'b0;
        repeat (3) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
        in_frame = 1'b0;
        complete = 1'b0;
        discard = 1'b0;
        after_move = 1'b0;
        previous_d = 0;
        index = 0;
        kept.delete();
        decisions.delete();
        ref_move = 1'b0;
        ref_move_d = 0;
        ref_step_value = 0;
        ref_angle = 0;
        ref_frame_d = 0;
        ref_window_set = 1'b0;
        moves = 0;
        idle(3);
    endtask

    // The reference model's vectors: settings, runs of identical kept samples, and the result of
    // every mark that ends a frame. Settings wait until the last decision is out, since the hold
    // is taken at the decision here and at the closing sample in the model.
    task automatic replay_vectors(input string path);
        int    file;
        int    lines;
        int    results;
        int    count;
        string text;
        int    field [12];
        file = $fopen(path, "r");
        if (file == 0) begin
            errors++;
            $display("no vectors at %s", path);
            return;
        end
        restart();
        lines = 0;
        results = 0;
        while ($fgets(text, file)) begin
            if (text.len() == 0 || text[0] == "#") continue;
            count = $sscanf(text, "%d %d %d %d %d %d %d %d %d %d %d %d", field[0], field[1], field[2], field[3],
                            field[4], field[5], field[6], field[7], field[8], field[9], field[10], field[11]);
            lines++;
            if (count != 12) begin
                errors++;
                $display("%s line %0d: %0d fields", path, lines, count);
                break;
            end
            if (field[0] == 0) begin
                idle(DECISION + 2);
                fft_mode = 2'(field[1]);
                guard = 2'(field[2]);
                backoff = 12'(field[3]);
                hold_window = field[4][0];
                if (field[5] != 0) begin
                    mode_changed = 1'b1;
                    step_cycle();
                end
                moves = 0;
            end else if (field[0] == 1) begin
                longint values [8];
                for (int k = 0; k < 8; k++) values[k] = longint'(field[4 + k]);
                for (int n = 0; n < field[1]; n++) sample(values, 4'(field[2]), field[3][0], 8);
            end else begin
                idle(DECISION + 2);
                results++;
                if (moves != (field[4] != 0 ? 1 : 0) || (field[4] != 0 && move_d != 14'(field[4])) || window_set != field[5][0]
                    || (field[7] != 0 && ($signed(frame_d) != field[1] || $signed(cp_angle) != field[2] || ref_step != 18'(field[3])))) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("%s line %0d: d %0d angle %0d ref %0d moves %0d (%0d) set %b, expected %0d %0d %0d %0d %0d",
                                 path, lines, $signed(frame_d), $signed(cp_angle), ref_step, moves, move_d, window_set,
                                 field[1], field[2], field[3], field[4], field[5]);
                    end
                end
                moves = 0;
            end
        end
        $fclose(file);
        $display("%s: %0d lines, %0d frame ends", path, lines, results);
        if (results == 0) errors++;
    endtask

    string vector_folder;

    initial begin
        rst_core_n = 1'b0;
        cp_valid = '0;
        cp_i_all = '0;
        cp_q_all = '0;
        cp_full = '0;
        cp_mark = '0;
        fft_mode = 2'd0;
        guard = 2'd0;
        backoff = 12'd4;
        hold_window = 1'b0;
        mode_changed = 1'b0;
        in_frame = 1'b0;
        complete = 1'b0;
        discard = 1'b0;
        after_move = 1'b0;
        previous_d = 0;
        index = 0;
        ref_move = 1'b0;
        ref_move_d = 0;
        ref_step_value = 0;
        ref_angle = 0;
        ref_frame_d = 0;
        ref_window_set = 1'b0;
        cycle = 0;
        errors = 0;
        moves = 0;
        frames = 0;
        decided_count = 0;
        repeat (3) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
        idle(3);

        if (!$value$plusargs("vectors=%s", vector_folder)) vector_folder = "tests/cases";
        replay_vectors({vector_folder, "/peak_search_rules.txt"});
        replay_vectors({vector_folder, "/peak_search_random.txt"});
        restart();
        fft_mode = 2'd0;
        guard = 2'd0;
        backoff = 12'd4;
        hold_window = 1'b0;

        // Samples before the first mark belong to no frame
        for (int n = 0; n < 20; n++) noise_sample(1'b0, 4'hF);

        // With N = 2048, G = 64 and BACKOFF = 4 a peak at j gives d = j - 2051 within [-64, 2048).
        // Frames run back to back, and each frame's decision is checked after the next one.
        frame(2112, 2051, 64'sd20000, 1'b1);
        frame(2112, 2081, 64'sd30000, 1'b1);
        decided(1'b0, 0, "first frame at d = 0 places the window without a move");
        if (!window_set) begin
            errors++;
            $display("window not set after the first frame");
        end
        frame(2112, 2061, -64'sd30000, 1'b1);
        decided(1'b0, 30, "previous offset 0");
        frame(2112, 2061, 64'sd30000, 1'b1);
        decided(1'b1, 10, "two late frames");
        frame(2112, 2071, 64'sd30000, 1'b1);
        decided(1'b0, 10, "frame after a move");
        frame(2112, 2052, 64'sd30000, 1'b1);
        decided(1'b0, 20, "no previous offset after a move");
        frame(2112, 2071, 64'sd30000, 1'b1);
        decided(1'b0, 1, "d = 1 in the dead zone");
        frame(2112, 2081, 64'sd5000, 1'b1);
        decided(1'b0, 20, "previous offset 1 in the dead zone");
        frame(2112, 2031, 64'sd5000, 1'b1, 1'b1);
        decided(1'b0, 30, "HOLD_WINDOW");
        frame(2112, 2041, 64'sd5000, 1'b1);
        decided(1'b0, -20, "sign against the held frame");
        frame(2112, 2041, 64'sd5000, 1'b0);
        decided(1'b1, -10, "two early frames");
        frame(2112, 2036, 64'sd5000, 1'b1);
        decided(1'b0, -10, "incomplete frame after a move");
        frame(3200, 1987, 64'sd5000, 1'b1);
        decided(1'b0, -15, "no previous offset after the incomplete frame");
        frame(3200, 1986, 64'sd5000, 1'b1);
        decided(1'b1, -64, "lower end of the wrap");
        frame(3200, 1986, 64'sd5000, 1'b1);
        decided(1'b0, 2047, "upper end of the wrap, after a move");
        frame(100, 0, 64'sd5000, 1'b1);
        decided(1'b0, 2047, "upper end of the wrap");

        // The first largest metric wins over a later equal one (sums of 4e5 + 4e5 j against 2e5 + 4e5 j)
        for (int j = 0; j < 50; j++) begin
            longint values [8];
            for (int k = 0; k < 8; k++) values[k] = (j == 5 || j == 30) ? 64'sd100000 : 64'sd10;
            if (j == 30) values[0] = -64'sd100000;
            sample(values, 4'hF, j == 0, 8);
        end
        decided(1'b1, 61, "peak on the mark");
        close();
        idle(DECISION + 2);
        decided(1'b0, 66, "tie, after a move");
        if ($signed(cp_angle) != cordic_phase(400000 >>> 8, 400000 >>> 8)) begin
            errors++;
            $display("tie: angle %0d, expected that of the first peak", $signed(cp_angle));
        end

        // A mode change discards the open frame, and the next complete frame moves at once
        frame(200, 50, 64'sd20000, 1'b1);
        fft_mode = 2'd1;
        guard = 2'd2;
        mode_changed = 1'b1;
        step_cycle();
        for (int n = 0; n < 10; n++) noise_sample(1'b0, 4'hF);
        close();
        idle(DECISION + 2);
        if (window_set) begin
            errors++;
            $display("window still set after a mode change");
        end
        moves = 0;
        frame(600, 300, 64'sd20000, 1'b1);
        close();
        expect_move(1'b1, offset_of(300), "first frame after a mode change");

        // A mode change from just before the closing mark reaches the frame logic up to the
        // frame's decision drops the frame
        for (int delay = 1; delay < DECISION; delay++) begin
            longint values [8];
            frame(100, 40, 64'sd20000, 1'b1);
            for (int k = 0; k < 8; k++) values[k] = noise(10);
            cp_valid = 4'hF;
            cp_full = 4'h0;
            cp_mark = 4'hF;
            for (int b = 0; b < BRANCHES; b++) begin
                cp_i_all[20*b +: 20] = 20'(values[2*b]);
                cp_q_all[20*b +: 20] = 20'(values[2*b+1]);
            end
            step_cycle();
            idle(delay - 1);
            mode_changed = 1'b1;
            step_cycle();
            idle(DECISION + 4);
            if (moves != 0) begin
                errors++;
                $display("mode change %0d cycles after the mark: %0d moves", delay, moves);
            end
            moves = 0;
        end

        // The longest frame of 8K with G = N/4, after a move by N - 1
        fft_mode = 2'd2;
        guard = 2'd3;
        mode_changed = 1'b1;
        step_cycle();
        frame(18431, 18400, 64'sd20000, 1'b1);
        close();
        expect_move(1'b1, offset_of(18400), "peak late in the longest frame");

        // Random frames: lengths, peaks, values, modes, holds and mode changes
        for (int n = 0; n < 400; n++) begin
            int length;
            bit incomplete;
            length = $urandom_range(0, 3) == 0 ? $urandom_range(2, 60) : $urandom_range(100, 700);
            if ($urandom_range(0, 40) == 0) length = $urandom_range(2000, 11000);
            backoff = ($urandom_range(0, 3) == 0) ? 12'($urandom) : 12'($urandom_range(0, 40));
            incomplete = $urandom_range(0, 4) == 0;
            for (int j = 0; j < length; j++) begin
                longint values [8];
                bit [3:0] full;
                for (int k = 0; k < 8; k++) values[k] = ($urandom_range(0, 9) == 0) ? random_extreme() : noise(8);
                full = (incomplete && $urandom_range(0, 9) == 0) ? 4'($urandom) : 4'hF;
                sample(values, full, j == 0, $urandom_range(8, 11));
            end
            if ($urandom_range(0, 4) == 0) hold_window = !hold_window;
            if ($urandom_range(0, 15) == 0) begin
                idle(DECISION + 4);
                fft_mode = 2'($urandom);
                guard = 2'($urandom);
                mode_changed = 1'b1;
                step_cycle();
                idle(8);
            end
        end
        close();
        idle(DECISION + 4);

        $display("%0d cycles, %0d frames decided", cycle, decided_count);
        if (errors == 0 && decided_count > 250) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
