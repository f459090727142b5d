// Anabatic-SYNC top: four branch partitions with the shared clocking, control and loops.
// The top divides clk_core, distributes the resets and the slot phase, and holds the register port,
// the resampling and NCO accumulators and the window counter, whose values reach every partition
// through the same two-cycle broadcast. Peak search, combiner and loops close the window, frequency
// and timing loops over the four branches.
module anabatic_sync (
    input  logic        clk_core,
    input  logic        div_sync,
    input  logic        rst_n,
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        fe0_valid,
    input  logic [11:0] fe0_i,
    input  logic [11:0] fe0_q,
    input  logic        fe1_valid,
    input  logic [11:0] fe1_i,
    input  logic [11:0] fe1_q,
    input  logic        fe2_valid,
    input  logic [11:0] fe2_i,
    input  logic [11:0] fe2_q,
    input  logic        fe3_valid,
    input  logic [11:0] fe3_i,
    input  logic [11:0] fe3_q,
    output logic        fft0_valid,
    output logic [11:0] fft0_i,
    output logic [11:0] fft0_q,
    output logic        fft0_start,
    output logic        fft1_valid,
    output logic [11:0] fft1_i,
    output logic [11:0] fft1_q,
    output logic        fft1_start,
    output logic        fft2_valid,
    output logic [11:0] fft2_i,
    output logic [11:0] fft2_q,
    output logic        fft2_start,
    output logic        fft3_valid,
    output logic [11:0] fft3_i,
    output logic [11:0] fft3_q,
    output logic        fft3_start,
    input  logic        pil0_valid,
    input  logic [12:0] pil0_index,
    input  logic [11:0] pil0_i,
    input  logic [11:0] pil0_q,
    input  logic        pil1_valid,
    input  logic [12:0] pil1_index,
    input  logic [11:0] pil1_i,
    input  logic [11:0] pil1_q,
    input  logic        pil2_valid,
    input  logic [12:0] pil2_index,
    input  logic [11:0] pil2_i,
    input  logic [11:0] pil2_q,
    input  logic        pil3_valid,
    input  logic [12:0] pil3_index,
    input  logic [11:0] pil3_i,
    input  logic [11:0] pil3_q,
    output logic        est_valid,
    output logic [31:0] est_data,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [39:0] scan_in,
    output logic [39:0] scan_out
);

    // Clocks and resets
    logic        clk_half;
    logic        clk_qtr;
    logic [1:0]  divider_state;
    logic        resync;
    logic        sync_pulse;
    logic [7:0]  slot_phase_branch;
    logic [1:0]  phase_now;
    logic [1:0]  phase_next;
    logic [1:0]  phase_after_next;
    logic        rst_divider_n;
    logic [4:0]  rst_core_n;
    logic [3:0]  rst_half_n;
    logic [4:0]  rst_qtr_n;
    logic        rst_cfg_sync_n;

    // Register port
    logic        request;
    logic        held_write;
    logic [7:0]  held_address;
    logic [31:0] held_data;
    logic        done;
    logic        core_ready;
    logic        execute;
    logic [31:0] register_value;
    logic [31:0] read_value;
    logic        read_wait;
    logic [31:0] read_data;

    // Register fields
    logic        freq_loop_en;
    logic        rate_loop_en;
    logic        hold_window;
    logic [1:0]  mode_fft_mode;
    logic [1:0]  mode_guard;
    logic [2:0]  mode_cp_shift;
    logic [13:0] mode_k0;
    logic [12:0] mode_last_index;
    logic [31:0] freq_gain;
    logic [31:0] rate_gain;
    logic [23:0] power_min;
    logic [25:0] total_min;
    logic [23:0] step_range;
    logic [11:0] backoff;
    logic        host_freq_we;
    logic [31:0] host_freq;
    logic        host_rate_we;
    logic [31:0] host_rate;

    // Loops and peak search
    logic [31:0] nco_freq;
    logic [31:0] rate_offset;
    logic        update;
    logic        skip;
    logic [3:0]  last_used;
    logic        last_skipped;
    logic        move_req;
    logic [13:0] move_d;
    logic [17:0] ref_step;
    logic [15:0] cp_angle;
    logic [15:0] frame_d;
    logic        window_set;
    logic [1:0]  conf_fft_mode;
    logic [1:0]  conf_guard;
    logic [2:0]  conf_cp_shift;
    logic [13:0] conf_k0;
    logic [12:0] conf_last_index;
    logic        mode_changed;
    logic        window_moved;

    // Crossings and accumulators
    logic [31:0] freq_cross;
    logic [31:0] rate_cross;
    logic [17:0] ref_cross;
    logic        move_valid;
    logic [13:0] move_distance;
    logic        output_next;
    logic        output_here;
    logic [31:0] position;
    logic [31:0] nco_phase;
    logic [15:0] freq_word;
    logic        start_flag;
    logic        keep_flag;
    logic        move_flag;
    logic [1:0]  shadow_fft_mode;
    logic [1:0]  shadow_guard;
    logic [2:0]  shadow_cp_shift;
    logic [13:0] shadow_k0;
    logic [12:0] shadow_last_index;
    logic        shadow_changed;

    // Broadcast
    logic        ctl_strobe;
    logic [11:0] ctl_mu;
    logic [15:0] ctl_phase;
    logic [15:0] ctl_freq;
    logic        ctl_keep;
    logic        ctl_start;
    logic        ctl_move;
    logic [17:0] ctl_ref;

    // Branch reports
    logic [3:0]   rpt_valid;
    logic [103:0] rpt_phase_all;
    logic [163:0] rpt_slope_all;
    logic [95:0]  rpt_power_all;
    logic [31:0]  rpt_count_all;
    logic [15:0]  rpt_flags_all;
    logic [3:0]   rpt_cp_valid;
    logic [79:0]  rpt_cp_i_all;
    logic [79:0]  rpt_cp_q_all;
    logic [3:0]   rpt_cp_full;
    logic [3:0]   rpt_cp_mark;

    // Divider, slot phase and resets
    clock_divider u_clock_divider (
        .clk_core   (clk_core),
        .rst_n      (rst_divider_n),
        .sync_pulse (sync_pulse),
        .scan_mode  (scan_mode),
        .clk_half   (clk_half),
        .clk_qtr    (clk_qtr),
        .state      (divider_state),
        .resync     (resync)
    );

    slot_phase_generator u_slot_phase (
        .clk_core          (clk_core),
        .rst_n             (rst_divider_n),
        .div_sync          (div_sync),
        .divider_state     (divider_state),
        .sync_pulse        (sync_pulse),
        .slot_phase_branch (slot_phase_branch),
        .phase_now         (phase_now),
        .phase_next        (phase_next),
        .phase_after_next  (phase_after_next)
    );

    reset_control u_reset_control (
        .clk_core       (clk_core),
        .clk_half       (clk_half),
        .clk_qtr        (clk_qtr),
        .clk_cfg        (clk_cfg),
        .rst_n          (rst_n),
        .rst_cfg_n      (rst_cfg_n),
        .scan_mode      (scan_mode),
        .rst_divider_n  (rst_divider_n),
        .rst_core_n     (rst_core_n),
        .rst_half_n     (rst_half_n),
        .rst_qtr_n      (rst_qtr_n),
        .rst_cfg_sync_n (rst_cfg_sync_n)
    );

    // Register port and register file
    register_port_host u_port_host (
        .clk_cfg      (clk_cfg),
        .rst_n        (rst_cfg_sync_n),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .request      (request),
        .held_write   (held_write),
        .held_address (held_address),
        .held_data    (held_data),
        .done         (done),
        .ready        (core_ready),
        .read_data    (read_data)
    );

    register_port_core u_port_core (
        .clk_core         (clk_core),
        .rst_n            (rst_core_n[4]),
        .scan_en          (scan_en),
        .request          (request),
        .phase_next       (phase_next),
        .phase_after_next (phase_after_next),
        .held_write       (held_write),
        .read_value       (read_value),
        .read_wait        (read_wait),
        .execute          (execute),
        .done             (done),
        .ready            (core_ready),
        .read_data        (read_data)
    );

    register_file u_register_file (
        .clk_core     (clk_core),
        .rst_n        (rst_core_n[4]),
        .scan_en      (scan_en),
        .execute      (execute),
        .held_write   (held_write),
        .held_address (held_address),
        .held_data    (held_data),
        .read_value   (register_value),
        .read_wait    (read_wait),
        .resync_event (resync),
        .window_set   (window_set),
        .update       (update),
        .skip         (skip),
        .last_used    (last_used),
        .last_skipped (last_skipped),
        .window_moved (window_moved),
        .frame_d      (frame_d),
        .cp_angle     (cp_angle),
        .nco_freq     (nco_freq),
        .rate_offset  (rate_offset),
        .freq_loop_en (freq_loop_en),
        .rate_loop_en (rate_loop_en),
        .hold_window  (hold_window),
        .fft_mode     (mode_fft_mode),
        .guard        (mode_guard),
        .cp_shift     (mode_cp_shift),
        .k0           (mode_k0),
        .last_index   (mode_last_index),
        .freq_gain    (freq_gain),
        .rate_gain    (rate_gain),
        .power_min    (power_min),
        .total_min    (total_min),
        .step_range   (step_range),
        .backoff      (backoff),
        .host_freq_we (host_freq_we),
        .host_freq    (host_freq),
        .host_rate_we (host_rate_we),
        .host_rate    (host_rate)
    );

    // PILOT_COUNT and REPORTS, read through the register file's read value
    report_registers u_report_registers (
        .clk_core       (clk_core),
        .rst_n          (rst_core_n[4]),
        .scan_en        (scan_en),
        .rpt_valid      (rpt_valid),
        .rpt_count_all  (rpt_count_all),
        .held_address   (held_address),
        .register_value (register_value),
        .read_value     (read_value)
    );

    // Peak search, combiner and loops
    peak_search u_peak_search (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n[4]),
        .cp_valid     (rpt_cp_valid),
        .cp_i_all     (rpt_cp_i_all),
        .cp_q_all     (rpt_cp_q_all),
        .cp_full      (rpt_cp_full),
        .cp_mark      (rpt_cp_mark),
        .fft_mode     (conf_fft_mode),
        .guard        (conf_guard),
        .backoff      (backoff),
        .hold_window  (hold_window),
        .mode_changed (mode_changed),
        .move_req     (move_req),
        .move_d       (move_d),
        .ref_step     (ref_step),
        .cp_angle     (cp_angle),
        .frame_d      (frame_d),
        .window_set   (window_set)
    );

    combiner_loops u_combiner_loops (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n[4]),
        .scan_en       (scan_en),
        .rpt_valid     (rpt_valid),
        .rpt_phase_all (rpt_phase_all),
        .rpt_slope_all (rpt_slope_all),
        .rpt_power_all (rpt_power_all),
        .rpt_count_all (rpt_count_all),
        .rpt_flags_all (rpt_flags_all),
        .power_min     (power_min),
        .total_min     (total_min),
        .freq_gain     (freq_gain),
        .rate_gain     (rate_gain),
        .step_range    (step_range),
        .freq_loop_en  (freq_loop_en),
        .rate_loop_en  (rate_loop_en),
        .host_freq_we  (host_freq_we),
        .host_freq     (host_freq),
        .host_rate_we  (host_rate_we),
        .host_rate     (host_rate),
        .nco_freq      (nco_freq),
        .rate_offset   (rate_offset),
        .update        (update),
        .skip          (skip),
        .last_used     (last_used),
        .last_skipped  (last_skipped)
    );

    // Crossings into clk_qtr
    control_crossing u_control_crossing (
        .clk_core        (clk_core),
        .rst_n           (rst_core_n[4]),
        .scan_en         (scan_en),
        .phase_now       (phase_now),
        .phase_next      (phase_next),
        .nco_freq        (nco_freq),
        .rate_offset     (rate_offset),
        .ref_step        (ref_step),
        .move_req        (move_req),
        .move_d          (move_d),
        .shadow_fft_mode   (shadow_fft_mode),
        .shadow_guard      (shadow_guard),
        .shadow_cp_shift   (shadow_cp_shift),
        .shadow_k0         (shadow_k0),
        .shadow_last_index (shadow_last_index),
        .shadow_changed    (shadow_changed),
        .moved_start     (move_flag),
        .freq_cross      (freq_cross),
        .rate_cross      (rate_cross),
        .ref_cross       (ref_cross),
        .move_valid      (move_valid),
        .move_distance   (move_distance),
        .fft_mode        (conf_fft_mode),
        .guard           (conf_guard),
        .cp_shift        (conf_cp_shift),
        .k0              (conf_k0),
        .last_index      (conf_last_index),
        .mode_changed    (mode_changed),
        .window_moved    (window_moved)
    );

    // Accumulators, window and broadcast
    slot_accumulators u_accumulators (
        .clk_qtr     (clk_qtr),
        .rst_n       (rst_qtr_n[4]),
        .freq_cross  (freq_cross),
        .rate_cross  (rate_cross),
        .output_next (output_next),
        .output_here (output_here),
        .position    (position),
        .nco_phase   (nco_phase),
        .freq_word   (freq_word)
    );

    window_counter u_window_counter (
        .clk_qtr           (clk_qtr),
        .rst_n             (rst_qtr_n[4]),
        .output_next       (output_next),
        .move_valid        (move_valid),
        .move_distance     (move_distance),
        .mode_fft_mode     (mode_fft_mode),
        .mode_guard        (mode_guard),
        .mode_cp_shift     (mode_cp_shift),
        .mode_k0           (mode_k0),
        .mode_last_index   (mode_last_index),
        .start_flag        (start_flag),
        .keep_flag         (keep_flag),
        .move_flag         (move_flag),
        .shadow_fft_mode   (shadow_fft_mode),
        .shadow_guard      (shadow_guard),
        .shadow_cp_shift   (shadow_cp_shift),
        .shadow_k0         (shadow_k0),
        .shadow_last_index (shadow_last_index),
        .shadow_changed    (shadow_changed)
    );

    broadcast_launch u_broadcast (
        .clk_qtr     (clk_qtr),
        .rst_n       (rst_qtr_n[4]),
        .output_here (output_here),
        .position    (position),
        .nco_phase   (nco_phase),
        .freq_word   (freq_word),
        .start_flag  (start_flag),
        .keep_flag   (keep_flag),
        .move_flag   (move_flag),
        .ref_cross   (ref_cross),
        .ctl_strobe  (ctl_strobe),
        .ctl_mu      (ctl_mu),
        .ctl_phase   (ctl_phase),
        .ctl_freq    (ctl_freq),
        .ctl_keep    (ctl_keep),
        .ctl_start   (ctl_start),
        .ctl_move    (ctl_move),
        .ctl_ref     (ctl_ref)
    );

    // Estimates
    estimate_output u_estimate (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n[4]),
        .clk_qtr     (clk_qtr),
        .rst_qtr_n   (rst_qtr_n[4]),
        .scan_en     (scan_en),
        .phase_now   (phase_now),
        .phase_next  (phase_next),
        .update      (update),
        .nco_freq    (nco_freq),
        .rate_offset (rate_offset),
        .est_valid   (est_valid),
        .est_data    (est_data)
    );

    // Branch partitions
    sync_branch u_branch0 (
        .clk_core        (clk_core),
        .clk_half        (clk_half),
        .clk_qtr         (clk_qtr),
        .rst_core_n      (rst_core_n[0]),
        .rst_half_n      (rst_half_n[0]),
        .rst_qtr_n       (rst_qtr_n[0]),
        .slot_phase      (slot_phase_branch[1:0]),
        .fe_valid        (fe0_valid),
        .fe_i            (fe0_i),
        .fe_q            (fe0_q),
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
        .fft_valid       (fft0_valid),
        .fft_i           (fft0_i),
        .fft_q           (fft0_q),
        .fft_start       (fft0_start),
        .pil_valid       (pil0_valid),
        .pil_index       (pil0_index),
        .pil_i           (pil0_i),
        .pil_q           (pil0_q),
        .rpt_valid       (rpt_valid[0]),
        .rpt_phase       (rpt_phase_all[25:0]),
        .rpt_slope       (rpt_slope_all[40:0]),
        .rpt_power       (rpt_power_all[23:0]),
        .rpt_count       (rpt_count_all[7:0]),
        .rpt_flags       (rpt_flags_all[3:0]),
        .rpt_cp_valid    (rpt_cp_valid[0]),
        .rpt_cp_i        (rpt_cp_i_all[19:0]),
        .rpt_cp_q        (rpt_cp_q_all[19:0]),
        .rpt_cp_full     (rpt_cp_full[0]),
        .rpt_cp_mark     (rpt_cp_mark[0]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0])
    );

    sync_branch u_branch1 (
        .clk_core        (clk_core),
        .clk_half        (clk_half),
        .clk_qtr         (clk_qtr),
        .rst_core_n      (rst_core_n[1]),
        .rst_half_n      (rst_half_n[1]),
        .rst_qtr_n       (rst_qtr_n[1]),
        .slot_phase      (slot_phase_branch[3:2]),
        .fe_valid        (fe1_valid),
        .fe_i            (fe1_i),
        .fe_q            (fe1_q),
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
        .fft_valid       (fft1_valid),
        .fft_i           (fft1_i),
        .fft_q           (fft1_q),
        .fft_start       (fft1_start),
        .pil_valid       (pil1_valid),
        .pil_index       (pil1_index),
        .pil_i           (pil1_i),
        .pil_q           (pil1_q),
        .rpt_valid       (rpt_valid[1]),
        .rpt_phase       (rpt_phase_all[51:26]),
        .rpt_slope       (rpt_slope_all[81:41]),
        .rpt_power       (rpt_power_all[47:24]),
        .rpt_count       (rpt_count_all[15:8]),
        .rpt_flags       (rpt_flags_all[7:4]),
        .rpt_cp_valid    (rpt_cp_valid[1]),
        .rpt_cp_i        (rpt_cp_i_all[39:20]),
        .rpt_cp_q        (rpt_cp_q_all[39:20]),
        .rpt_cp_full     (rpt_cp_full[1]),
        .rpt_cp_mark     (rpt_cp_mark[1]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8])
    );

    sync_branch u_branch2 (
        .clk_core        (clk_core),
        .clk_half        (clk_half),
        .clk_qtr         (clk_qtr),
        .rst_core_n      (rst_core_n[2]),
        .rst_half_n      (rst_half_n[2]),
        .rst_qtr_n       (rst_qtr_n[2]),
        .slot_phase      (slot_phase_branch[5:4]),
        .fe_valid        (fe2_valid),
        .fe_i            (fe2_i),
        .fe_q            (fe2_q),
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
        .fft_valid       (fft2_valid),
        .fft_i           (fft2_i),
        .fft_q           (fft2_q),
        .fft_start       (fft2_start),
        .pil_valid       (pil2_valid),
        .pil_index       (pil2_index),
        .pil_i           (pil2_i),
        .pil_q           (pil2_q),
        .rpt_valid       (rpt_valid[2]),
        .rpt_phase       (rpt_phase_all[77:52]),
        .rpt_slope       (rpt_slope_all[122:82]),
        .rpt_power       (rpt_power_all[71:48]),
        .rpt_count       (rpt_count_all[23:16]),
        .rpt_flags       (rpt_flags_all[11:8]),
        .rpt_cp_valid    (rpt_cp_valid[2]),
        .rpt_cp_i        (rpt_cp_i_all[59:40]),
        .rpt_cp_q        (rpt_cp_q_all[59:40]),
        .rpt_cp_full     (rpt_cp_full[2]),
        .rpt_cp_mark     (rpt_cp_mark[2]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16])
    );

    sync_branch u_branch3 (
        .clk_core        (clk_core),
        .clk_half        (clk_half),
        .clk_qtr         (clk_qtr),
        .rst_core_n      (rst_core_n[3]),
        .rst_half_n      (rst_half_n[3]),
        .rst_qtr_n       (rst_qtr_n[3]),
        .slot_phase      (slot_phase_branch[7:6]),
        .fe_valid        (fe3_valid),
        .fe_i            (fe3_i),
        .fe_q            (fe3_q),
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
        .fft_valid       (fft3_valid),
        .fft_i           (fft3_i),
        .fft_q           (fft3_q),
        .fft_start       (fft3_start),
        .pil_valid       (pil3_valid),
        .pil_index       (pil3_index),
        .pil_i           (pil3_i),
        .pil_q           (pil3_q),
        .rpt_valid       (rpt_valid[3]),
        .rpt_phase       (rpt_phase_all[103:78]),
        .rpt_slope       (rpt_slope_all[163:123]),
        .rpt_power       (rpt_power_all[95:72]),
        .rpt_count       (rpt_count_all[31:24]),
        .rpt_flags       (rpt_flags_all[15:12]),
        .rpt_cp_valid    (rpt_cp_valid[3]),
        .rpt_cp_i        (rpt_cp_i_all[79:60]),
        .rpt_cp_q        (rpt_cp_q_all[79:60]),
        .rpt_cp_full     (rpt_cp_full[3]),
        .rpt_cp_mark     (rpt_cp_mark[3]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24])
    );

    // The top's own chains are stitched after placement
    assign scan_out[39:32] = 8'd0;

endmodule
