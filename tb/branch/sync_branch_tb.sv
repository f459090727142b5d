// Partition testbench of sync_branch: pilot vectors, pilot tests and a correlator reference
module sync_branch_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real DIVIDER_DELAY_NS = 0.05;
    localparam real DRIVE_NS = 1.0;
    localparam int START_TIMEOUT = 200;

    // After each reset the branch drains the FFT on the DRAIN_HALF clk_half edges after the
    // release of rst_half_n. The bench sends no window start and no pilot within the guard of the
    // drain's end, so that each of them lies clearly inside or after the drain.
    localparam int DRAIN_HALF = 294912;
    localparam int DRAIN_GUARD_HALF = 128;

    // Four windows of the longest mode (8K, G = N/4) at the nominal resampling step, in core cycles
    localparam int LONGEST_WINDOWS_CORE = 4 * 2 * (8192 + 2048) * 7;

    // Outputs that the resampler, derotator and correlator can hold when a reset clears them
    localparam int IN_FLIGHT_LIMIT = 8;

    string vectors = "";
    string test = "";
    real   period_ns = 7.8125;
    int    errors = 0;

    `define FAIL(message) begin errors++; $display("BENCH FAIL: %0.1f ns: %s", $realtime, message); end

    // Ports
    logic        clk_core = 1'b0;
    logic        clk_half = 1'b0;
    logic        clk_qtr = 1'b0;
    // The resets start high and fall at once, so that every asynchronous clear sees an edge
    // whatever state the simulator starts the registers in
    logic        rst_core_n = 1'b1;
    logic        rst_half_n = 1'b1;
    logic        rst_qtr_n = 1'b1;
    logic [1:0]  slot_phase = 2'd0;
    logic        fe_valid = 1'b0;
    logic [11:0] fe_i = '0;
    logic [11:0] fe_q = '0;
    logic        ctl_strobe = 1'b0;
    logic [11:0] ctl_mu = '0;
    logic [15:0] ctl_phase = '0;
    logic [15:0] ctl_freq = '0;
    logic        ctl_keep = 1'b0;
    logic        ctl_start = 1'b0;
    logic        ctl_move = 1'b0;
    logic [17:0] ctl_ref = '0;
    logic [1:0]  conf_fft_mode = 2'd0;
    logic [1:0]  conf_guard = 2'd0;
    logic [2:0]  conf_cp_shift = 3'd4;
    logic [13:0] conf_k0 = 14'd1704;
    logic [12:0] conf_last_index = 13'd1704;
    logic        pil_valid = 1'b0;
    logic [12:0] pil_index = '0;
    logic [11:0] pil_i = '0;
    logic [11:0] pil_q = '0;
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
        .ctl_phase       (ctl_phase),
        .ctl_freq        (ctl_freq),
        .ctl_keep        (ctl_keep),
        .ctl_start       (ctl_start),
        .ctl_move        (ctl_move),
        .ctl_ref         (ctl_ref),
        .conf_fft_mode   (conf_fft_mode),
        .conf_guard      (conf_guard),
        .conf_cp_shift   (conf_cp_shift),
        .conf_k0         (conf_k0),
        .conf_last_index (conf_last_index),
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

    // Clocks as the top's divider makes them, rising a moment after the aligned core edge
    int core_edges = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_core = 1'b1;
            #(DIVIDER_DELAY_NS);
            if (core_edges % 2 == 0) clk_half = 1'b1;
            if (core_edges % 4 == 0) clk_qtr = 1'b1;
            if (core_edges % 2 == 1) clk_half = 1'b0;
            if (core_edges % 4 == 2) clk_qtr = 1'b0;
            #(period_ns / 2.0 - DIVIDER_DELAY_NS);
            clk_core = 1'b0;
            core_edges++;
        end
    end

    // The partition registers slot_phase, so the port carries the next cycle's phase
    always @(posedge clk_core) begin
        #(DRIVE_NS);
        slot_phase <= 2'((core_edges + 1) % 4);
    end

    task automatic next_half();
        @(posedge clk_half);
        #(DRIVE_NS);
    endtask

    task automatic next_core();
        @(posedge clk_core);
        #(DRIVE_NS);
    endtask

    // Drain after the last reset, in core edges
    int drain_start = 0;
    int drain_end = 0;

    function automatic bit in_drain();
        return core_edges >= drain_start && core_edges < drain_end;
    endfunction

    function automatic bit near_drain_end();
        return core_edges >= drain_end - 2 * DRAIN_GUARD_HALF && core_edges < drain_end + 2 * DRAIN_GUARD_HALF;
    endfunction

    // Front end and broadcast: an output in 4 of 7 slots, every other output kept. A requested
    // window start goes out on the next kept output. ctl_move and ctl_ref carry other values
    // between starts, since the partition takes them only with ctl_start. The bench's own tests
    // stand in for the top's window counter with a start every start_period kept outputs, and
    // the broadcast is idle while the top is in reset. The front end drops a sample only in the
    // drain, outside its guard. A dropped slot zeroes the correlator's input over the Farrow
    // window, whose length the bench does not know, so the correlator reference counts on
    // samples without a drop from the drain's end on.
    bit          traffic = 1'b0;
    bit          top_in_reset = 1'b0;
    bit          start_request = 1'b0;
    bit          start_move = 1'b0;
    logic [17:0] start_ref = '0;
    int          slot_count = 0;
    int          output_count = 0;
    int          starts_sent = 0;
    int          starts_dropped = 0;
    int          starts_taken = 0;
    int          outputs_sent = 0;
    int          kept_sent = 0;

    // Periodic starts and the values of each taken window, numbered in the order taken
    int     start_period = 0;
    int     next_start_kept = 0;
    int     windows_wanted = 0;
    int     window_epoch [$];
    bit     window_move [$];
    longint window_ref [$];
    real    window_turn [$];
    int     window_amplitude [$];
    int     epoch = 0;

    // Outputs on their way to the FFT port, in order
    typedef struct {
        bit keep;
        bit start;
    } output_t;

    output_t outputs_in_flight [$];

    function automatic void take_window(input bit move, input longint reference, input real turn, input int amplitude);
        window_epoch.push_back(epoch);
        window_move.push_back(move);
        window_ref.push_back(reference);
        window_turn.push_back(turn);
        window_amplitude.push_back(amplitude);
        starts_taken++;
    endfunction

    always @(posedge clk_qtr) begin
        bit start_now;
        #(DRIVE_NS);
        fe_valid <= traffic && (($urandom_range(0, 99) != 0) || !in_drain() || near_drain_end());
        fe_i <= 12'($urandom);
        fe_q <= 12'($urandom);
        ctl_strobe <= 1'b0;
        ctl_keep <= 1'b0;
        ctl_start <= 1'b0;
        ctl_move <= 1'($urandom);
        ctl_ref <= 18'($urandom);
        if (traffic && !top_in_reset && (slot_count % 7) inside {0, 2, 4, 5}) begin
            start_now = 1'b0;
            ctl_strobe <= 1'b1;
            ctl_mu <= 12'($urandom);
            ctl_phase <= 16'($urandom);
            ctl_freq <= 16'($urandom_range(0, 600) - 300);
            ctl_keep <= (output_count % 2 == 0);
            if (output_count % 2 == 0 && start_request) begin
                ctl_start <= 1'b1;
                ctl_move <= start_move;
                ctl_ref <= start_ref;
                start_now = 1'b1;
                start_request = 1'b0;
                starts_sent++;
                if (in_drain() || near_drain_end()) `FAIL("window start requested before the drain ended")
                take_window(start_move, longint'($signed(start_ref)), 0.0, 0);
            end else if (output_count % 2 == 0 && start_period != 0 && starts_taken < windows_wanted
                         && kept_sent >= next_start_kept && !near_drain_end()) begin
                // Moves alternate and the reference step changes its turn from window to window,
                // so that a report unwrapped with another window's step has other sums
                int     window;
                real    step;
                longint reference;
                window = starts_taken;
                step = (real'($urandom_range(0, 1000)) - 500.0) / 2000.0;
                reference = longint'($rtoi(step * 65536.0)) + 65536 * (window % 3 - 1) + longint'($urandom_range(0, 600)) - 300;
                ctl_start <= 1'b1;
                start_now = 1'b1;
                starts_sent++;
                next_start_kept = kept_sent + start_period;
                if (in_drain()) begin
                    starts_dropped++;
                end else begin
                    ctl_move <= 1'(window % 2);
                    ctl_ref <= 18'(reference);
                    take_window(1'(window % 2), reference,
                                (window == 0 ? 0.0 : window_turn[window - 1]) + step,
                                int'($urandom_range(0, 2)) * 600 + 600);
                end
            end
            outputs_in_flight.push_back('{output_count % 2 == 0, start_now});
            if (output_count % 2 == 0) kept_sent++;
            outputs_sent++;
            output_count++;
        end
        if (traffic && !top_in_reset) slot_count++;
    end

    // CP correlator reference, fed with the kept samples as they leave on the FFT port. The fill
    // starts again (n = 0) at reset, at a window start that changes a field of the shadow, and at
    // every kept sample that reaches the port on the first CLEAR_EDGES clk_half edges after the
    // release, which holds it clear through the drain. The shadow leaves reset with the register
    // file's reset values of MODE and PILOT.
    localparam int CLEAR_EDGES = 294910;
    localparam int LINE_LENGTH = 16384;
    localparam logic [33:0] SHADOW_RESET = {2'd0, 2'd0, 3'd4, 14'd1704, 13'd1704};

    typedef struct {
        int sum_i;
        int sum_q;
        bit full;
        bit mark;
        int port_edge;
        int number;
    } metric_t;

    int          line_i [LINE_LENGTH];
    int          line_q [LINE_LENGTH];
    longint      line_written = 0;
    int          fill = 0;
    int          fill_sum_i = 0;
    int          fill_sum_q = 0;
    logic [33:0] shadow = SHADOW_RESET;
    bit          restarted_by_drain = 1'b0;
    metric_t     metrics_expected [$];

    // The last kept sample that the drain clears and the first one after it, by port edge
    int last_cleared_edge = -1;
    int first_counted_edge = -1;
    int full_from_drain = 0;

    function automatic void reference_reset();
        fill = 0;
        fill_sum_i = 0;
        fill_sum_q = 0;
        shadow = SHADOW_RESET;
        restarted_by_drain = 1'b0;
        last_cleared_edge = -1;
        first_counted_edge = -1;
        metrics_expected.delete();
    endfunction

    function automatic int quantize(input int value, input int shift);
        int rounded;
        rounded = (value + (1 << (shift - 1))) >>> shift;
        if (rounded > 7) return 7;
        if (rounded < -8) return -8;
        return rounded;
    endfunction

    function automatic void reference_sample(input int port_edge, input bit start, input int value_i, input int value_q);
        logic [33:0] incoming;
        int          useful;
        int          guard;
        int          shift;
        int          slot;
        int          back;
        int          guard_slot;
        int          guard_back;
        metric_t     metric;
        incoming = {conf_fft_mode, conf_guard, conf_cp_shift, conf_k0, conf_last_index};
        if (start && incoming != shadow) begin
            fill = 0;
            restarted_by_drain = 1'b0;
        end
        if (start) shadow = incoming;
        if (port_edge <= CLEAR_EDGES) begin
            fill = 0;
            restarted_by_drain = 1'b1;
            last_cleared_edge = port_edge;
        end else if (first_counted_edge < 0) begin
            first_counted_edge = port_edge;
        end
        if (fill == 0) begin
            fill_sum_i = 0;
            fill_sum_q = 0;
        end

        case (shadow[33:32])
            2'd0: useful = 2048;
            2'd1: useful = 4096;
            default: useful = 8192;
        endcase
        guard = useful >> (5 - int'(shadow[31:30]));
        shift = 4 + int'(shadow[29:27]);
        slot = int'(line_written % LINE_LENGTH);
        back = (slot - useful) & (LINE_LENGTH - 1);
        guard_slot = (slot - guard) & (LINE_LENGTH - 1);
        guard_back = (slot - guard - useful) & (LINE_LENGTH - 1);
        line_i[slot] = quantize(value_i, shift);
        line_q[slot] = quantize(value_q, shift);

        // p(n) = r(n) conj(r(n - N)) enters at n = N and leaves G samples later
        if (fill >= useful) begin
            fill_sum_i += line_i[slot] * line_i[back] + line_q[slot] * line_q[back];
            fill_sum_q += line_q[slot] * line_i[back] - line_i[slot] * line_q[back];
        end
        if (fill >= useful + guard) begin
            fill_sum_i -= line_i[guard_slot] * line_i[guard_back] + line_q[guard_slot] * line_q[guard_back];
            fill_sum_q -= line_q[guard_slot] * line_i[guard_back] - line_i[guard_slot] * line_q[guard_back];
        end

        metric.sum_i = fill_sum_i;
        metric.sum_q = fill_sum_q;
        metric.full = fill >= useful + guard - 1;
        metric.mark = start;
        metric.port_edge = port_edge;
        metric.number = fill;
        metrics_expected.push_back(metric);
        if (metric.full && restarted_by_drain) full_from_drain++;
        line_written++;
        fill++;
    endfunction

    // Port observation from the bench's reset on
    bit checking = 1'b0;
    int fft_outputs = 0;
    int fft_starts = 0;
    int fft_doubles = 0;
    int fft_start_edge [$];
    logic fft_valid_last = 1'b0;

    always @(posedge clk_half) begin
        if (checking) begin
            // The port edge of a sample is the one before this edge, counted from the release
            if (fft_valid) begin
                output_t sample;
                fft_outputs++;
                if (outputs_in_flight.size() == 0) begin
                    `FAIL("fft_valid without an output on its way")
                end else begin
                    sample = outputs_in_flight.pop_front();
                    if (sample.keep) begin
                        reference_sample((core_edges - drain_start) / 2 - 1, sample.start, int'($signed(fft_i)), int'($signed(fft_q)));
                    end
                end
            end
            if (fft_start && in_drain()) begin
                `FAIL("fft_start during the drain after reset")
            end else if (fft_valid && fft_start) begin
                fft_starts++;
                fft_start_edge.push_back(core_edges);
            end
            if (fft_valid && fft_valid_last) fft_doubles++;
            fft_valid_last = fft_valid;
        end
        if (top_in_reset && !rst_half_n && (fft_valid || fft_start)) `FAIL("fft_valid or fft_start while rst_half_n is low")
    end

    typedef struct {
        longint phase;
        longint slope;
        longint power;
        int     count;
        int     flags;
        int     written;
    } report_t;

    report_t expected [$];
    report_t seen [$];
    int reports_seen = 0;
    int sums_compared = 0;
    int unwritten_compared = 0;
    int double_reports = 0;
    int metrics_seen = 0;
    int metrics_compared = 0;
    int metrics_wrong = 0;
    int full_compared = 0;
    int marks_seen = 0;
    bit held_known = 1'b0;
    logic rpt_valid_last = 1'b0;
    logic rpt_cp_valid_last = 1'b0;
    int core_since_report = 0;
    logic [25:0] held_phase;
    logic [40:0] held_slope;
    logic [23:0] held_power;
    logic [7:0]  held_count;
    logic [3:0]  held_flags;
    logic [19:0] held_cp_i;
    logic [19:0] held_cp_q;
    logic        held_cp_full;
    logic        held_cp_mark;

    // Reports on clk_core: one-cycle pulses, fields that change only with a pulse
    always @(posedge clk_core) begin
        if (checking) begin
            core_since_report++;
            if (rpt_valid) begin
                report_t want;
                if (rpt_valid_last) `FAIL("rpt_valid high for two core cycles")
                if (core_since_report <= 2) double_reports++;
                core_since_report = 0;
                seen.push_back('{longint'($signed(rpt_phase)), longint'($signed(rpt_slope)), longint'(rpt_power), int'(rpt_count), int'(rpt_flags), 0});
                if (in_drain()) begin
                    `FAIL($sformatf("report %0d (count %0d, flags %b) during the drain after reset", reports_seen, rpt_count, rpt_flags))
                end else if (expected.size() == 0) begin
                    `FAIL($sformatf("report %0d (count %0d, flags %b) without an expected one", reports_seen, rpt_count, rpt_flags))
                end else begin
                    want = expected.pop_front();
                    if (rpt_count !== 8'(want.count) || rpt_flags !== 4'(want.flags)) begin
                        `FAIL($sformatf("report %0d: count %0d flags %b, expected %0d %b", reports_seen, rpt_count, rpt_flags, want.count, 4'(want.flags)))
                    end
                    // A flagged report's sums are fixed as well, since an ordinal that the other bank lacks adds nothing
                    sums_compared++;
                    if (want.written == 0) unwritten_compared++;
                    if (rpt_phase !== 26'(want.phase) || rpt_slope !== 41'(want.slope) || rpt_power !== 24'(want.power)) begin
                        `FAIL($sformatf("report %0d: sums %0d %0d %0d, expected %0d %0d %0d", reports_seen,
                                        $signed(rpt_phase), $signed(rpt_slope), rpt_power, want.phase, want.slope, want.power))
                    end
                end
                reports_seen++;
            end else if (held_known && {rpt_phase, rpt_slope, rpt_power, rpt_count, rpt_flags} !== {held_phase, held_slope, held_power, held_count, held_flags}) begin
                `FAIL("rpt_* changed without rpt_valid")
            end

            if (rpt_cp_valid) begin
                if (rpt_cp_valid_last) `FAIL("rpt_cp_valid high for two core cycles")
                metrics_seen++;
                if (rpt_cp_mark) marks_seen++;
                if (metrics_expected.size() == 0) begin
                    `FAIL("rpt_cp_valid without a kept sample at the FFT port")
                end else begin
                    metric_t want;
                    want = metrics_expected.pop_front();
                    metrics_compared++;
                    if (want.full) full_compared++;
                    if (rpt_cp_i !== 20'(want.sum_i) || rpt_cp_q !== 20'(want.sum_q) || rpt_cp_full !== want.full || rpt_cp_mark !== want.mark) begin
                        metrics_wrong++;
                        // The first few differences are printed, the rest only counted
                        if (metrics_wrong <= 4) begin
                            `FAIL($sformatf("metric of the kept sample on clk_half edge %0d after the release (n = %0d): sums %0d %0d full %b mark %b, expected %0d %0d %b %b",
                                            want.port_edge, want.number, $signed(rpt_cp_i), $signed(rpt_cp_q), rpt_cp_full, rpt_cp_mark,
                                            want.sum_i, want.sum_q, want.full, want.mark))
                        end else begin
                            errors++;
                        end
                    end
                end
            end else if (held_known && {rpt_cp_i, rpt_cp_q, rpt_cp_full, rpt_cp_mark} !== {held_cp_i, held_cp_q, held_cp_full, held_cp_mark}) begin
                `FAIL("rpt_cp_* changed without rpt_cp_valid")
            end

            if (scan_out !== 8'd0) `FAIL("scan_out not 0 outside shift mode")
            held_known = 1'b1;
        end
        held_phase = rpt_phase;
        held_slope = rpt_slope;
        held_power = rpt_power;
        held_count = rpt_count;
        held_flags = rpt_flags;
        held_cp_i = rpt_cp_i;
        held_cp_q = rpt_cp_q;
        held_cp_full = rpt_cp_full;
        held_cp_mark = rpt_cp_mark;
        rpt_valid_last = rpt_valid;
        rpt_cp_valid_last = rpt_cp_valid;
    end

    // Vector file
    int     event_kind [$];
    longint event_a [$];
    longint event_b [$];
    longint event_c [$];
    int     expected_total = 0;
    int     header_k0 = 0;
    int     header_last_index = 0;

    function automatic int find(input string text, input string pattern);
        for (int i = 0; i + pattern.len() <= text.len(); i++) begin
            if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
        end
        return -1;
    endfunction

    function automatic bit read_vectors(input string name);
        int     file;
        string  line;
        int     position;
        int     kind;
        longint a;
        longint b;
        longint c;
        longint d;
        longint e;
        longint f;
        report_t report;
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("cannot open %s", name);
            return 1'b0;
        end
        void'($fgets(line, file));
        position = find(line, "conf_k0 ");
        if (position < 0 || $sscanf(line.substr(position, line.len() - 1), "conf_k0 %d conf_last_index %d", header_k0, header_last_index) != 2) begin
            $display("no configuration in the header of %s", name);
            $fclose(file);
            return 1'b0;
        end
        // All expected reports are queued first, since a report can leave after later lines
        while ($fgets(line, file) != 0) begin
            if ($sscanf(line, "%d %d %d %d %d %d %d", kind, a, b, c, d, e, f) != 7) continue;
            if (kind == 2) begin
                report.phase = a;
                report.slope = b;
                report.power = c;
                report.count = int'(d);
                report.flags = int'(e);
                report.written = int'(f);
                expected.push_back(report);
                expected_total++;
            end else begin
                event_kind.push_back(kind);
                event_a.push_back(a);
                event_b.push_back(b);
                event_c.push_back(c);
            end
        end
        $fclose(file);
        return 1'b1;
    endfunction

    function automatic logic [1:0] mode_of(input int last_index);
        if (last_index > 3408) return 2'd2;
        if (last_index > 1704) return 2'd1;
        return 2'd0;
    endfunction

    // The pilots of a window follow its samples out of the FFT port, so each start waits for
    // its fft_start and a few cycles more. That also settles the shadow and its clear.
    task automatic window_start(input bit move, input logic [17:0] reference);
        int starts_before;
        int waited;
        starts_before = fft_starts;
        start_move = move;
        start_ref = reference;
        start_request = 1'b1;
        waited = 0;
        while (fft_starts == starts_before && waited < START_TIMEOUT) begin
            next_half();
            waited++;
        end
        if (fft_starts == starts_before) `FAIL("no fft_start after ctl_start")
        repeat (8) next_half();
    endtask

    // Pilots of a symbol go back to back with a few idle cycles. The FFT's eight idle cycles
    // come before a pilot that does not continue the symbol and after the last index in force.
    int pilots_sent = 0;

    task automatic replay();
        int  previous_index;
        int  last_in_force;
        int  pending_last;
        previous_index = -1;
        last_in_force = header_last_index;
        pending_last = header_last_index;
        for (int n = 0; n < event_kind.size(); n++) begin
            case (event_kind[n])
                0: begin
                    window_start(1'(event_a[n]), 18'(event_b[n]));
                    last_in_force = pending_last;
                end
                1: begin
                    if (int'(event_a[n]) <= previous_index) repeat (8) next_half();
                    pil_valid <= 1'b1;
                    pil_index <= 13'(event_a[n]);
                    pil_i <= 12'(event_b[n]);
                    pil_q <= 12'(event_c[n]);
                    next_half();
                    pil_valid <= 1'b0;
                    pil_index <= 13'($urandom);
                    pil_i <= 12'($urandom);
                    pil_q <= 12'($urandom);
                    previous_index = int'(event_a[n]);
                    if (previous_index == last_in_force) begin
                        repeat (8) next_half();
                        previous_index = -1;
                    end else if (pilots_sent % 13 == 6) begin
                        next_half();
                    end else if (pilots_sent % 29 == 17) begin
                        repeat (3) next_half();
                    end
                    pilots_sent++;
                end
                3: begin
                    @(posedge clk_core);
                    #(DRIVE_NS);
                    conf_k0 <= 14'(event_a[n]);
                    conf_last_index <= 13'(event_b[n]);
                    pending_last = int'(event_b[n]);
                end
                default: `FAIL($sformatf("unknown event kind %0d", event_kind[n]))
            endcase
        end
    endtask

    // Pilot unit model for the bench's own tests: the 45 continual pilots of 2K, the
    // vectoring CORDIC, the previous symbol's phases by bank and ordinal, the sums and flags.
    // Every symbol is reported with the move flag and reference step of its own window. A bank
    // holds only the ordinals that the last symbol closed in it wrote, and a pilot beyond them
    // adds nothing to the phase and slope sums. Flag 1 compares the count and checksum with the
    // last symbol that closed at its own last pilot, and the first n pilots with the n pilots of
    // the symbol last closed in the other bank.
    localparam int PILOTS = 45;
    localparam int LAST_INDEX = 1704;
    localparam int K0 = 1704;
    localparam int ATAN [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    localparam real PI = 3.141592653589793;

    real pilot_base [PILOTS];
    int  model_phase [2][512];
    int  model_written [2];
    bit  model_bank_valid [2];
    int  model_bank;
    int  model_complete_count;
    int  model_complete_checksum;
    int  model_last_checksum;

    function automatic void model_reset();
        for (int b = 0; b < 2; b++) begin
            model_written[b] = 0;
            model_bank_valid[b] = 1'b0;
        end
        model_bank = 0;
        model_complete_count = 0;
        model_complete_checksum = 0;
        model_last_checksum = 0;
    endfunction

    function automatic int pilot_index(input int ordinal);
        return (852 * ordinal + 11) / 22;
    endfunction

    function automatic void pilot_value(input int window, input int ordinal, output int value_i, output int value_q);
        real turn;
        turn = pilot_base[ordinal] + window_turn[window];
        value_i = int'(real'(window_amplitude[window]) * $cos(2.0 * PI * turn));
        value_q = int'(real'(window_amplitude[window]) * $sin(2.0 * PI * turn));
    endfunction

    function automatic void cordic(input int value_i, input int value_q, output int phase, output int magnitude);
        int x;
        int y;
        int z;
        int x_shifted;
        int y_shifted;
        x = 4 * value_i;
        y = 4 * value_q;
        z = 0;
        if (x < 0) begin
            x = -x;
            y = -y;
            z = 32768;
        end
        for (int i = 0; i < 14; i++) begin
            x_shifted = x >>> i;
            y_shifted = y >>> i;
            if (y >= 0) begin
                x = x + y_shifted;
                y = y - x_shifted;
                z = z + ATAN[i];
            end else begin
                x = x - y_shifted;
                y = y + x_shifted;
                z = z - ATAN[i];
            end
        end
        phase = z & 32'hFFFF;
        magnitude = (x >>> 7) > 255 ? 255 : x >>> 7;
    endfunction

    function automatic longint unwrap(input longint step, input longint reference);
        longint value;
        value = step + 65536 * ((reference - step + 32768) >>> 16);
        if (value > 131071) return 131071;
        if (value < -131072) return -131072;
        return value;
    endfunction

    function automatic report_t model_symbol(input int window, input int count, input bit closed_by_next);
        report_t report;
        int      value_i;
        int      value_q;
        int      phase;
        int      magnitude;
        int      previous;
        int      checksum;
        bit      written;
        bit      prefix_matched;
        longint  step;
        report.phase = 0;
        report.slope = 0;
        report.power = 0;
        checksum = 0;
        written = 1'b1;
        prefix_matched = 1'b0;
        for (int o = 0; o < count; o++) begin
            pilot_value(window, o, value_i, value_q);
            cordic(value_i, value_q, phase, magnitude);
            step = 0;
            if (o < model_written[1 - model_bank]) begin
                previous = model_phase[1 - model_bank][o];
                step = unwrap(longint'($signed(16'(phase - previous))), window_ref[window]);
            end else begin
                written = 1'b0;
            end
            model_phase[model_bank][o] = phase;
            report.phase += step;
            report.slope += longint'(2 * pilot_index(o) - K0) * step;
            report.power += magnitude * magnitude;
            checksum = (checksum + pilot_index(o)) % 65536;
            if (o + 1 == model_written[1 - model_bank] && checksum == model_last_checksum) prefix_matched = 1'b1;
        end
        report.count = count;
        report.flags = 0;
        if (!model_bank_valid[1 - model_bank]) report.flags |= 1;
        if (count != model_complete_count || checksum != model_complete_checksum) report.flags |= 2;
        if (model_written[1 - model_bank] != 0 && !prefix_matched) report.flags |= 2;
        if (window_move[window]) report.flags |= 4;
        if (closed_by_next) report.flags |= 8;
        report.written = int'(written && (report.flags & 1) == 0);
        if (!closed_by_next) begin
            model_complete_count = count;
            model_complete_checksum = checksum;
        end
        model_last_checksum = checksum;
        model_written[model_bank] = count;
        model_bank_valid[model_bank] = 1'b1;
        model_bank = 1 - model_bank;
        return report;
    endfunction

    function automatic void expect_report(input report_t report);
        expected.push_back(report);
        expected_total++;
    endfunction

    // FFT of the bench's own tests: each window's pilots back to back, the last one at a chosen
    // core edge. A symbol that lacks its last pilot is closed by the next symbol's first pilot.
    int partial_window = -1;
    int partial_count = 0;
    int window_first_pilot [int];
    int window_last_pilot [int];
    int drain_pilots = 0;
    int last_drain_pilot = 0;
    bit reset_requested = 1'b0;

    task automatic wait_window(input int window, input int limit_edge, output bit found);
        while (fft_start_edge.size() <= window && core_edges < limit_edge) next_half();
        found = fft_start_edge.size() > window;
        if (!found) `FAIL($sformatf("no fft_start for window %0d", window))
    endtask

    task automatic return_symbol(input int window, input int end_edge, input int count, input int reset_after);
        int value_i;
        int value_q;
        while (core_edges < end_edge - 2 * (PILOTS - 1)) next_half();
        for (int o = 0; o < count; o++) begin
            if (o == 0 && partial_window >= 0) begin
                if (window_epoch[partial_window] == epoch) expect_report(model_symbol(partial_window, partial_count, 1'b1));
                partial_window = -1;
            end
            if (o == PILOTS - 1 && window_epoch[window] == epoch) expect_report(model_symbol(window, PILOTS, 1'b0));
            pilot_value(window, o, value_i, value_q);
            pil_valid <= 1'b1;
            pil_index <= 13'(pilot_index(o));
            pil_i <= 12'(value_i);
            pil_q <= 12'(value_q);
            if (o == 0) window_first_pilot[window] = core_edges;
            window_last_pilot[window] = core_edges;
            if (in_drain()) begin
                drain_pilots++;
                last_drain_pilot = core_edges;
            end
            if (near_drain_end()) `FAIL("bench: pilot sent at the end of the drain")
            next_half();
            pilots_sent++;
            if (o == reset_after) reset_requested = 1'b1;
        end
        pil_valid <= 1'b0;
        pil_index <= 13'($urandom);
        pil_i <= 12'($urandom);
        pil_q <= 12'($urandom);
        if (count < PILOTS) begin
            partial_window = window;
            partial_count = count;
        end
    endtask

    // Resets
    int outputs_lost = 0;
    int kept_lost = 0;

    task automatic release_branch();
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;
        drain_start = core_edges;
        drain_end = core_edges + 2 * DRAIN_HALF;
        checking = 1'b1;
    endtask

    task automatic wait_drain();
        while (core_edges < drain_end + 2 * DRAIN_GUARD_HALF) @(posedge clk_qtr);
        #(DRIVE_NS);
    endtask

    // A short rst_n as the top passes it on: all three resets fall at once and the broadcast
    // stops, rst_core_n rises 3 core cycles after rst_n, rst_half_n and rst_qtr_n on the
    // fourth aligned edge after the first one. The front end and the FFT go on.
    task automatic reset_mid_run();
        next_core();
        if (expected.size() != 0) `FAIL($sformatf("%0d reports expected before the reset never came", expected.size()))
        outputs_lost = outputs_sent - fft_outputs;
        kept_lost = kept_sent - metrics_seen;
        if (fft_starts != starts_taken || marks_seen != starts_sent) `FAIL("window start in flight at the reset")
        checking = 1'b0;
        held_known = 1'b0;
        top_in_reset = 1'b1;
        rst_core_n = 1'b0;
        rst_half_n = 1'b0;
        rst_qtr_n = 1'b0;
        model_reset();
        outputs_in_flight.delete();
        reference_reset();
        epoch++;
        repeat (4) next_core();
        fork
            begin
                repeat (3) next_core();
                rst_core_n = 1'b1;
            end
            begin
                repeat (5) @(posedge clk_qtr);
                #(DRIVE_NS);
            end
        join
        release_branch();
        slot_count = 0;
        output_count = 0;
        next_start_kept = kept_sent;
        top_in_reset = 1'b0;
        if (outputs_lost < 0 || outputs_lost > IN_FLIGHT_LIMIT || kept_lost < 0 || kept_lost > IN_FLIGHT_LIMIT) begin
            `FAIL($sformatf("%0d outputs and %0d kept outputs in flight at the reset", outputs_lost, kept_lost))
        end
    endtask

    // Sums of a complete symbol against the one before, over its first common ordinals
    function automatic report_t common_sums(input int window, input int common);
        report_t report;
        int      value_i;
        int      value_q;
        int      phase;
        int      previous;
        int      magnitude;
        int      previous_magnitude;
        longint  step;
        report.phase = 0;
        report.slope = 0;
        report.power = 0;
        for (int o = 0; o < PILOTS; o++) begin
            pilot_value(window, o, value_i, value_q);
            cordic(value_i, value_q, phase, magnitude);
            report.power += magnitude * magnitude;
            if (o < common) begin
                pilot_value(window - 1, o, value_i, value_q);
                cordic(value_i, value_q, previous, previous_magnitude);
                step = unwrap(longint'($signed(16'(phase - previous))), window_ref[window]);
                report.phase += step;
                report.slope += longint'(2 * pilot_index(o) - K0) * step;
            end
        end
        report.count = PILOTS;
        report.flags = 0;
        report.written = 0;
        return report;
    endfunction

    // Missing last pilot: windows every 256 kept outputs (3,584 core cycles), each symbol ending
    // 1,500 core cycles before the fourth following window start. The symbol that lacks its
    // last pilot stays open past that start, and every later report must still carry its own
    // window's move flag and reference step. Only the partial report is lost: the next symbol
    // compares with the last complete one and sums the steps of the ordinals that both hold.
    localparam int TEST_PERIOD_KEPT = 256;
    localparam int TEST_PERIOD_CORE = TEST_PERIOD_KEPT * 14;

    task automatic test_missing_last();
        int windows;
        int dropped;
        bit found;
        report_t want;
        windows = 14;
        // odd windows are moved, so the symbol after the partial one is not
        dropped = 7;
        windows_wanted = windows;
        next_start_kept = kept_sent;
        start_period = TEST_PERIOD_KEPT;
        for (int w = 0; w < windows; w++) begin
            wait_window(w, core_edges + 2 * TEST_PERIOD_CORE, found);
            if (!found) return;
            return_symbol(w, fft_start_edge[w] + 4 * TEST_PERIOD_CORE - 1500, w == dropped ? PILOTS - 1 : PILOTS, -1);
        end

        // The FFT kept to its limit, and the open symbol outlasted the fourth start
        for (int w = 0; w + 4 < windows; w++) begin
            if (window_last_pilot[w] >= fft_start_edge[w + 4]) `FAIL($sformatf("bench: window %0d's last pilot after the fourth following start", w))
        end
        if (window_first_pilot[dropped + 1] <= fft_start_edge[dropped + 4]) begin
            `FAIL("bench: the symbol without its last pilot closed before the fourth following start")
        end

        // Partial report and the one after it
        if (seen.size() < dropped + 2) begin
            `FAIL($sformatf("%0d reports, none for the symbol after the partial one", seen.size()))
            return;
        end
        if (seen[dropped].count != PILOTS - 1 || (seen[dropped].flags & 4'b1010) != 4'b1010) begin
            `FAIL($sformatf("partial report: count %0d flags %b, expected %0d with flags 1 and 3", seen[dropped].count,
                            4'(seen[dropped].flags), PILOTS - 1))
        end
        want = common_sums(dropped + 1, PILOTS - 1);
        if (seen[dropped + 1].count != want.count || seen[dropped + 1].flags != 0) begin
            `FAIL($sformatf("report after the partial one: count %0d flags %b, expected %0d and no flag", seen[dropped + 1].count,
                            4'(seen[dropped + 1].flags), want.count))
        end
        if (seen[dropped + 1].phase != want.phase || seen[dropped + 1].slope != want.slope || seen[dropped + 1].power != want.power) begin
            `FAIL($sformatf("report after the partial one: sums %0d %0d %0d, expected %0d %0d %0d from the %0d common ordinals",
                            seen[dropped + 1].phase, seen[dropped + 1].slope, seen[dropped + 1].power,
                            want.phase, want.slope, want.power, PILOTS - 1))
        end
    endtask

    // Reset with the FFT busy: pilots return 3.0 to 3.5 window periods after their window
    // start and go on through a short reset. One window's pilots come late in the drain, within
    // four of the longest windows from its start. New windows start after the drain, and their
    // reports must be those of a branch that starts from reset with an empty FFT. The windows in
    // the drain set the mode, so the fill that starts again at the drain's end runs on until it
    // is full.
    task automatic test_reset_drain();
        int old_windows;
        int new_windows;
        int reset_window;
        int late_window;
        int end_edge;
        int previous_end;
        bit found;
        old_windows = 8;
        new_windows = 9;
        reset_window = 4;
        late_window = 7;
        windows_wanted = old_windows + new_windows;
        next_start_kept = kept_sent;
        start_period = TEST_PERIOD_KEPT;
        previous_end = 0;
        fork
            begin
                wait (reset_requested);
                reset_mid_run();
            end
        join_none
        for (int w = 0; w < old_windows + new_windows; w++) begin
            wait_window(w, (w == old_windows ? drain_end + 2 * DRAIN_GUARD_HALF : core_edges) + 2 * TEST_PERIOD_CORE, found);
            if (!found) return;
            if (w == reset_window) begin
                end_edge = fft_start_edge[w] + 3 * TEST_PERIOD_CORE + TEST_PERIOD_CORE / 4;
            end else if (w == late_window) begin
                end_edge = fft_start_edge[w] + LONGEST_WINDOWS_CORE;
                if (end_edge > drain_end - 2 * DRAIN_GUARD_HALF) end_edge = drain_end - 2 * DRAIN_GUARD_HALF;
                end_edge -= 2000;
            end else begin
                end_edge = fft_start_edge[w] + 3 * TEST_PERIOD_CORE + int'($urandom_range(0, TEST_PERIOD_CORE / 2));
            end
            if (end_edge < previous_end + 2 * (PILOTS + 16)) end_edge = previous_end + 2 * (PILOTS + 16);
            return_symbol(w, end_edge, PILOTS, w == reset_window ? 20 : -1);
            previous_end = end_edge;
        end

        // Stale pilots reached the branch until the last quarter of the drain
        if (epoch != 1 || drain_pilots == 0 || last_drain_pilot < drain_end - DRAIN_HALF / 2) begin
            `FAIL($sformatf("bench: %0d resets during the run, %0d pilots in the drain, the last %0d core cycles before its end",
                            epoch, drain_pilots, drain_end - last_drain_pilot))
        end
        if (full_from_drain == 0) `FAIL("bench: the fill that started again at the drain's end never became full")
    endtask

    initial begin
        string name;
        void'($value$plusargs("vectors=%s", vectors));
        void'($value$plusargs("test=%s", test));
        name = vectors;
        if (vectors != "") begin
            if (!read_vectors(vectors)) begin
                $display("BENCH FAIL: cannot read %s", vectors);
                $finish;
            end
        end else if (test == "missing_last" || test == "reset_drain") begin
            name = test;
            header_k0 = K0;
            header_last_index = LAST_INDEX;
            for (int o = 0; o < PILOTS; o++) pilot_base[o] = real'($urandom) / 4294967296.0;
            model_reset();
        end else begin
            $display("BENCH FAIL: no vectors (+vectors=FILE) and no test (+test=missing_last or +test=reset_drain)");
            $finish;
        end

        #(DRIVE_NS);
        rst_core_n = 1'b0;
        rst_half_n = 1'b0;
        rst_qtr_n = 1'b0;
        conf_fft_mode = mode_of(header_last_index);
        conf_guard = 2'd3;
        conf_cp_shift = 3'd4;
        conf_k0 = 14'(header_k0);
        conf_last_index = 13'(header_last_index);

        // Core domain first, then the divided domains together on an aligned edge
        repeat (8) next_core();
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_qtr);
        #(DRIVE_NS);
        release_branch();
        repeat (4) @(posedge clk_qtr);
        traffic = 1'b1;
        wait_drain();
        repeat (40) @(posedge clk_qtr);

        if (test == "missing_last") begin
            test_missing_last();
        end else if (test == "reset_drain") begin
            test_reset_drain();
        end else begin
            replay();
        end

        // Drain the datapath and the pilot pipeline, then stop the traffic and compare counts
        repeat (40) next_half();
        traffic = 1'b0;
        repeat (400) next_core();

        if (expected.size() != 0) `FAIL($sformatf("%0d expected reports never came", expected.size()))
        if (reports_seen != expected_total) `FAIL($sformatf("%0d reports for %0d expected", reports_seen, expected_total))
        if (sums_compared == 0) `FAIL("no report with sums")
        // The correlator marks every window start, also those that the drain keeps from the FFT
        if (fft_starts != starts_taken || marks_seen != starts_sent) begin
            `FAIL($sformatf("%0d window starts sent, %0d taken, %0d fft_start and %0d rpt_cp_mark seen", starts_sent, starts_taken, fft_starts, marks_seen))
        end
        if (fft_outputs != outputs_sent - outputs_lost || fft_doubles != 0) begin
            `FAIL($sformatf("%0d outputs sent, %0d fft_valid seen, %0d back to back", outputs_sent, fft_outputs, fft_doubles))
        end
        if (metrics_seen != kept_sent - kept_lost) `FAIL($sformatf("%0d kept outputs sent, %0d rpt_cp_valid seen", kept_sent, metrics_seen))
        if (metrics_expected.size() != 0) `FAIL($sformatf("%0d metrics of kept samples at the FFT port never came", metrics_expected.size()))
        if (metrics_wrong != 0) `FAIL($sformatf("%0d of %0d metrics differ from the reference", metrics_wrong, metrics_compared))
        if (last_cleared_edge < CLEAR_EDGES - 16 || first_counted_edge <= CLEAR_EDGES || first_counted_edge > CLEAR_EDGES + 16) begin
            `FAIL($sformatf("bench: kept samples on port edges %0d and %0d around the drain's end", last_cleared_edge, first_counted_edge))
        end

        $display("%s: %0d pilots, %0d window starts, %0d reports (%0d sums compared, %0d of them on unwritten phases, %0d double), %0d metrics",
                 name, pilots_sent, starts_sent, reports_seen, sums_compared, unwritten_compared, double_reports, metrics_seen);
        $display("%s: %0d metrics compared, %0d of them full, %0d full from the drain's restart, the drain's last kept sample on port edge %0d and the next on edge %0d",
                 name, metrics_compared, full_compared, full_from_drain, last_cleared_edge, first_counted_edge);
        if (test != "") begin
            $display("%s: %0d window starts in a drain, %0d pilots in a drain, %0d outputs and %0d kept outputs cleared by a reset",
                     name, starts_dropped, drain_pilots, outputs_lost, kept_lost);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
