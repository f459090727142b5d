// Branch partition: one antenna's resampler, derotator, FFT port, CP correlator and pilot unit.
// Front-end samples enter on clk_qtr, are resampled and derotated on clk_core, and leave for the
// FFT on clk_half. The window start, as it reaches the correlator, loads the configuration shadow
// and pushes the window's move flag and reference step for the pilot unit. Both report streams
// return to clk_core on the edges that start slot phases 1 and 3.
module sync_branch #(
    parameter int FARROW_TAPS = 8
) (
    input  logic        clk_core,
    input  logic        clk_half,
    input  logic        clk_qtr,
    input  logic        rst_core_n,
    input  logic        rst_half_n,
    input  logic        rst_qtr_n,
    input  logic [1:0]  slot_phase,
    input  logic        fe_valid,
    input  logic [11:0] fe_i,
    input  logic [11:0] fe_q,
    input  logic        ctl_strobe,
    input  logic [11:0] ctl_mu,
    input  logic [15:0] ctl_phase,
    input  logic [15:0] ctl_freq,
    input  logic        ctl_keep,
    input  logic        ctl_start,
    input  logic        ctl_move,
    input  logic [17:0] ctl_ref,
    input  logic [1:0]  conf_fft_mode,
    input  logic [1:0]  conf_guard,
    input  logic [2:0]  conf_cp_shift,
    input  logic [13:0] conf_k0,
    input  logic [12:0] conf_last_index,
    output logic        fft_valid,
    output logic [11:0] fft_i,
    output logic [11:0] fft_q,
    output logic        fft_start,
    input  logic        pil_valid,
    input  logic [12:0] pil_index,
    input  logic [11:0] pil_i,
    input  logic [11:0] pil_q,
    output logic        rpt_valid,
    output logic [25:0] rpt_phase,
    output logic [40:0] rpt_slope,
    output logic [23:0] rpt_power,
    output logic [7:0]  rpt_count,
    output logic [3:0]  rpt_flags,
    output logic        rpt_cp_valid,
    output logic [19:0] rpt_cp_i,
    output logic [19:0] rpt_cp_q,
    output logic        rpt_cp_full,
    output logic        rpt_cp_mark,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Slot phase of the present core cycle
    logic [1:0] phase;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            phase <= 2'd3;
        end else begin
            phase <= slot_phase;
        end
    end

    // Broadcast capture, the second register of the two-cycle broadcast
    logic        strobe_capture;
    logic [11:0] mu_capture;
    logic [15:0] phase_capture;
    logic [15:0] freq_capture;
    logic        keep_capture;
    logic        start_capture;
    logic        move_capture;
    logic [17:0] ref_capture;

    always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
        if (!rst_qtr_n) begin
            strobe_capture <= 1'b0;
            mu_capture <= 12'd0;
            phase_capture <= 16'd0;
            freq_capture <= 16'd0;
            keep_capture <= 1'b0;
            start_capture <= 1'b0;
            move_capture <= 1'b0;
            ref_capture <= 18'd0;
        end else begin
            strobe_capture <= ctl_strobe;
            mu_capture <= ctl_mu;
            phase_capture <= ctl_phase;
            freq_capture <= ctl_freq;
            keep_capture <= ctl_keep;
            start_capture <= ctl_start;
            move_capture <= ctl_move;
            ref_capture <= ctl_ref;
        end
    end

    // The move flag and reference step wait here for their window to reach the correlator
    logic        move_held;
    logic [17:0] ref_held;

    always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
        if (!rst_qtr_n) begin
            move_held <= 1'b0;
            ref_held <= 18'd0;
        end else if (start_capture) begin
            move_held <= move_capture;
            ref_held <= ref_capture;
        end
    end

    // Input stage
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic               sample_flag;

    input_stage u_input_stage (
        .clk_qtr     (clk_qtr),
        .rst_qtr_n   (rst_qtr_n),
        .fe_valid    (fe_valid),
        .fe_i        (fe_i),
        .fe_q        (fe_q),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .sample_flag (sample_flag)
    );

    // Resampler
    logic               resampled_valid;
    logic signed [11:0] resampled_i;
    logic signed [11:0] resampled_q;
    logic [11:0]        resampled_mu;
    logic [15:0]        resampled_phase;
    logic signed [15:0] resampled_freq;
    logic               resampled_keep;
    logic               resampled_start;
    logic               resampled_flag;

    farrow #(.TAPS(FARROW_TAPS)) u_farrow (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .scan_en     (scan_en),
        .phase       (phase),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .sample_flag (sample_flag),
        .ctl_strobe  (strobe_capture),
        .ctl_mu      (mu_capture),
        .ctl_phase   (phase_capture),
        .ctl_freq    (freq_capture),
        .ctl_keep    (keep_capture),
        .ctl_start   (start_capture),
        .out_valid   (resampled_valid),
        .out_i       (resampled_i),
        .out_q       (resampled_q),
        .out_mu      (resampled_mu),
        .out_phase   (resampled_phase),
        .out_freq    (resampled_freq),
        .out_keep    (resampled_keep),
        .out_start   (resampled_start),
        .out_flag    (resampled_flag)
    );

    // Derotator
    logic               rotated_valid;
    logic signed [11:0] rotated_i;
    logic signed [11:0] rotated_q;
    logic               rotated_keep;
    logic               rotated_start;
    logic               rotated_flag;

    derotator u_derotator (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .phase      (phase),
        .in_valid   (resampled_valid),
        .in_i       (resampled_i),
        .in_q       (resampled_q),
        .in_mu      (resampled_mu),
        .in_phase   (resampled_phase),
        .in_freq    (resampled_freq),
        .in_keep    (resampled_keep),
        .in_start   (resampled_start),
        .in_flag    (resampled_flag),
        .out_valid  (rotated_valid),
        .out_i      (rotated_i),
        .out_q      (rotated_q),
        .out_keep   (rotated_keep),
        .out_start  (rotated_start),
        .out_flag   (rotated_flag)
    );

    // Reset drain. The FFTs may run through a reset and still hold windows started before it.
    // For DRAIN_CYCLES clk_half cycles after the release no window starts on the FFT port and
    // every pilot is ignored, which covers four windows of 8K with G = N/4 at the slowest
    // resampling step, so that no pilot of an old window reaches the new queue and banks. The
    // correlator is held clear through the drain, so that the peak search places the window
    // only from the second frame after it, while the loops make their first updates.
    localparam int DRAIN_CYCLES = 294912;
    localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

    logic [DRAIN_BITS-1:0] drain_count;
    logic                  drain;
    logic                  drain_clk;

    assign drain = (drain_count != '0);

    clock_gate u_drain_gate (
        .clk         (clk_half),
        .enable      (drain),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk or negedge rst_half_n) begin
        if (!rst_half_n) begin
            drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
        end else begin
            drain_count <= drain_count - 1'b1;
        end
    end

    // FFT output stage
    fft_output u_fft_output (
        .clk_half   (clk_half),
        .rst_half_n (rst_half_n),
        .in_valid   (rotated_valid),
        .in_i       (rotated_i),
        .in_q       (rotated_q),
        .in_start   (rotated_start),
        .drain      (drain),
        .fft_valid  (fft_valid),
        .fft_i      (fft_i),
        .fft_q      (fft_q),
        .fft_start  (fft_start)
    );

    // Window start as the correlator sees it, captured beside the correlator's own input.
    // The move flag and reference step are taken into clk_half here as well.
    logic        start_valid_capture;
    logic        start_flag_capture;
    logic        window_start;
    logic        move_window;
    logic [17:0] ref_window;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            start_valid_capture <= 1'b0;
            start_flag_capture <= 1'b0;
            move_window <= 1'b0;
            ref_window <= 18'd0;
        end else begin
            start_valid_capture <= rotated_valid;
            start_flag_capture <= rotated_start;
            move_window <= move_held;
            ref_window <= ref_held;
        end
    end

    assign window_start = start_valid_capture && start_flag_capture;

    // Configuration shadow
    logic [1:0]  shadow_fft_mode;
    logic [1:0]  shadow_guard;
    logic [2:0]  shadow_cp_shift;
    logic [13:0] shadow_k0;
    logic [12:0] shadow_last_index;
    logic        shadow_changed;

    conf_shadow u_conf_shadow (
        .clk_half          (clk_half),
        .rst_half_n        (rst_half_n),
        .load              (window_start),
        .conf_fft_mode     (conf_fft_mode),
        .conf_guard        (conf_guard),
        .conf_cp_shift     (conf_cp_shift),
        .conf_k0           (conf_k0),
        .conf_last_index   (conf_last_index),
        .shadow_fft_mode   (shadow_fft_mode),
        .shadow_guard      (shadow_guard),
        .shadow_cp_shift   (shadow_cp_shift),
        .shadow_k0         (shadow_k0),
        .shadow_last_index (shadow_last_index),
        .changed           (shadow_changed)
    );

    // CP correlator
    logic        cp_valid;
    logic [19:0] cp_i;
    logic [19:0] cp_q;
    logic        cp_full;
    logic        cp_mark;

    cp_correlator u_cp_correlator (
        .clk_half        (clk_half),
        .rst_half_n      (rst_half_n),
        .scan_en         (scan_en),
        .in_valid        (rotated_valid),
        .in_i            (rotated_i),
        .in_q            (rotated_q),
        .in_keep         (rotated_keep),
        .in_start        (rotated_start),
        .in_flag         (rotated_flag),
        .shadow_fft_mode (shadow_fft_mode),
        .shadow_guard    (shadow_guard),
        .shadow_cp_shift (shadow_cp_shift),
        .clear           (shadow_changed || drain),
        .cp_valid        (cp_valid),
        .cp_i            (cp_i),
        .cp_q            (cp_q),
        .cp_full         (cp_full),
        .cp_mark         (cp_mark)
    );

    // Pilot unit. It takes a queue entry for every window that the FFT is told of, and no
    // pilot in the drain.
    logic        pilot_accept;
    logic        rep_valid;
    logic [25:0] rep_phase;
    logic [40:0] rep_slope;
    logic [23:0] rep_power;
    logic [7:0]  rep_count;
    logic [3:0]  rep_flags;

    assign pilot_accept = pil_valid && !drain;

    pilot_unit u_pilot_unit (
        .clk_half          (clk_half),
        .rst_half_n        (rst_half_n),
        .scan_en           (scan_en),
        .pil_valid         (pilot_accept),
        .pil_index         (pil_index),
        .pil_i             (pil_i),
        .pil_q             (pil_q),
        .start_push        (fft_start),
        .start_move        (move_window),
        .start_ref         (ref_window),
        .shadow_k0         (shadow_k0),
        .shadow_last_index (shadow_last_index),
        .clear             (shadow_changed),
        .rep_valid         (rep_valid),
        .rep_phase         (rep_phase),
        .rep_slope         (rep_slope),
        .rep_power         (rep_power),
        .rep_count         (rep_count),
        .rep_flags         (rep_flags)
    );

    // Reports to clk_core
    report_output u_report_output (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .scan_en      (scan_en),
        .phase        (phase),
        .rep_valid    (rep_valid),
        .rep_phase    (rep_phase),
        .rep_slope    (rep_slope),
        .rep_power    (rep_power),
        .rep_count    (rep_count),
        .rep_flags    (rep_flags),
        .cp_valid     (cp_valid),
        .cp_i         (cp_i),
        .cp_q         (cp_q),
        .cp_full      (cp_full),
        .cp_mark      (cp_mark),
        .rpt_valid    (rpt_valid),
        .rpt_phase    (rpt_phase),
        .rpt_slope    (rpt_slope),
        .rpt_power    (rpt_power),
        .rpt_count    (rpt_count),
        .rpt_flags    (rpt_flags),
        .rpt_cp_valid (rpt_cp_valid),
        .rpt_cp_i     (rpt_cp_i),
        .rpt_cp_q     (rpt_cp_q),
        .rpt_cp_full  (rpt_cp_full),
        .rpt_cp_mark  (rpt_cp_mark)
    );

    // Chains are stitched after placement; scan_mode acts at the top level only
    assign scan_out = 8'd0;

endmodule
