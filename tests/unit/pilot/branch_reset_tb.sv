// Partition bench: a reset in mid-traffic with an FFT that runs through it and returns each
// window's pilots 3.0 to 3.5 window periods after its start. After each release no fft_start
// may come in the drain, no pilot of an older window may make a report, and every report must
// carry its own window's move flag and compare two windows started after the reset. Lone
// pilots on the drain's last edge and the edge after it, and window starts on the last edge of
// their parity and the next, find both ends of the drain. A kept sample on the last edge of its
// parity that the correlator's clear takes, and after the reset one on the next edge, find the
// end of that clear.
module branch_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_HALF_PERIOD = 3.90625;
    localparam int  DRAIN_CYCLES = 294912;
    localparam int  WINDOW_SLOTS = 7 * (2048 + 64) / 2;
    localparam int  WINDOW_HALF = 2 * WINDOW_SLOTS;
    localparam int  PILOTS = 45;

    // The correlator numbers every kept sample that reaches the FFT port on the first
    // CLEAR_EDGES clk_half edges after the release n = 0. In 2K with G = N/32 a sum holds terms
    // from n = 2048 and is full from n = 2111.
    localparam int  CLEAR_EDGES = 294910;
    localparam int  USEFUL = 2048;
    localparam int  FULL_NUMBER = 2048 + 64 - 1;

    logic        clk_core;
    logic        clk_half;
    logic        clk_qtr;
    logic        rst_core_n;
    logic        rst_half_n;
    logic        rst_qtr_n;
    logic [1:0]  slot_phase;
    logic        fe_valid;
    logic [11:0] fe_i;
    logic [11:0] fe_q;
    logic        ctl_strobe;
    logic [11:0] ctl_mu;
    logic        ctl_keep;
    logic        ctl_start;
    logic        ctl_move;
    logic        pil_valid;
    logic [12:0] pil_index;
    logic [11:0] pil_i;
    logic [11:0] pil_q;
    logic        fft_valid;
    logic [11:0] fft_i;
    logic [11:0] fft_q;
    logic        fft_start;
    logic        rpt_valid;
    logic [25:0] rpt_phase;
    logic [40:0] rpt_slope;
    logic [23:0] rpt_power;
    logic [7:0]  rpt_count;
    logic [3:0]  rpt_flags;
    logic        rpt_cp_valid;
    logic [19:0] rpt_cp_i;
    logic [19:0] rpt_cp_q;
    logic        rpt_cp_full;
    logic        rpt_cp_mark;
    logic [7:0]  scan_out;

    sync_branch dut (
        .clk_core        (clk_core),
        .clk_half        (clk_half),
        .clk_qtr         (clk_qtr),
        .rst_core_n      (rst_core_n),
        .rst_half_n      (rst_half_n),
        .rst_qtr_n       (rst_qtr_n),
        .slot_phase      (slot_phase),
        .fe_valid        (fe_valid),
        .fe_i            (fe_i),
        .fe_q            (fe_q),
        .ctl_strobe      (ctl_strobe),
        .ctl_mu          (ctl_mu),
        .ctl_phase       (16'd0),
        .ctl_freq        (16'd0),
        .ctl_keep        (ctl_keep),
        .ctl_start       (ctl_start),
        .ctl_move        (ctl_move),
        .ctl_ref         (18'd0),
        .conf_fft_mode   (2'd0),
        .conf_guard      (2'd0),
        .conf_cp_shift   (3'd4),
        .conf_k0         (14'd1704),
        .conf_last_index (13'd1704),
        .fft_valid       (fft_valid),
        .fft_i           (fft_i),
        .fft_q           (fft_q),
        .fft_start       (fft_start),
        .pil_valid       (pil_valid),
        .pil_index       (pil_index),
        .pil_i           (pil_i),
        .pil_q           (pil_q),
        .rpt_valid       (rpt_valid),
        .rpt_phase       (rpt_phase),
        .rpt_slope       (rpt_slope),
        .rpt_power       (rpt_power),
        .rpt_count       (rpt_count),
        .rpt_flags       (rpt_flags),
        .rpt_cp_valid    (rpt_cp_valid),
        .rpt_cp_i        (rpt_cp_i),
        .rpt_cp_q        (rpt_cp_q),
        .rpt_cp_full     (rpt_cp_full),
        .rpt_cp_mark     (rpt_cp_mark),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // Divided clocks rise a moment after the core edge they are aligned to
    int core_edges = 0;

    initial begin
        clk_core = 1'b0;
        clk_half = 1'b0;
        clk_qtr = 1'b0;
        forever begin
            #(CORE_HALF_PERIOD);
            clk_core = 1'b1;
            #0.05;
            if (core_edges % 2 == 0) clk_half = 1'b1;
            if (core_edges % 4 == 0) clk_qtr = 1'b1;
            if (core_edges % 2 == 1) clk_half = 1'b0;
            if (core_edges % 4 == 2) clk_qtr = 1'b0;
            #(CORE_HALF_PERIOD - 0.05);
            clk_core = 1'b0;
            core_edges++;
        end
    end

    always @(posedge clk_core) begin
        #1;
        slot_phase <= 2'((core_edges + 1) % 4);
    end

    int errors = 0;
    int epoch = 0;

    // Window starts of the present epoch, by slot from the release, with their move flags
    int slot_count = 0;
    int output_count = 0;
    int start_slots [$];
    bit start_moves [$];
    bit latest_move = 1'b0;

    // Outputs on their way to the FFT port, by slot from the release
    typedef struct {
        int slot;
        bit keep;
    } output_t;

    output_t outputs_in_flight [$];

    // The output pattern is shifted once, some slots ahead, so that a kept output leaves on the
    // port edge place_edge. place_slot is known once the first output has shown the latency.
    localparam int PLACE_LEAD = 64;

    int pattern_shift = 0;
    int place_edge = CLEAR_EDGES;
    int place_slot = -1;

    // Whether the output of slot target is kept with the pattern shifted by shift from now on
    function automatic bit kept_at(input int target, input int shift);
        int outputs;
        int next_start;
        bit start_here;
        outputs = output_count;
        next_start = 0;
        for (int s = slot_count; s <= target; s++) begin
            start_here = next_start < start_slots.size() && start_slots[next_start] == s;
            if (start_here) next_start++;
            if (start_here || ((s + shift) % 7) inside {0, 2, 4, 5}) begin
                if (s == target) return outputs % 2 == 0;
                outputs++;
            end
        end
        return 1'b0;
    endfunction

    always @(posedge clk_qtr) begin
        bit start_here;
        #1;
        fe_valid <= rst_qtr_n;
        fe_i <= 12'($urandom_range(0, 1000) - 500);
        fe_q <= 12'($urandom_range(0, 1000) - 500);
        ctl_strobe <= 1'b0;
        ctl_keep <= 1'b0;
        ctl_start <= 1'b0;
        ctl_move <= 1'b0;
        if (rst_qtr_n) begin
            if (place_slot >= 0 && slot_count == place_slot - PLACE_LEAD) begin
                pattern_shift = -1;
                for (int shift = 0; shift < 7 && pattern_shift < 0; shift++) begin
                    if (kept_at(place_slot, shift)) pattern_shift = shift;
                end
                if (pattern_shift < 0) begin
                    errors++;
                    $display("bench: no pattern keeps the output of slot %0d", place_slot);
                    pattern_shift = 0;
                end
            end
            start_here = start_slots.size() != 0 && start_slots[0] == slot_count;
            if (start_here || ((slot_count + pattern_shift) % 7) inside {0, 2, 4, 5}) begin
                outputs_in_flight.push_back('{slot_count, output_count % 2 == 0});
                ctl_strobe <= 1'b1;
                ctl_mu <= 12'($urandom);
                ctl_keep <= (output_count % 2 == 0);
                if (start_here) begin
                    ctl_start <= 1'b1;
                    ctl_move <= start_moves[0];
                    latest_move = start_moves[0];
                    void'(start_slots.pop_front());
                    void'(start_moves.pop_front());
                end
                output_count++;
            end
            slot_count++;
        end
    end

    // Correlator numbering of the present epoch. Each kept sample on the FFT port takes the next
    // number, or n = 0 on the first CLEAR_EDGES edges. Its metric follows in the same order: no
    // term before n = 2048, and full from n = 2111.
    typedef struct {
        int number;
        int port_edge;
    } metric_t;

    metric_t metrics_expected [$];
    bit      offset_known = 1'b0;
    int      next_number = 0;
    int      placed_edge [2] = '{-1, -1};
    int      placed_number [2] = '{-1, -1};
    int      full_metrics [2] = '{0, 0};
    int      metric_errors = 0;

    function automatic void sample_left(input int port_edge);
        output_t sample;
        metric_t metric;
        if (outputs_in_flight.size() == 0) begin
            errors++;
            $display("fft_valid at %0t without an output on its way", $time);
            return;
        end
        sample = outputs_in_flight.pop_front();
        if (!offset_known) begin
            offset_known = 1'b1;
            place_slot = (place_edge - port_edge + 2 * sample.slot) >>> 1;
        end
        if (sample.slot == place_slot) begin
            placed_edge[epoch] = port_edge;
            if (!sample.keep) begin
                errors++;
                $display("bench: the output on port edge %0d is not kept", port_edge);
            end
        end
        if (!sample.keep) return;
        metric.number = port_edge <= CLEAR_EDGES ? 0 : next_number;
        metric.port_edge = port_edge;
        next_number = metric.number + 1;
        if (sample.slot == place_slot) placed_number[epoch] = metric.number;
        metrics_expected.push_back(metric);
    endfunction

    always @(posedge clk_core) begin
        if (rpt_cp_valid === 1'b1) begin
            metric_t want;
            if (metrics_expected.size() == 0) begin
                errors++;
                $display("metric at %0t without a kept sample", $time);
            end else begin
                want = metrics_expected.pop_front();
                if (want.number >= FULL_NUMBER) full_metrics[epoch]++;
                if (rpt_cp_full !== (want.number >= FULL_NUMBER) || (want.number < USEFUL && {rpt_cp_i, rpt_cp_q} !== 40'd0)) begin
                    metric_errors++;
                    if (metric_errors <= 4) begin
                        $display("metric of the kept sample on port edge %0d (n = %0d): sums %0d %0d full %b, expected full %b%s", want.port_edge,
                                 want.number, $signed(rpt_cp_i), $signed(rpt_cp_q), rpt_cp_full, want.number >= FULL_NUMBER,
                                 want.number < USEFUL ? string'(" and sums 0") : string'(""));
                    end
                end
            end
        end
    end

    // Behavioural FFT. It takes every fft_start and returns the window's 45 pilots back to back
    // 3.0 to 3.5 window periods later, through resets. Each epoch has its own pilot values, so
    // a step between windows of different epochs is not zero.
    typedef struct {
        longint due;
        int     epoch;
        bit     move;
    } symbol_t;

    symbol_t pending [$];
    longint  half_edges = 0;
    int      release_edges = 0;
    int      first_start_edge = -1;
    int      first_start_slot = -1;
    int      latest_start_slot = 0;

    always @(posedge clk_qtr) begin
        #2;
        if (ctl_start) latest_start_slot = slot_count - 1;
    end

    // fft_start as registered on the previous edge, whose index release_edges still holds
    always @(posedge clk_half) begin
        if (fft_valid === 1'b1) sample_left(release_edges);
        if (fft_start === 1'b1) begin
            symbol_t symbol;
            if (first_start_edge < 0) begin
                first_start_edge = release_edges;
                first_start_slot = latest_start_slot;
            end
            symbol.due = half_edges + longint'(WINDOW_HALF) * 3 + longint'($urandom_range(0, WINDOW_HALF / 2));
            symbol.epoch = epoch;
            symbol.move = latest_move;
            pending.push_back(symbol);
        end
        half_edges++;
        if (rst_half_n) release_edges++;
    end

    typedef struct {
        logic [3:0] flags;
        int         count;
        bit         zero_sums;
    } expected_t;

    expected_t expected [$];
    int        reports [2];
    int        stale_after_reset = 0;
    int        closed_in_epoch = 0;
    int        last_count = 0;

    // Flags of a symbol of the present epoch that closes on its last pilot
    function automatic void expect_symbol(input int count, input bit moved);
        expected_t want;
        want.flags = {1'b0, moved, count != last_count, closed_in_epoch == 0};
        want.count = count;
        want.zero_sums = closed_in_epoch != 0 && count == PILOTS && last_count == PILOTS;
        expected.push_back(want);
        closed_in_epoch++;
        last_count = count;
    endfunction

    function automatic int pilot_index_of(int p);
        return (p * 1704 + 22) / 44;
    endfunction

    initial begin
        pil_valid = 1'b0;
        pil_index = '0;
        pil_i = '0;
        pil_q = '0;
        forever begin
            symbol_t symbol;
            @(posedge clk_half);
            #1;
            if (pending.size() != 0 && half_edges >= pending[0].due) begin
                symbol = pending.pop_front();
                for (int p = 0; p < PILOTS; p++) begin
                    pil_valid <= 1'b1;
                    pil_index <= 13'(pilot_index_of(p));
                    pil_i <= 12'(600 + 10 * p);
                    pil_q <= 12'(symbol.epoch == 0 ? -300 : 400);
                    @(posedge clk_half);
                    #1;
                end
                pil_valid <= 1'b0;
                if (symbol.epoch == epoch) begin
                    expect_symbol(PILOTS, symbol.move);
                end else begin
                    stale_after_reset++;
                end
                repeat (8) @(posedge clk_half);
            end
        end
    end

    // Every report closes a symbol of a window started after the latest reset
    always @(posedge clk_core) begin
        if (rpt_valid) begin
            expected_t want;
            if (expected.size() == 0) begin
                errors++;
                $display("report at %0t without a symbol of a window started after the reset", $time);
            end else begin
                want = expected.pop_front();
                if (rpt_flags != want.flags || rpt_count != 8'(want.count)) begin
                    errors++;
                    $display("report at %0t: flags %b count %0d, expected %b %0d", $time, rpt_flags, rpt_count, want.flags, want.count);
                end
                if (want.zero_sums && (rpt_phase != 26'd0 || rpt_slope != 41'd0)) begin
                    errors++;
                    $display("report at %0t: phase %0d slope %0d between windows of one epoch", $time,
                             $signed(rpt_phase), $signed(rpt_slope));
                end
            end
            reports[epoch]++;
        end
    end

    // Starts every window period from slot 0, moved while surely in the drain, then a pattern
    task automatic plan_starts(input int from_slot, input int count, input int pattern);
        for (int j = 0; j < count; j++) begin
            start_slots.push_back(from_slot + j * WINDOW_SLOTS);
            start_moves.push_back(j % 3 == pattern);
        end
    endtask

    task automatic release_resets();
        repeat (4) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_qtr);
        #2;
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;
    endtask

    initial begin
        int drained;
        int boundary_slot;
        int offset;
        ctl_mu = '0;
        slot_phase = 2'd0;
        // The resets fall after time zero, so that the simulator sees their edge
        rst_core_n = 1'b1;
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;
        #1;
        rst_core_n = 1'b0;
        rst_half_n = 1'b0;
        rst_qtr_n = 1'b0;

        // Power-up: starts through the drain carry the move flag, the eight after it a pattern
        drained = 0;
        while (2 * (drained + 1) * WINDOW_SLOTS < DRAIN_CYCLES - 1000) drained++;
        for (int j = 0; j <= drained; j++) begin
            start_slots.push_back(j * WINDOW_SLOTS);
            start_moves.push_back(1'b1);
        end
        plan_starts((drained + 1) * WINDOW_SLOTS, 12, 2);
        release_resets();

        // A lone last pilot captured on the drain's last edge is ignored, and one on the edge
        // after it closes a symbol of its own on the empty queue
        do begin
            @(posedge clk_half);
            #1;
        end while (release_edges < DRAIN_CYCLES - 1);
        pil_valid <= 1'b1;
        pil_index <= 13'd1704;
        pil_i <= 12'd700;
        pil_q <= 12'd100;
        @(posedge clk_half);
        #1;
        expect_symbol(1, 1'b1);
        @(posedge clk_half);
        #1;
        pil_valid <= 1'b0;

        while (first_start_edge < 0) @(posedge clk_half);
        offset = first_start_edge - 2 * first_start_slot;
        $display("power-up: first fft_start on clk_half edge %0d after the release, window start of slot %0d",
                 first_start_edge, first_start_slot);
        if (first_start_edge <= DRAIN_CYCLES || first_start_edge > DRAIN_CYCLES + WINDOW_HALF + 100) begin
            errors++;
            $display("power-up: first fft_start on edge %0d, expected the first start after edge %0d", first_start_edge, DRAIN_CYCLES);
        end

        // rst_n for 4 core cycles 0.3 periods into the ninth window after the drain
        repeat (8 * WINDOW_HALF + WINDOW_HALF * 3 / 10) @(posedge clk_half);
        #3;
        rst_core_n = 1'b0;
        rst_half_n = 1'b0;
        rst_qtr_n = 1'b0;
        epoch = 1;
        expected.delete();
        closed_in_epoch = 0;
        last_count = 0;
        start_slots.delete();
        start_moves.delete();
        slot_count = 0;
        output_count = 0;
        first_start_edge = -1;
        release_edges = 0;
        outputs_in_flight.delete();
        metrics_expected.delete();
        offset_known = 1'b0;
        next_number = 0;
        pattern_shift = 0;
        place_edge = CLEAR_EDGES + 2;
        place_slot = -1;

        // After the reset: moved starts through the drain, then one start whose fft_start
        // would fall on the drain's last edge of its parity and the first new window one
        // slot after it
        boundary_slot = (DRAIN_CYCLES - offset) / 2;
        for (int s = 0; s < boundary_slot - WINDOW_SLOTS / 2; s += WINDOW_SLOTS) begin
            start_slots.push_back(s);
            start_moves.push_back(1'b1);
        end
        start_slots.push_back(boundary_slot);
        start_moves.push_back(1'b1);
        plan_starts(boundary_slot + 1, 10, 1);
        release_resets();

        while (first_start_edge < 0) @(posedge clk_half);
        $display("after the reset: first fft_start on clk_half edge %0d after the release, window start of slot %0d",
                 first_start_edge, first_start_slot);
        if (first_start_slot != boundary_slot + 1 || first_start_edge != 2 * (boundary_slot + 1) + offset) begin
            errors++;
            $display("after the reset: first fft_start on edge %0d for slot %0d, expected edge %0d for slot %0d",
                     first_start_edge, first_start_slot, 2 * (boundary_slot + 1) + offset, boundary_slot + 1);
        end

        while (reports[1] < 6) @(posedge clk_half);
        repeat (100) @(posedge clk_half);
        $display("reports %0d before the reset and %0d after it, %0d symbols of older windows after the reset, drain %0d clk_half cycles",
                 reports[0], reports[1], stale_after_reset, DRAIN_CYCLES);
        if (reports[0] < 6 || reports[1] != 6 || stale_after_reset < 2 || expected.size() != 0) errors++;
        $display("kept samples on port edges %0d (n = %0d) and, after the reset, %0d (n = %0d), %0d and %0d full metrics, %0d metrics wrong",
                 placed_edge[0], placed_number[0], placed_edge[1], placed_number[1], full_metrics[0], full_metrics[1], metric_errors);
        if (placed_edge[0] > CLEAR_EDGES || placed_edge[0] < CLEAR_EDGES - 1 || placed_edge[1] <= CLEAR_EDGES || placed_edge[1] > CLEAR_EDGES + 2) errors++;
        if (full_metrics[0] == 0 || full_metrics[1] == 0 || metric_errors != 0) errors++;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
