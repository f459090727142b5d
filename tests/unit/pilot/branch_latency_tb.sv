// Partition bench: pilot-to-report latency in core cycles after the reset drain, and the
// correlator metric leaving on clk_core, with the three clocks and the slot phase as the top
// provides them
module branch_latency_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_HALF_PERIOD = 3.90625;
    localparam int LATENCY_LIMIT = 13;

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
        .ctl_move        (1'b0),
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

    // The partition's phase register must hold the present cycle's phase, so the port carries
    // the next cycle's
    always @(posedge clk_core) begin
        #1;
        slot_phase <= 2'((core_edges + 1) % 4);
    end

    int rpt_cp_pulses = 0;
    int rpt_pulses = 0;
    int double_pulses = 0;
    logic rpt_cp_valid_last = 1'b0;
    logic rpt_valid_last = 1'b0;

    always @(posedge clk_core) begin
        if (rpt_cp_valid) rpt_cp_pulses++;
        if (rpt_valid) rpt_pulses++;
        if ((rpt_cp_valid && rpt_cp_valid_last) || (rpt_valid && rpt_valid_last)) double_pulses++;
        rpt_cp_valid_last <= rpt_cp_valid;
        rpt_valid_last <= rpt_valid;
    end

    // Front end and broadcast: a sample every slot, an output in 4 of 7 slots, every other kept
    int slot_count = 0;
    int output_count = 0;
    int fft_count = 0;

    always @(posedge clk_qtr) begin
        #1;
        fe_valid <= rst_qtr_n;
        fe_i <= 12'($urandom_range(0, 1000) - 500);
        fe_q <= 12'($urandom_range(0, 1000) - 500);
        if (rst_qtr_n && (slot_count % 7) inside {0, 2, 4, 5}) begin
            ctl_strobe <= 1'b1;
            ctl_mu <= 12'($urandom);
            ctl_keep <= (output_count % 2 == 0);
            ctl_start <= (output_count % (2 * (2048 + 64)) == 0);
            output_count++;
        end else begin
            ctl_strobe <= 1'b0;
            ctl_keep <= 1'b0;
            ctl_start <= 1'b0;
        end
        if (rst_qtr_n) slot_count++;
    end

    always @(posedge clk_half) begin
        if (fft_valid) fft_count++;
    end

    // One pilot at the mode's last index closes a symbol of its own
    task automatic pilot_latency(output int capture_to_report, output int port_to_report, output int capture_phase);
        int capture_edge;
        @(posedge clk_half);
        #1;
        pil_valid <= 1'b1;
        pil_index <= 13'd1704;
        pil_i <= 12'd700;
        pil_q <= -12'd200;
        port_to_report = core_edges;
        @(posedge clk_half);
        #1;
        capture_edge = core_edges;
        capture_phase = capture_edge % 4;
        pil_valid <= 1'b0;
        while (!rpt_valid) begin
            @(posedge clk_core);
            #1;
        end
        capture_to_report = core_edges - capture_edge;
        port_to_report = core_edges - port_to_report;
    endtask

    int errors = 0;

    initial begin
        int capture_to_report;
        int port_to_report;
        int capture_phase;
        // The resets fall after time zero, so that the simulator sees their edge
        rst_core_n = 1'b1;
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;
        #1;
        rst_core_n = 1'b0;
        rst_half_n = 1'b0;
        rst_qtr_n = 1'b0;
        slot_phase = 2'd0;
        fe_valid = 1'b0;
        fe_i = '0;
        fe_q = '0;
        ctl_strobe = 1'b0;
        ctl_mu = '0;
        ctl_keep = 1'b0;
        ctl_start = 1'b0;
        pil_valid = 1'b0;
        pil_index = '0;
        pil_i = '0;
        pil_q = '0;
        repeat (8) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
        @(posedge clk_qtr);
        #1;
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;

        // Pilots count only once the drain has passed
        while (!fft_start) @(posedge clk_half);
        repeat (3000) @(posedge clk_qtr);

        // Pilots captured on both clk_half edges of a quarter slot
        for (int n = 0; n < 4; n++) begin
            pilot_latency(capture_to_report, port_to_report, capture_phase);
            $display("pilot captured on the edge of phase %0d: %0d core cycles to rpt_valid, %0d from the start of its cycle at the port",
                     capture_phase, capture_to_report, port_to_report);
            if (port_to_report > LATENCY_LIMIT || port_to_report != capture_to_report + 2) errors++;
            repeat (20 + n) @(posedge clk_core);
        end

        repeat (100) @(posedge clk_qtr);
        $display("rpt_cp_valid pulses %0d, fft outputs %0d, rpt_valid pulses %0d, double-width pulses %0d", rpt_cp_pulses, fft_count, rpt_pulses, double_pulses);
        if (rpt_cp_pulses < 800 || rpt_cp_pulses * 2 > fft_count + 2 || rpt_cp_pulses * 2 < fft_count - 2 || rpt_pulses != 4 || double_pulses != 0 || scan_out !== 8'd0) errors++;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #10ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
