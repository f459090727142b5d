// Replays the model's correlator vectors through cp_correlator and compares every metric
module correlator_vectors_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clk_half;
    logic        rst_half_n;
    logic        in_valid;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        in_keep;
    logic        in_flag;
    logic [1:0]  shadow_fft_mode;
    logic [1:0]  shadow_guard;
    logic [2:0]  shadow_cp_shift;
    logic        clear;
    logic        cp_valid;
    logic [19:0] cp_i;
    logic [19:0] cp_q;
    logic        cp_full;
    logic        cp_mark;

    cp_correlator dut (
        .clk_half        (clk_half),
        .rst_half_n      (rst_half_n),
        .scan_en         (1'b0),
        .in_valid        (in_valid),
        .in_i            (in_i),
        .in_q            (in_q),
        .in_keep         (in_keep),
        .in_start        (1'b0),
        .in_flag         (in_flag),
        .shadow_fft_mode (shadow_fft_mode),
        .shadow_guard    (shadow_guard),
        .shadow_cp_shift (shadow_cp_shift),
        .clear           (clear),
        .cp_valid        (cp_valid),
        .cp_i            (cp_i),
        .cp_q            (cp_q),
        .cp_full         (cp_full),
        .cp_mark         (cp_mark)
    );

    initial clk_half = 1'b0;
    always #7.8125 clk_half = ~clk_half;

    task automatic next_cycle();
        @(posedge clk_half);
        #1;
    endtask

    logic [40:0] expected [$];
    int checked = 0;
    int errors = 0;
    int full_seen = 0;

    always @(posedge clk_half) begin
        if (cp_valid) begin
            logic [40:0] want;
            if (expected.size() == 0) begin
                errors++;
                $display("metric without a sample");
            end else begin
                want = expected.pop_front();
                if ({cp_i, cp_q, cp_full} !== want || cp_mark !== 1'b0) begin
                    errors++;
                    if (errors < 10) begin
                        $display("metric %0d: got %0d %0d full %0d, expected %0d %0d full %0d", checked,
                                 $signed(cp_i), $signed(cp_q), cp_full,
                                 $signed(want[40:21]), $signed(want[20:1]), want[0]);
                    end
                end
                if (cp_full) full_seen++;
            end
            checked++;
        end
    end

    function automatic int find(input string text, input string pattern);
        for (int i = 0; i + pattern.len() <= text.len(); i++) begin
            if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
        end
        return -1;
    endfunction

    // One file: configuration from its header, one kept sample a line, a skipped output between
    task automatic replay(input string name, output int samples);
        int    file;
        string line;
        int    position;
        int    useful;
        int    guard;
        int    cp_shift;
        int    clear_value;
        int    i_value;
        int    q_value;
        int    flag_value;
        int    sum_i;
        int    sum_q;
        int    full_value;
        samples = 0;
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("cannot open %s", name);
            errors++;
            return;
        end
        void'($fgets(line, file));
        position = find(line, "N ");
        if (position < 0 || $sscanf(line.substr(position, line.len() - 1), "N %d G %d cp_shift %d", useful, guard, cp_shift) != 3) begin
            $display("no configuration in the header of %s", name);
            errors++;
            return;
        end
        shadow_fft_mode = (useful == 2048) ? 2'd0 : (useful == 4096) ? 2'd1 : 2'd2;
        shadow_guard = (useful / guard == 32) ? 2'd0 : (useful / guard == 16) ? 2'd1 : (useful / guard == 8) ? 2'd2 : 2'd3;
        shadow_cp_shift = 3'(cp_shift);
        while ($fgets(line, file) != 0) begin
            if ($sscanf(line, "%d %d %d %d %d %d %d", clear_value, i_value, q_value, flag_value, sum_i, sum_q, full_value) != 7) continue;
            expected.push_back({20'(sum_i), 20'(sum_q), 1'(full_value)});
            in_valid <= 1'b1;
            in_keep <= 1'b1;
            in_i <= 12'(i_value);
            in_q <= 12'(q_value);
            in_flag <= 1'(flag_value);
            next_cycle();
            in_valid <= 1'b0;
            next_cycle();

            // The shadow's change pulse meets the sample one stage in
            clear <= 1'(clear_value);
            next_cycle();
            clear <= 1'b0;
            repeat ($urandom_range(0, 2)) next_cycle();

            in_valid <= 1'b1;
            in_keep <= 1'b0;
            in_i <= 12'($urandom);
            in_q <= 12'($urandom);
            next_cycle();
            in_valid <= 1'b0;
            repeat ($urandom_range(1, 3)) next_cycle();
            samples++;
        end
        $fclose(file);
        repeat (10) next_cycle();
    endtask

    initial begin
        int guard_start_samples;
        int mid_symbol_samples;
        rst_half_n = 1'b0;
        in_valid = 1'b0;
        in_i = '0;
        in_q = '0;
        in_keep = 1'b0;
        in_flag = 1'b0;
        clear = 1'b0;
        shadow_fft_mode = 2'd0;
        shadow_guard = 2'd0;
        shadow_cp_shift = 3'd4;
        repeat (4) next_cycle();
        rst_half_n <= 1'b1;
        repeat (3) next_cycle();

        replay("tests/cases/correlator_guard_start.txt", guard_start_samples);
        replay("tests/cases/correlator_mid_symbol.txt", mid_symbol_samples);

        if (errors == 0 && expected.size() == 0 && guard_start_samples == 6600 && mid_symbol_samples == 5504 && full_seen > 1000) begin
            $display("checked %0d metrics from the model, %0d full", checked, full_seen);
            $display("BENCH PASS");
        end else begin
            $display("checked %0d metrics, %0d full, %0d errors, %0d left, samples %0d %0d", checked, full_seen, errors,
                     expected.size(), guard_start_samples, mid_symbol_samples);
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
