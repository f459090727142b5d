// Replays the model's pilot-unit vectors (45, 89 and 177 pilots, short symbols) and compares every report
module pilot_vectors_tb;

    timeunit 1ns;
    timeprecision 1ps;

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
        .clear             (1'b0),
        .rep_valid         (rep_valid),
        .rep_phase         (rep_phase),
        .rep_slope         (rep_slope),
        .rep_power         (rep_power),
        .rep_count         (rep_count),
        .rep_flags         (rep_flags)
    );

    initial clk_half = 1'b0;
    always #7.8125 clk_half = ~clk_half;

    task automatic next_cycle();
        @(posedge clk_half);
        #1;
    endtask

    typedef struct {
        longint phase;
        longint slope;
        longint power;
        int     count;
        int     flags;
    } report_t;

    report_t expected [$];
    int report_number = 0;
    int errors = 0;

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
                    $display("report %0d: count %0d flags %b, expected %0d %b", report_number, rep_count, rep_flags, want.count, 4'(want.flags));
                end
                if (rep_phase != 26'(want.phase) || rep_slope != 41'(want.slope) || rep_power != 24'(want.power)) begin
                    errors++;
                    $display("report %0d: sums %0d %0d %0d, expected %0d %0d %0d", report_number,
                             $signed(rep_phase), $signed(rep_slope), rep_power, want.phase, want.slope, want.power);
                end
            end
            report_number++;
        end
    end

    function automatic int find(input string text, input string pattern);
        for (int i = 0; i + pattern.len() <= text.len(); i++) begin
            if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
        end
        return -1;
    endfunction

    // Pilots go back to back; a symbol boundary gets the FFT's eight idle cycles
    task automatic replay(input string name, output int pilots, output int reports);
        int     file;
        string  line;
        int     position;
        int     k0;
        int     last_index;
        int     kind;
        longint a;
        longint b;
        longint c;
        longint d;
        longint e;
        longint f;
        int     previous_index;
        report_t report;
        int     event_kind [$];
        longint event_a [$];
        longint event_b [$];
        longint event_c [$];
        pilots = 0;
        reports = 0;
        previous_index = -1;
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("cannot open %s", name);
            errors++;
            return;
        end
        void'($fgets(line, file));
        position = find(line, "conf_k0 ");
        if (position < 0 || $sscanf(line.substr(position, line.len() - 1), "conf_k0 %d conf_last_index %d", k0, last_index) != 2) begin
            $display("no configuration in the header of %s", name);
            errors++;
            return;
        end
        shadow_k0 = 14'(k0);
        shadow_last_index = 13'(last_index);
        // Expected reports are queued first, since a report can leave before its line is read
        while ($fgets(line, file) != 0) begin
            if ($sscanf(line, "%d %d %d %d %d %d %d", kind, a, b, c, d, e, f) != 7) continue;
            if (kind == 2) begin
                report.phase = a;
                report.slope = b;
                report.power = c;
                report.count = int'(d);
                report.flags = int'(e);
                expected.push_back(report);
                reports++;
            end else begin
                event_kind.push_back(kind);
                event_a.push_back(a);
                event_b.push_back(b);
                event_c.push_back(c);
            end
        end
        for (int n = 0; n < event_kind.size(); n++) begin
            if (event_kind[n] == 0) begin
                repeat (3) next_cycle();
                start_push <= 1'b1;
                start_move <= 1'(event_a[n]);
                start_ref <= 18'(event_b[n]);
                next_cycle();
                start_push <= 1'b0;
                repeat (3) next_cycle();
            end else begin
                if (int'(event_a[n]) <= previous_index) repeat (8) next_cycle();
                pil_valid <= 1'b1;
                pil_index <= 13'(event_a[n]);
                pil_i <= 12'(event_b[n]);
                pil_q <= 12'(event_c[n]);
                next_cycle();
                pil_valid <= 1'b0;
                pil_index <= 13'($urandom);
                pil_i <= 12'($urandom);
                pil_q <= 12'($urandom);
                previous_index = int'(event_a[n]);
                if (int'(event_a[n]) == last_index) begin
                    repeat (8) next_cycle();
                    previous_index = -1;
                end
                pilots++;
            end
        end
        $fclose(file);
        repeat (20) next_cycle();
    endtask

    initial begin
        string names [4] = '{"tests/cases/pilot_45.txt", "tests/cases/pilot_89.txt", "tests/cases/pilot_177.txt",
                             "tests/cases/pilot_short.txt"};
        int pilots [4];
        int reports [4];
        int total_reports;
        rst_half_n = 1'b0;
        pil_valid = 1'b0;
        pil_index = '0;
        pil_i = '0;
        pil_q = '0;
        start_push = 1'b0;
        start_move = 1'b0;
        start_ref = '0;
        shadow_k0 = '0;
        shadow_last_index = '0;
        total_reports = 0;

        // Each file starts from reset, as the model does
        for (int n = 0; n < 4; n++) begin
            rst_half_n <= 1'b0;
            repeat (4) next_cycle();
            rst_half_n <= 1'b1;
            repeat (3) next_cycle();
            replay(names[n], pilots[n], reports[n]);
            total_reports += reports[n];
            if (pilots[n] < 100 || reports[n] < 10) begin
                errors++;
                $display("%s: only %0d pilots and %0d reports", names[n], pilots[n], reports[n]);
            end
        end

        if (errors == 0 && expected.size() == 0 && report_number == total_reports) begin
            $display("checked %0d reports from the model, sums included", report_number);
            $display("BENCH PASS");
        end else begin
            $display("%0d reports checked, %0d expected, %0d errors, %0d left", report_number, total_reports, errors, expected.size());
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
