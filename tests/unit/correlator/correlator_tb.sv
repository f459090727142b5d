// Unit bench for cp_correlator with the configuration shadow, against the moving-sum recurrence
module correlator_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clk_half;
    logic        rst_half_n;
    logic        in_valid;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        in_keep;
    logic        in_start;
    logic        in_flag;
    logic [1:0]  conf_fft_mode;
    logic [1:0]  conf_guard;
    logic [2:0]  conf_cp_shift;
    logic [1:0]  shadow_fft_mode;
    logic [1:0]  shadow_guard;
    logic [2:0]  shadow_cp_shift;
    logic [13:0] shadow_k0;
    logic [12:0] shadow_last_index;
    logic        changed;
    logic        cp_valid;
    logic [19:0] cp_i;
    logic [19:0] cp_q;
    logic        cp_full;
    logic        cp_mark;

    // Window start as the partition forms it: captured beside the correlator's own input
    logic start_valid_capture;
    logic start_flag_capture;
    logic window_start;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            start_valid_capture <= 1'b0;
            start_flag_capture <= 1'b0;
        end else begin
            start_valid_capture <= in_valid;
            start_flag_capture <= in_start;
        end
    end

    assign window_start = start_valid_capture && start_flag_capture;

    conf_shadow u_shadow (
        .clk_half          (clk_half),
        .rst_half_n        (rst_half_n),
        .load              (window_start),
        .conf_fft_mode     (conf_fft_mode),
        .conf_guard        (conf_guard),
        .conf_cp_shift     (conf_cp_shift),
        .conf_k0           (14'd1704),
        .conf_last_index   (13'd1704),
        .shadow_fft_mode   (shadow_fft_mode),
        .shadow_guard      (shadow_guard),
        .shadow_cp_shift   (shadow_cp_shift),
        .shadow_k0         (shadow_k0),
        .shadow_last_index (shadow_last_index),
        .changed           (changed)
    );

    cp_correlator dut (
        .clk_half        (clk_half),
        .rst_half_n      (rst_half_n),
        .scan_en         (1'b0),
        .in_valid        (in_valid),
        .in_i            (in_i),
        .in_q            (in_q),
        .in_keep         (in_keep),
        .in_start        (in_start),
        .in_flag         (in_flag),
        .shadow_fft_mode (shadow_fft_mode),
        .shadow_guard    (shadow_guard),
        .shadow_cp_shift (shadow_cp_shift),
        .clear           (changed),
        .cp_valid        (cp_valid),
        .cp_i            (cp_i),
        .cp_q            (cp_q),
        .cp_full         (cp_full),
        .cp_mark         (cp_mark)
    );

    initial clk_half = 1'b0;
    always #7.8125 clk_half = ~clk_half;

    // Inputs change 1 ns after an edge, clear of the clock-gate latches
    task automatic next_cycle();
        @(posedge clk_half);
        #1;
    endtask

    // Reference state
    int model_mode;
    int model_guard;
    int model_shift;
    int model_n;
    int model_sum_i;
    int model_sum_q;
    int history_i [$];
    int history_q [$];

    typedef struct packed {
        logic [19:0] sum_i;
        logic [19:0] sum_q;
        logic        full;
        logic        mark;
    } metric_t;

    metric_t expected [$];
    int checked = 0;
    int errors = 0;
    int full_seen = 0;

    function automatic int quantize(input logic [11:0] value, input int shift);
        int rounded;
        rounded = (int'(signed'(value)) + (1 << (shift - 1))) >>> shift;
        if (rounded > 7) rounded = 7;
        if (rounded < -8) rounded = -8;
        return rounded;
    endfunction

    task automatic model_sample(input logic [11:0] i_value, input logic [11:0] q_value, input logic flag, input logic start);
        int useful;
        int guard;
        int a;
        int b;
        metric_t metric;
        if (start) begin
            if (conf_fft_mode != 2'(model_mode) || conf_guard != 2'(model_guard) || conf_cp_shift != 3'(model_shift)) begin
                model_mode = conf_fft_mode;
                model_guard = conf_guard;
                model_shift = conf_cp_shift;
                model_n = 0;
                model_sum_i = 0;
                model_sum_q = 0;
                history_i.delete();
                history_q.delete();
            end
        end
        useful = 2048 << ((model_mode > 2) ? 2 : model_mode);
        guard = useful >> (5 - model_guard);
        a = flag ? 0 : quantize(i_value, 4 + model_shift);
        b = flag ? 0 : quantize(q_value, 4 + model_shift);
        history_i.push_back(a);
        history_q.push_back(b);
        if (model_n >= useful) begin
            int c;
            int d;
            c = history_i[model_n - useful];
            d = history_q[model_n - useful];
            model_sum_i += a * c + b * d;
            model_sum_q += b * c - a * d;
        end
        if (model_n >= useful + guard) begin
            int e;
            int f;
            int g;
            int h;
            e = history_i[model_n - guard];
            f = history_q[model_n - guard];
            g = history_i[model_n - guard - useful];
            h = history_q[model_n - guard - useful];
            model_sum_i -= e * g + f * h;
            model_sum_q -= f * g - e * h;
        end
        metric.sum_i = 20'(model_sum_i);
        metric.sum_q = 20'(model_sum_q);
        metric.full = model_n >= useful + guard - 1;
        metric.mark = start;
        expected.push_back(metric);
        model_n++;
    endtask

    always @(posedge clk_half) begin
        if (cp_valid) begin
            metric_t want;
            if (expected.size() == 0) begin
                errors++;
                $display("metric without a sample");
            end else begin
                want = expected.pop_front();
                if ({cp_i, cp_q, cp_full, cp_mark} !== want) begin
                    errors++;
                    if (errors < 10) begin
                        $display("mismatch at %0t: got %0d %0d full %0d mark %0d, expected %0d %0d full %0d mark %0d", $time,
                                 $signed(cp_i), $signed(cp_q), cp_full, cp_mark,
                                 $signed(want.sum_i), $signed(want.sum_q), want.full, want.mark);
                    end
                end
                if (cp_full) full_seen++;
            end
            checked++;
        end
    end

    // Drive one resampler output; kept outputs alternate with ones the correlator skips
    task automatic send(input logic keep, input logic start, input int gap);
        logic [11:0] i_value;
        logic [11:0] q_value;
        logic        flag;
        i_value = 12'($urandom_range(0, 4095));
        q_value = 12'($urandom_range(0, 4095));
        flag = ($urandom_range(0, 199) == 0);
        in_valid <= 1'b1;
        in_i <= i_value;
        in_q <= q_value;
        in_keep <= keep;
        in_start <= start;
        in_flag <= flag;
        if (keep) model_sample(i_value, q_value, flag, start);
        next_cycle();
        in_valid <= 1'b0;
        in_start <= 1'b0;
        in_i <= 12'($urandom);
        in_q <= 12'($urandom);
        repeat (gap - 1) next_cycle();
    endtask

    // A window of kept samples, the first one marked, each kept sample followed by a skipped one
    task automatic window(input int kept, input bit first_marked);
        for (int n = 0; n < kept; n++) begin
            send(1'b1, first_marked && (n == 0), $urandom_range(2, 5));
            send(1'b0, 1'b0, $urandom_range(2, 4));
        end
    endtask

    int symbol;

    initial begin
        rst_half_n = 1'b0;
        in_valid = 1'b0;
        in_i = '0;
        in_q = '0;
        in_keep = 1'b0;
        in_start = 1'b0;
        in_flag = 1'b0;
        conf_fft_mode = 2'd0;
        conf_guard = 2'd0;
        conf_cp_shift = 3'd4;
        model_mode = 0;
        model_guard = 0;
        model_shift = 4;
        model_n = 0;
        model_sum_i = 0;
        model_sum_q = 0;
        repeat (4) next_cycle();
        rst_half_n <= 1'b1;
        repeat (3) next_cycle();

        // 2K, guard N/32: the first stored sample starts a guard
        conf_cp_shift = 3'd0;
        for (symbol = 0; symbol < 3; symbol++) window(2048 + 64, 1'b1);

        // Mode written in mid-symbol: 4K, guard N/4, taken at the next start
        window(1000, 1'b1);
        conf_fft_mode = 2'd1;
        conf_guard = 2'd3;
        conf_cp_shift = 3'd1;
        window(3, 1'b0);
        for (symbol = 0; symbol < 3; symbol++) window(4096 + 1024, 1'b1);

        // Window moved by an odd number of samples, so starts fall inside a word
        window(4096 + 1024 + 5, 1'b1);
        window(4096 + 1024, 1'b1);

        // Same values written again: no clear
        conf_fft_mode = 2'd1;
        window(4096 + 1024, 1'b1);

        // 8K, guard N/4: the longest delay, over a wrap of the circular buffer
        conf_fft_mode = 2'd2;
        conf_guard = 2'd3;
        conf_cp_shift = 3'd7;
        window(777, 1'b1);
        for (symbol = 0; symbol < 2; symbol++) window(8192 + 2048, 1'b1);

        // 8K, guard N/32, and mode 3 taken as 8K
        conf_guard = 2'd0;
        conf_cp_shift = 3'd2;
        window(8192 + 256, 1'b1);
        conf_fft_mode = 2'd3;
        window(8192 + 256, 1'b1);

        repeat (20) next_cycle();

        if (errors == 0 && expected.size() == 0 && checked > 50000 && full_seen > 10000) begin
            $display("checked %0d metrics, %0d full", checked, full_seen);
            $display("BENCH PASS");
        end else begin
            $display("checked %0d metrics, %0d full, %0d errors, %0d left", checked, full_seen, errors, expected.size());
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
