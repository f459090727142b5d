// The runs, one per +test= value

  bit run_expects_updates = 1'b1;
  bit run_checks_datapath = 1'b1;
  // Write times against the loop update, in core cycles from the bench's estimate of the update
  // cycle. A sweep starts here and steps one cycle at a time towards the other outcome until it
  // appears, so that one trial executes in the update's own cycle and the one next to it shows
  // the other outcome, wherever the block's latencies put the update.
  int collision_start = -8;
  bit craft_overwritten = 1'b0;

  task automatic setup_run(int mode, int guard, int pilots, real freq_hz, real ppm);
    int n;
    n = fft_size(mode);
    run_fft_mode = mode;
    run_guard = guard;
    make_pilots(pilots, 1704 * n / 2048, 17);
    channel_setup(n, guard_length(n, guard), freq_hz, ppm);
    set_branch_gain(0, 1.0, 0.3);
    set_branch_gain(1, 0.8, 1.9);
    set_branch_gain(2, 1.25, -2.2);
    set_branch_gain(3, 0.9, 0.7);
    $display("run %s: %0dK, G = N/%0d, %0d pilots, K0 %0d, last %0d, offset %0.1f Hz, sampling %0.1f ppm",
             test_name, n / 1024, 32 >> guard, pilots, pilot_k0, pilot_last, freq_hz, ppm);
  endtask

  function automatic int symbol_half_cycles();
    return 7 * (ch_n + ch_g);
  endfunction

  function automatic real symbol_ns();
    return 14.0 * real'(ch_n + ch_g) * period_ns;
  endfunction

  // STATUS.WINDOW_SET, WINDOW_STAT and CP_ANGLE all clear, as before the first complete frame
  task automatic check_unplaced(string what);
    int status;
    int stat;
    int angle;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_WINDOW_STAT, stat);
    reg_read(ADDR_CP_ANGLE, angle);
    if (status[1] || stat != 0 || angle != 0)
      `FAIL($sformatf("%s: WINDOW_SET %0d, WINDOW_STAT 0x%08h and CP_ANGLE %0d, where no frame has been complete yet", what,
                      status[1], stat, $signed(angle[15:0])))
  endtask

  // Sustained traffic on all branches from a cold start: pull-in, throughput and activity. The
  // correlators are held clear through the reset drain, so no frame before window 1's is
  // complete, the peak search places the window at window 2's start, window 3 is the first that
  // can start moved, and the first moves fall among the loops' first updates.
  localparam int WORKLOAD_UPDATES = 11;

  task automatic test_workload();
    longint q0;
    longint q1;
    longint outputs0 [4];
    longint offered0 [4];
    int pair0;
    real rate_mean;
    int slowest;
    int status;
    longint frames_before;
    setup_run(0, 0, 45, 1000.0, 30.0);
    run_ki_r = 0.45;
    // window 0 returns its pilots back to back with window 1's
    fft_pair_extra = symbol_half_cycles() + 64;
    fft_pair_win = '{0, -1, -1, -1};
    bring_up(4, 2);
    frames_before = pk_frames_known;

    // every window start in the drain, and the first on the FFT port, ends an incomplete frame
    while (win_count == 0) begin
      int seen;
      string where;
      seen = top_count;
      while (top_count == seen)
        @(state_changed);
      where = win_count == 0 ? "in the drain" : "the first on the FFT port";
      core_cycles(400);
      check_unplaced($sformatf("window counter's start %0d, %s", seen, where));
    end
    wait_starts(2);
    q0 = qtr_edges;
    for (int b = 0; b < 4; b++) begin
      outputs0[b] = outputs_per_branch[b];
      offered0[b] = ch_valid_slots[b];
    end
    core_cycles(400);
    check_unplaced("window 1's start on the FFT port");
    if (pk_frames_known != frames_before)
      `FAIL("bench: the peak search model found a complete frame before window 1's")
    pair0 = est_r_hist.size();
    report_reads_in_flight("workload, reads across a report");
    wait_starts(4);
    q1 = qtr_edges;

    // window 1's frame places the window at window 2's start, so window 3 is the first that moves
    reg_read(ADDR_STATUS, status);
    if (!status[1])
      `FAIL("STATUS.WINDOW_SET low after window 1's frame, the first complete one after the drain")
    for (int w = 0; w <= 2; w++)
      if (win_moved[w])
        `FAIL($sformatf("window %0d started moved by %0d samples, before the window was placed", w, win_d[w]))
    rate_mean = 0.0;
    for (int k = pair0; k < est_r_hist.size(); k++)
      rate_mean = rate_mean + real'(est_r_hist[k]) / real'(est_r_hist.size() - pair0);
    slowest = 1 << 30;
    for (int b = 0; b < 4; b++) begin
      longint outputs;
      longint offered;
      real expected;
      int per_kcycle;
      outputs = outputs_per_branch[b] - outputs0[b];
      offered = ch_valid_slots[b] - offered0[b];
      expected = real'(offered) * (real'(R_NOM) + rate_mean) / 4294967296.0;
      per_kcycle = int'((1000 * offered + (q1 - q0) / 2) / (q1 - q0));
      $display("branch %0d: %0d samples offered in %0d clk_qtr cycles, %0d outputs against %0.1f expected",
               b, offered, q1 - q0, outputs, expected);
      if (abs_r(real'(outputs) - expected) > 3.0 + 1.0e-4 * real'(outputs))
        `FAIL($sformatf("branch %0d: output count %0d does not confirm %0d accepted samples", b, outputs, offered))
      if (per_kcycle < slowest)
        slowest = per_kcycle;
    end
    $display("FIGURE input_samples_per_kcycle %0d", slowest);
    // pull-in from the cold start, then every word from the lock updates on
    while (est_f_hist.size() < WORKLOAD_UPDATES && win_count < 20)
      @(state_changed);
    wait_quiet();
    check_pull_in("workload", 0, FREQ_LOCK_UPDATE, hz_word(FREQ_LOCK_HZ), RATE_LOCK_UPDATE, ppm_word(RATE_LOCK_PPM));
    check_window_position("workload", first_move_win, win_done - 1);
    check_counters("workload");
  endtask

  // Register map, reads while the loops run and host writes that meet a loop update
  task automatic test_regs();
    int value;
    int held;
    int result;
    int rw_address [9] = '{ADDR_CTRL, ADDR_MODE, ADDR_PILOT, ADDR_FREQ_GAIN, ADDR_RATE_GAIN,
                            ADDR_POWER_MIN, ADDR_TOTAL_MIN, ADDR_STEP_RANGE, ADDR_WINDOW};
    int rw_mask [9] = '{32'h7, 32'h7F, 32'h1FFF_3FFF, 32'h1FFF_1FFF, 32'h1FFF_1FFF,
                        32'hFF_FFFF, 32'h3FF_FFFF, 32'hFF_FFFF, 32'hFFF};
    int reset_value [19] = '{ID_VALUE, 32'h3, 32'h40, 32'h06A8_06A8, 32'h0CCA_0DCA, 32'h13D1_14D1,
                             32'h100, 32'h400, 32'h10_0000, 32'h4, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int unlisted [7] = '{8'h13, 8'h1F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    setup_run(0, 0, 45, -1200.0, -20.0);
    run_preset = 1'b1;
    // the window stays where it starts, so that no update is lost to a move
    run_ctrl = 7;
    // The NCO starts 0.0027 carrier spacing low, so that window 3's reference step, from frame 1,
    // is about 190, and window 3 carries two pilots whose steps lie just inside half a turn from it.
    run_freq_error = -0.0027 * spacing_word();
    craft_win = '{3, -1};
    craft_pilots = '{21, 23};

    // the core side stays in reset while the first request is raised
    power_up_run();
    rst_fall_t = $realtime;
    rst_cfg_fall_t = $realtime;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    model_reset();
    fft_reset();
    #(period_ns);
    checks_on = 1'b1;
    fork
      begin
        #(60.0 * period_ns - period_ns + DRIVE_NS);
        rst_rise_t = $realtime;
        rst_n = 1'b1;
      end
      begin
        #(2.0 * cfg_period_ns - period_ns + DRIVE_NS);
        rst_cfg_n = 1'b1;
        reg_expect(ADDR_ID, ID_VALUE, "read raised in the first cycle after rst_cfg_n, core side in reset");
      end
    join

    for (int a = 0; a <= ADDR_REPORTS; a++)
      reg_expect(a, reset_value[a], "reset value");
    foreach (unlisted[k]) begin
      reg_expect(unlisted[k], 0, "unlisted address");
      reg_write(unlisted[k], -1);
      reg_expect(unlisted[k], 0, "unlisted address after a write");
    end
    foreach (rw_address[k]) begin
      reg_write(rw_address[k], -1);
      reg_expect(rw_address[k], rw_mask[k], "all ones written");
      reg_write(rw_address[k], 32'h5A5A_A5A5);
      reg_expect(rw_address[k], 32'h5A5A_A5A5 & rw_mask[k], "pattern written");
      reg_write(rw_address[k], 0);
      reg_expect(rw_address[k], 0, "zero written");
    end
    reg_write(ADDR_ID, 0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (int a = ADDR_UPDATES; a <= ADDR_REPORTS; a++) begin
      reg_write(a, -1);
      reg_expect(a, 0, "read-only register after a write");
    end
    reg_write(ADDR_STATUS, -1);
    reg_expect(ADDR_STATUS, 0, "STATUS after writing ones");

    // NCO_FREQ is limited to 2^27, RATE_OFFSET to STEP_RANGE
    reg_write(ADDR_NCO_FREQ, 32'h1234_5678);
    reg_expect(ADDR_NCO_FREQ, 32'h0800_0000, "NCO_FREQ above the limit");
    reg_write(ADDR_NCO_FREQ, 32'h8765_4321);
    reg_expect(ADDR_NCO_FREQ, 32'hF800_0000, "NCO_FREQ below the limit");
    reg_write(ADDR_NCO_FREQ, -12345);
    reg_expect(ADDR_NCO_FREQ, -12345, "NCO_FREQ in range");
    reg_write(ADDR_STEP_RANGE, 32'h10_0000);
    reg_write(ADDR_RATE_OFFSET, 32'h0020_0000);
    reg_expect(ADDR_RATE_OFFSET, 32'h0010_0000, "RATE_OFFSET above STEP_RANGE");
    reg_write(ADDR_RATE_OFFSET, 32'hFFC0_0000);
    reg_expect(ADDR_RATE_OFFSET, 32'hFFF0_0000, "RATE_OFFSET below -STEP_RANGE");
    reg_write(ADDR_STEP_RANGE, 32'h800);
    reg_write(ADDR_RATE_OFFSET, 32'h1000);
    reg_expect(ADDR_RATE_OFFSET, 32'h800, "RATE_OFFSET against a smaller STEP_RANGE");
    reg_write(ADDR_RATE_OFFSET, -32'h345);
    reg_expect(ADDR_RATE_OFFSET, -32'h345, "RATE_OFFSET in range");

    // working configuration, then traffic
    reg_write(ADDR_STEP_RANGE, 32'h10_0000);
    reg_write(ADDR_POWER_MIN, 32'h100);
    reg_write(ADDR_TOTAL_MIN, 32'h400);
    write_configuration();
    core_cycles(8);
    start_traffic();

    // reads that meet the loop update of window 1: each value must be one the register held
    wait_windows_done(2);
    while (!burst_active)
      @(state_changed);
    core_cycles(2 * pilot_count - 12);
    read_in_flight(ADDR_NCO_FREQ);
    read_in_flight(ADDR_RATE_OFFSET);
    read_in_flight(ADDR_UPDATES);

    // host writes of NCO_FREQ aimed across the loop update, one core cycle apart, with the
    // sampling loop's enable low: RATE_OFFSET must keep its value
    wait_quiet();
    reg_write(ADDR_CTRL, 32'h5);
    reg_read(ADDR_RATE_OFFSET, held);
    collision_sweep(1'b0);
    reg_read(ADDR_RATE_OFFSET, value);
    if (value != held)
      `FAIL($sformatf("RATE_OFFSET %0d changed with RATE_LOOP_EN low, held value %0d", value, held))

    // the same for RATE_OFFSET, with the frequency loop's enable low
    reg_write(ADDR_CTRL, 32'h6);
    reg_read(ADDR_NCO_FREQ, held);
    collision_sweep(1'b1);
    reg_read(ADDR_NCO_FREQ, value);
    if (value != held)
      `FAIL($sformatf("NCO_FREQ %0d changed with FREQ_LOOP_EN low, held value %0d", value, held))
    check_lock("regs, after the host writes", 1);

    // PILOT_COUNT and REPORTS ignore writes, also once the reports have set them
    reg_write(ADDR_PILOT_COUNT, 0);
    reg_write(ADDR_REPORTS, 0);
    check_report_registers("PILOT_COUNT and REPORTS after writing zeros");
    reg_write(ADDR_PILOT_COUNT, -1);
    reg_write(ADDR_REPORTS, -1);
    check_report_registers("PILOT_COUNT and REPORTS after writing ones");
    check_counters("regs, end");
    if (crafted_pilots != 8)
      `FAIL($sformatf("bench: %0d pilots placed near half a turn from the reference step, 8 expected", crafted_pilots))
    if (craft_overwritten)
      `FAIL("bench: a host write kept its value over the update of window 3, so its placed pilots went unseen")
  endtask

  // A read whose value must be one that the register held while the access was in flight
  function automatic bit held_between(longint edges [$], longint values [$], longint from_edge, longint to_edge, longint value);
    bit ok;
    longint held_then;
    bit have_before;
    ok = 1'b0;
    have_before = 1'b0;
    held_then = 0;
    foreach (edges[k]) begin
      if (edges[k] <= from_edge) begin
        held_then = values[k];
        have_before = 1'b1;
      end else if (edges[k] <= to_edge && values[k] == value) begin
        ok = 1'b1;
      end
    end
    return ok || (have_before && held_then == value);
  endfunction

  task automatic read_in_flight(int address);
    int value;
    longint t_req;
    longint t_ack;
    bit ok;
    reg_read(address, value);
    t_req = host_req_edge - 8;
    t_ack = host_ack_edge + 8;
    core_cycles(24);
    case (address)
      ADDR_NCO_FREQ: ok = held_between(nco_hist_edge, nco_hist_value, t_req, t_ack, longint'(value));
      ADDR_RATE_OFFSET: ok = held_between(rate_hist_edge, rate_hist_value, t_req, t_ack, longint'(value));
      default: ok = held_between(updates_hist_edge, updates_hist_value, t_req, t_ack, longint'(value));
    endcase
    $display("read of 0x%02h from core edge %0d to %0d: %0d", address, host_req_edge, host_ack_edge, value);
    if (!ok)
      `FAIL($sformatf("read of 0x%02h in flight from core edge %0d to %0d returned %0d, a value the register never held then",
                      address, host_req_edge, host_ack_edge, value))
  endtask

  // One host write aimed at a loop update: outcome 0 when it came before the update, 1 when the
  // host value stayed, -1 when the update could not be predicted
  task automatic collision_trial(bit rate, int offset, output int result);
    longint written;
    longint host_value;
    longint updated;
    longint old_path;
    realtime t_last;
    realtime t_req;
    realtime edge_t;
    int cycles;
    int address;
    int value;
    int lc;
    longint range;
    result = -1;
    wait_quiet();
    lc = (gap_max - 4 + gap_min - 1) / 2;
    if (gap_max < 0)
      `FAIL("bench: no update seen before the trial")
    range = longint'(reg_step_range & 32'hFFFFFF);
    if (rate)
      written = longint'($rtoi(expected_rate_offset())) + ((offset % 2 == 0) ? 2500 : -2500);
    else
      written = longint'($rtoi(expected_freq_word())) + ((offset % 2 == 0) ? 4000 : -4000);
    address = rate ? ADDR_RATE_OFFSET : ADDR_NCO_FREQ;
    while (!burst_active)
      @(state_changed);
    t_last = $realtime - period_ns / 2.0 + 2.0 * real'(pilot_count) * period_ns;
    t_req = t_last + (real'(lc + offset) + 0.3) * period_ns;
    trial_freq = !rate;
    trial_rate = rate;
    trial_slot = -1;
    cfg_aligning = 1'b1;
    @(posedge clk_cfg);
    edge_t = cfg_rise_t;
    cycles = $rtoi((t_req - cfg_period_ns / 2.0 - edge_t) / cfg_period_ns);
    if (cycles < 2)
      `FAIL("bench: no time to align the host clock for the trial")
    cfg_extra_low_ns = (t_req - cfg_period_ns / 2.0 - edge_t) - real'(cycles) * cfg_period_ns;
    repeat (cycles - 1)
      @(posedge clk_cfg);
    host_model_writes = 1'b0;
    reg_write(address, int'(written));
    host_model_writes = 1'b1;
    cfg_aligning = 1'b0;
    trial_freq = 1'b0;
    trial_rate = 1'b0;
    wait_quiet();
    reg_read(address, value);
    host_value = rate ? clamp_l(written, range) : clamp_l(written, FREQ_LIMIT);
    // a trial that met a skipped combination (the window move) is repeated
    if (trial_slot < 0 || !trial_pair_seen) begin
      model_write(address, value);
      result = -2;
      return;
    end
    if (rate) begin
      updated = clamp_l(clamp_l(host_value + cmb_qr[trial_slot], range) + cmb_pr[trial_slot], range);
      old_path = cmb_r[trial_slot];
    end else begin
      updated = clamp_l(clamp_l(host_value + cmb_qf[trial_slot], FREQ_LIMIT) + cmb_pf[trial_slot], FREQ_LIMIT);
      old_path = cmb_f[trial_slot];
    end
    if (rate) begin
      rate_hist_edge.push_back(host_ack_edge);
      rate_hist_value.push_back(longint'(value));
    end else begin
      nco_hist_edge.push_back(host_ack_edge);
      nco_hist_value.push_back(longint'(value));
    end
    if (longint'(value) == host_value) begin
      result = 1;
      if (cmb_window[trial_slot] == craft_win[0])
        craft_overwritten = 1'b1;
      if (rate) begin
        loop_r = host_value;
        loop_ri = host_value;
        loop_r_known = 1'b1;
      end else begin
        loop_f = host_value;
        loop_fi = host_value;
        loop_f_known = 1'b1;
      end
    end else if (longint'(value) == updated && cmb_exact[trial_slot]) begin
      result = 0;
      if (rate) begin
        loop_ri = clamp_l(host_value + cmb_qr[trial_slot], range);
        loop_r = updated;
        loop_r_known = 1'b1;
      end else begin
        loop_fi = clamp_l(host_value + cmb_qf[trial_slot], FREQ_LIMIT);
        loop_f = updated;
        loop_f_known = 1'b1;
      end
    end else begin
      `FAIL($sformatf("%s reads %0d after a host write of %0d near the update: neither the host value nor its update %0d (loop path %0d)",
                      rate ? "RATE_OFFSET" : "NCO_FREQ", value, host_value, updated, old_path))
      model_write(address, value);
    end
    $display("%s write at offset %0d core cycles: %s", rate ? "RATE_OFFSET" : "NCO_FREQ", offset,
             result == 1 ? "host value kept" : (result == 0 ? "written before the update" : "unpredicted"));
  endtask

  // Writes later against the update keep the host value, earlier ones are updated. The sweep
  // steps from the first trial's outcome towards the other one.
  task automatic collision_sweep(bit rate);
    string what;
    string line;
    int offset;
    int first;
    int result;
    int step;
    bit crossed;
    what = rate ? "RATE_OFFSET" : "NCO_FREQ";
    offset = collision_start;
    do
      collision_trial(rate, offset, first);
    while (first == -2);
    line = $sformatf(" %0d:%s", offset, first == 1 ? "kept" : (first == 0 ? "updated" : "?"));
    step = first == 1 ? -1 : 1;
    crossed = 1'b0;
    if (first >= 0)
      for (int k = 0; k < 6 && !crossed; k++) begin
        offset = offset + step;
        do
          collision_trial(rate, offset, result);
        while (result == -2);
        line = {line, $sformatf(" %0d:%s", offset, result == 1 ? "kept" : (result == 0 ? "updated" : "?"))};
        if (result < 0)
          break;
        crossed = result != first;
      end
    $display("%s writes against the update (offset in core cycles: outcome):%s", what, line);
    if (!crossed)
      `FAIL($sformatf("%s: the sweep of write times did not find a later write that kept the host value next to an earlier one that was updated", what))
  endtask

  // A window move with the FFT latency above the guard interval: the flag has to meet its own
  // symbol. Window 1's frame, the first complete one, places the window at window 3, and the
  // frames of windows 3 and 4 may move it once more at window 6. The loops are then held and the
  // channel's delay jumps halfway through window 6, so the two frames after it see the jump and
  // the window moves by it. The frame that measured window 6 holds both sides of the jump and has
  // no true peak. Where the frame before it gave abs(d) >= 2 with the same sign, window 8 starts
  // moved by the offset of the frame across the jump, hundreds of samples, and the window moves
  // back two frames later. The moved window's own report, which the FFT returns half a symbol
  // later, is the one whose update is skipped. Window 8 carries 128 pilots more than the others
  // with the same checksum, so that only the count flags its report and the next one.
  localparam int JUMP_WINDOW = 6;

  task automatic test_window();
    real samples;
    realtime jump_t;
    int move_window;
    int jump_d;
    real tau;
    real wanted;
    int value;
    int skips_before;
    samples = -24.0;
    count_win = JUMP_WINDOW + 2;
    setup_run(0, 0, 45, -1500.0, -25.0);
    run_preset = 1'b1;
    run_backoff = 8;
    fft_latency = symbol_half_cycles() / 2;
    fft_pair_extra = symbol_half_cycles() + 64;
    fft_pair_win = '{JUMP_WINDOW, -1, -1, -1};
    // branch 2's pilots stop halfway through window 8, whose symbol it never closes
    stop_window = JUMP_WINDOW + 2;
    stop_branches = 4'b0100;
    bring_up(4, 2);

    // the loops are held, since the pilots of the window with the jump give steps of no meaning
    wait_starts(JUMP_WINDOW + 1);
    jump_t = $realtime + 0.5 * symbol_ns();
    hold_loops();
    fork
      stopped_branch_reads(JUMP_WINDOW + 2);
    join_none
    skips_before = unused_skips;
    #(jump_t - $realtime);
    ch_toff = ch_toff + samples;
    while (!((moves_seen != 0 && last_move_win >= JUMP_WINDOW + 3) || win_count >= JUMP_WINDOW + 7))
      @(state_changed);
    if (moves_seen == 0 || last_move_win < JUMP_WINDOW + 3) begin
      `FAIL($sformatf("the window did not move after a jump of %0.0f samples", samples))
      return;
    end
    move_window = last_move_win;
    jump_d = last_move_d;

    // A move of window 6 or 7 comes from a frame that measured a window before the jump
    for (int w = JUMP_WINDOW; w <= JUMP_WINDOW + 1; w++) begin
      if (!win_moved[w])
        continue;
      if (!win_measured[w - 2])
        `FAIL($sformatf("bench: window %0d, whose frame moved window %0d, was not measured", w - 2, w))
      else if (abs_r(move_error(win_d[w], win_tau[w - 2])) > window_tolerance())
        `FAIL($sformatf("window %0d started moved by %0d samples, where the start of window %0d asked for %0.1f", w, win_d[w],
                        w - 2, wrap_offset(-(win_tau[w - 2] + real'(run_backoff)))))
    end

    // The move after the jump must be the one that the start of the window that its frame
    // measured asks for. A move of window 8 came from the frame across the jump, which the peak
    // search model alone can judge.
    if (win_moved[JUMP_WINDOW + 2])
      $display("window %0d started moved by %0d samples, from the frame across the jump", JUMP_WINDOW + 2,
               win_d[JUMP_WINDOW + 2]);
    if (!win_measured[JUMP_WINDOW + 1]) begin
      `FAIL($sformatf("bench: window %0d, the placed window that the move is measured from, was not measured", JUMP_WINDOW + 1))
      return;
    end
    tau = window_error_from(move_window - 2, JUMP_WINDOW + 1);
    wanted = wrap_offset(-(tau + real'(run_backoff)));
    $display("window %0d moved by %0d samples after a jump of %0.0f; window %0d started %0.2f samples from the useful part",
             move_window, jump_d, samples, move_window - 2, tau);
    if (abs_r(move_error(jump_d, tau)) > window_tolerance())
      `FAIL($sformatf("the window moved by %0d samples after a jump of %0.0f, where its start asked for %0.1f", jump_d, samples,
                      wanted))

    while (last_combined_window < move_window)
      @(state_changed);
    wait_quiet();
    if (last_combined_window != move_window || !last_combined_skip)
      `FAIL($sformatf("bench expected the moved window %0d to give the skipped combination", move_window))
    check_window_position("window, after the move", move_window, win_done - 1);
    if (unused_skips - skips_before < 2)
      `FAIL($sformatf("bench: the reports of windows %0d and %0d were not both flagged for their pilot counts", JUMP_WINDOW + 2,
                      JUMP_WINDOW + 3))
    reg_read(ADDR_WINDOW_STAT, value);
    if (abs_r(real'($signed(value[15:0]))) > placed_tolerance())
      `FAIL($sformatf("WINDOW_STAT offset %0d after the move", $signed(value[15:0])))
    check_lock("window, after the move", 1);
    while (!stopped_checked)
      @(state_changed);
    check_counters("window, end");
  endtask

  // Dropped pilots, back-to-back symbols, gaps, div_sync events, a faded branch and a stretch
  // without valid samples, all in mid-traffic with the loops holding their lock. Window by window:
  //   1  first pilot dropped in branch 0, last pilot dropped in branch 3, pilots back to back
  //      with window 2's, and the div_sync events
  //   2  last pilot dropped in every branch
  //   3  pilots back to back with window 4's
  //   4  branch 2 faded below POWER_MIN, with the window and the loops held from here on
  //   5  no valid sample in any branch, and branch 0's last pilot on the carrier above LAST_INDEX,
  //      which leaves its symbol open
  //   6  branch 0's last pilot alone, three clk_half cycles after the other branches' last. It
  //      closes the open symbol, whose report is refused six cycles after the accepted ones, and
  //      then its own one-pilot symbol, whose report follows alone and is flagged for its count
  task automatic test_traffic();
    int value;
    int first;
    int outcome [32];
    int offsets [32];
    int trials;
    int blank_skips;
    setup_run(0, 0, 89, -700.0, -35.0);
    run_preset = 1'b1;
    // the correlator quantizes from bit 5 on, two bits lower than the reset value
    run_cp_shift = 2;
    run_ki_f = 0.25;
    run_kp_f = 0.1;
    run_ki_r = 0.25;
    run_kp_r = 0.1;
    fft_pair_extra = symbol_half_cycles() + 64;
    fft_pair_win = '{1, 3, -1, -1};
    mod_win = '{1, 2, 5, 6, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    mod_first = '{4'b0001, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    mod_last = '{4'b1000, 4'b1111, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    mod_raise = '{0, 0, 4'b0001, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    mod_lone = '{0, 0, 0, 4'b0001, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    mod_count = 4;
    run_power_min = 4000;
    set_branch_gain(1, 0.35, 1.9);
    bring_up(4, 2);
    wait_starts(2);
    first = 0;

    // div_sync in phase, then one to three edges out of phase, one of them inside a pilot burst
    fft_gap_prob = 0.2;
    pulse_div_sync(0);
    core_cycles(40);
    reg_read(ADDR_STATUS, value);
    if (value[0])
      `FAIL("STATUS.RESYNC set by a div_sync in phase")
    for (int o = 1; o <= 3; o++) begin
      if (o == 2)
        while (!burst_active)
          @(state_changed);
      pulse_div_sync(o);
      core_cycles(40);
      reg_read(ADDR_STATUS, value);
      if (!value[0])
        `FAIL($sformatf("STATUS.RESYNC not set by a div_sync %0d edges out of phase", o))
      reg_write(ADDR_STATUS, 0);
      reg_read(ADDR_STATUS, value);
      if (!value[0])
        `FAIL("STATUS.RESYNC cleared by writing 0")
      reg_write(ADDR_STATUS, 1);
      reg_read(ADDR_STATUS, value);
      if (value[0])
        `FAIL("STATUS.RESYNC not cleared by writing 1")
    end

    // the clearing write swept across a new RESYNC event, one core cycle apart
    trials = 0;
    for (int o = -10; o <= 12; o++) begin
      offsets[trials] = o;
      resync_trial(o, outcome[trials]);
      trials++;
    end
    for (int k = 1; k < trials; k++)
      if (outcome[k] == 0 && outcome[k - 1] == 1)
        `FAIL($sformatf("RESYNC cleared by a write %0d cycles before the event although an earlier one left it set", offsets[k]))
    if (outcome[0] != 0 || outcome[trials - 1] != 1)
      `FAIL("the sweep of RESYNC events did not cross the clearing write")
    fft_gap_prob = 0.0;

    // branch 2 fades before window 4 starts; the window and the loops are held from here on
    wait_windows_done(4);
    set_branch_gain(2, 0.04, -2.2);
    wait_quiet();
    check_counters("traffic, after the dropped pilots");
    hold_loops();
    reg_write(ADDR_CTRL, 32'h7);

    // every branch without valid for window 5
    wait_windows_done(5);
    for (int b = 0; b < 4; b++)
      ch_valid[b] = 1'b0;
    blank_skips = unused_skips;
    while (last_combined_window < 4)
      @(state_changed);
    wait_quiet();
    check_counters("traffic, branch 2 faded");
    if (model_last_used != 4'b1011)
      `FAIL($sformatf("bench: expected branch 2 without weight, model has %b", model_last_used[3:0]))
    for (int w = first + 1; w < win_done; w++) begin
      real dphase;
      real dtau;
      if (!win_measured[w % WIN_RING] || !win_measured[(w - 1) % WIN_RING] || win_moved[w % WIN_RING])
        continue;
      window_step(w, dphase, dtau);
      if (abs_r(dtau) > 0.1 || abs_r(dphase) > 0.3)
        `FAIL($sformatf("window %0d: the pilots show a jump of %0.3f samples and %0.3f rad across the div_sync events", w, dtau, dphase))
    end
    wait_starts(6);
    for (int b = 0; b < 4; b++)
      ch_valid[b] = 1'b1;
    while (last_combined_window < 5)
      @(state_changed);
    wait_quiet();
    blank_skips = unused_skips - blank_skips;
    check_counters("traffic, no valid samples");
    if (blank_skips == 0)
      `FAIL("bench: window 5 did not lie wholly in the stretch without valid samples")

    // branch 0's lone pilot of window 6
    while (lone_sent == 0)
      @(state_changed);
    wait_quiet();
    check_counters("traffic, a lone last pilot after an open symbol");
    if (refused_reports == 0 || second_reports == 0)
      `FAIL("bench: the lone pilot of window 6 gave no refused report and no second report")
    check_lock("traffic, end", 1);
  endtask

  // Mode written in mid-symbol takes effect at the next window start. The same PILOT value written
  // again in window 1 must change nothing, so the window stays placed.
  task automatic test_mode();
    int value;
    int w;
    real expected_d;
    setup_run(0, 2, 45, 800.0, 20.0);
    run_preset = 1'b1;
    // Idle cycles inside the pilot bursts move the pilot unit's SRAM reads against its paired
    // writes, which back-to-back pilots always meet in the same order
    fft_gap_prob = 0.1;
    bring_up(4, 2);
    wait_starts(2);
    #(0.5 * symbol_ns());
    reg_write(ADDR_PILOT, pilot_value());
    wait_starts(3);
    #(0.5 * symbol_ns());
    reg_read(ADDR_STATUS, value);
    if (!value[1])
      `FAIL("STATUS.WINDOW_SET low after the same PILOT value was written again")
    wait_quiet();
    check_counters("mode, G = N/8");

    // the guard written in mid-symbol
    hold_loops();
    w = win_count;
    run_guard = 0;
    reg_write(ADDR_MODE, mode_value());
    reg_expect(ADDR_MODE, mode_value(), "MODE right after the write");
    ch_next_g = guard_length(ch_n, 0);
    wait_starts(w + 1);
    #(0.4 * symbol_ns());
    reg_read(ADDR_STATUS, value);
    if (value[1])
      `FAIL("STATUS.WINDOW_SET still high after the mode change, before the window was placed again")
    wait_starts(w + 2);
    if (win_moved[(w + 1) % WIN_RING])
      `FAIL("the first window period after the mode write is not 2(N + G) of the new guard")
    ch_g = guard_length(ch_n, 0);

    // window w fills the delay line, and frame w + 1 is the first complete one, decided just
    // after window w + 2 starts
    wait_starts(w + 3);
    core_cycles(400);
    expected_d = wrap_offset(-(win_tau[(w + 1) % WIN_RING] + real'(run_backoff)));
    reg_read(ADDR_WINDOW_STAT, value);
    $display("mode, G = N/32: first frame offset %0d, expected %0.1f from window %0d at %0.2f samples",
             $signed(value[15:0]), expected_d, w + 1, win_tau[(w + 1) % WIN_RING]);
    if (!win_measured[(w + 1) % WIN_RING] || abs_r(real'($signed(value[15:0])) - expected_d) > window_tolerance())
      `FAIL($sformatf("mode, G = N/32: WINDOW_STAT offset %0d, expected %0.1f", $signed(value[15:0]), expected_d))
    if (win_moved[(w + 2) % WIN_RING])
      `FAIL("the window moved after the mode change before a complete frame of the new mode")
    reg_read(ADDR_STATUS, value);
    if (!value[1])
      `FAIL("STATUS.WINDOW_SET low after the first complete frame of the new mode")
    wait_quiet();
    check_lock("mode, G = N/32", 1);
    check_counters("mode, end");
  endtask

  // RESYNC event offset core cycles after the clearing write's request; 1 when RESYNC stays set
  task automatic resync_trial(int offset, output int result);
    int value;
    realtime t_req;
    realtime edge_t;
    int cycles;
    longint sync_edge;
    wait_quiet();
    reg_write(ADDR_STATUS, 1);
    cfg_aligning = 1'b1;
    @(posedge clk_cfg);
    edge_t = cfg_rise_t;
    t_req = edge_t + 6.0 * cfg_period_ns;
    sync_edge = core_edge + longint'((t_req - $realtime) / period_ns) + offset - 2;
    if (cadence_valid && ((sync_edge + 2 - cadence_base) % 4) == 0) begin
      sync_edge++;
      t_req = t_req + period_ns;
    end
    cycles = $rtoi((t_req - cfg_period_ns / 2.0 - edge_t) / cfg_period_ns);
    cfg_extra_low_ns = (t_req - cfg_period_ns / 2.0 - edge_t) - real'(cycles) * cfg_period_ns;
    fork
      begin
        while (core_edge < sync_edge - 1)
          @(posedge clk_core);
        @(negedge clk_core);
        div_sync = 1'b1;
        @(posedge clk_core);
        @(negedge clk_core);
        div_sync = 1'b0;
      end
      begin
        repeat (cycles - 1)
          @(posedge clk_cfg);
        reg_write(ADDR_STATUS, 1);
      end
    join
    cfg_aligning = 1'b0;
    core_cycles(20);
    reg_read(ADDR_STATUS, value);
    result = value[0];
  endtask

  // Each reset alone and together in mid-traffic, ending at chosen places in the symbol. The front
  // ends and the FFT offer samples and pilots through every reset of their domains.
  longint cfg_reset_edge = 0;
  int cfg_reset_window = 1;

  task automatic test_reset();
    longint pairs;
    setup_run(0, 0, 45, 900.0, 25.0);
    run_preset = 1'b1;
    offer_in_reset = 1'b1;

    // both resets at their least length from the state that the unreset run left
    power_up_run();
    rst_fall_t = $realtime;
    rst_cfg_fall_t = $realtime;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    model_reset();
    fft_reset();
    fe_reset_drive();
    fork
      pilots_in_reset();
    join_none
    #(period_ns);
    checks_on = 1'b1;
    fork
      begin
        #(3.0 * period_ns + DRIVE_NS);
        rst_rise_t = $realtime;
        rst_n = 1'b1;
      end
      begin
        #(2.0 * cfg_period_ns - period_ns + DRIVE_NS);
        rst_cfg_n = 1'b1;
      end
    join
    write_configuration();
    core_cycles(8);
    start_traffic();
    while (fft_garbage)
      @(state_changed);
    core_cycles(40);
    reg_expect(ADDR_SKIPS, 0, "pilots driven in reset were taken");
    reg_expect(ADDR_UPDATES, 0, "pilots driven in reset were taken");
    check_report_registers("pilots driven in reset were taken");

    // rst_cfg_n alone as a window's pilots start, with a write offered while it is low: the pilots
    // and the loop update go on, the registers keep their values and the write leaves no trace.
    // rst_n alone then falls on the update's first estimate word. The window is the first from
    // window 1 on that started in place, because a moved window skips its update and sends no words.
    wait_windows_done(2);
    calibrate_latency(1);
    cfg_reset_window = 1;
    while (win_moved[cfg_reset_window % WIN_RING]) begin
      cfg_reset_window++;
      wait_starts(cfg_reset_window + 1);
    end
    while (!(burst_size > 0 && burst_win[burst_head] == cfg_reset_window))
      @(state_changed);
    while (half_edges < burst_ready[burst_head] - 4)
      @(posedge clk_core);
    cfg_reset_edge = core_edge;
    reset_cfg_offer(ADDR_WINDOW, 32'h321, 1'b0);
    reg_expect(ADDR_WINDOW, run_backoff, "write offered while rst_cfg_n was low");
    reg_expect(ADDR_SKIPS, int'(model_skips), "SKIPS after rst_cfg_n alone");
    reset_trial("rst_n alone at its least length on an estimate word, window at a guard start", 1'b0, 1'b1, 0.0);

    // short symbols until every REPORTS field has wrapped, so that the reset below clears fields
    // that all differ; they start after the drain, with the first window on the FFT port
    wait_starts(1);
    report_stream(360);
    reset_trial("both resets at their least length, window in mid-symbol", 1'b1, 1'b0, real'(ch_n / 2));

    // the first update after the drain
    pairs = est_pairs;
    while (est_pairs == pairs && win_count < 6)
      @(state_changed);
    check_lock("reset, end", 1);
  endtask

  // rst_n (and rst_cfg_n with it) in mid-traffic; the block must come back and place the window.
  // The window counter's first window after the release starts offset samples after a guard
  // start, and its period matches the symbol's, so window 1 on the FFT port, whose frame is the
  // first complete one, starts there too. Its decision lands just after window 2 starts.
  task automatic reset_trial(string what, bit both, bit on_estimate, real offset);
    int value;
    real offset_1;
    real expected_d;
    if (on_estimate) begin
      while (est_run != 1)
        @(state_changed);
      $display("%s: rst_n falls with the first estimate word on the port, core edge %0d, rst_cfg_n alone at window %0d", what,
               core_edge, cfg_reset_window);
      if (est_t1 < cfg_reset_edge || est_t1 > cfg_reset_edge + 1000)
        `FAIL("bench: the estimate word was not the one of the update after rst_cfg_n alone")
    end else begin
      core_cycles(rng_range(3, 0, 900));
    end
    if (both)
      reset_cfg_offer(ADDR_WINDOW, 32'h321, 1'b1);
    else
      reset_core(4.0);
    reg_expect(ADDR_CTRL, 3, $sformatf("%s: access in the first cycle after the reset", what));
    check_report_registers($sformatf("%s: right after the reset", what));
    reg_expect(ADDR_NCO_FREQ, 0, $sformatf("%s: NCO_FREQ", what));
    reg_expect(ADDR_UPDATES, 0, $sformatf("%s: UPDATES", what));
    reg_expect(ADDR_WINDOW_STAT, 0, $sformatf("%s: WINDOW_STAT", what));
    if (both)
      reg_expect(ADDR_WINDOW, 4, $sformatf("%s: write offered while rst_cfg_n was low", what));
    // the loops are held, since a window across two symbols gives the loops steps of no meaning
    write_configuration();
    hold_loops();
    core_cycles(8);
    place_first_window(offset);
    start_traffic();
    wait_starts(3);
    core_cycles(400);
    offset_1 = window_offset(win_start_slot[1]);
    expected_d = wrap_offset(real'(ch_g - run_backoff) - offset_1);
    reg_read(ADDR_WINDOW_STAT, value);
    $display("%s: window 1 %0.1f samples after a guard start, first frame offset %0d, expected %0.1f", what, offset_1,
             $signed(value[15:0]), expected_d);
    if (abs_r(real'($signed(value[15:0])) - expected_d) > window_tolerance())
      `FAIL($sformatf("%s: WINDOW_STAT offset %0d, expected %0.1f", what, $signed(value[15:0]), expected_d))
    wait_quiet();
    reg_read(ADDR_STATUS, value);
    if (!value[1])
      `FAIL($sformatf("%s: STATUS.WINDOW_SET low", what))
    check_counters(what);
  endtask

  // Pilots that come late. Every window's pilots come back to back and end about 1,500 core
  // cycles before the fourth following window start, and window 4's symbol lacks its last pilot,
  // so it closes at window 5's first pilot, after that start. On the random samples the window
  // moves now and then, and the update of every moved window's symbol must be skipped. Then the
  // FFT returns each window 3.0 to 3.5 window periods after its start and runs on through rst_n,
  // whose drain must keep every pilot of the windows before it from the new queue and banks.
  localparam int LATE_MOVES = 2;
  localparam int LATE_WINDOWS = 24;

  function automatic bit old_bursts_pending();
    for (int k = 0; k < burst_size; k++)
      if (burst_epoch[(burst_head + k) % BURSTS] != fft_epoch)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_late_pilots();
    int moved_windows;
    int last_moved;
    int updates;
    int skips;
    int status;
    longint pairs;
    setup_run(0, 0, 45, 0.0, 0.0);
    ch_random = 1'b1;
    fft_synthetic = 1'b1;
    synth_slope = 0.01;
    run_power_min = 0;
    run_total_min = 0;
    synth_latency_low = 4 * symbol_half_cycles() - 750 - pilot_count;
    synth_latency_high = synth_latency_low;
    mod_win = '{4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    mod_last = '{4'b1111, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    mod_count = 1;
    bring_up(4, 2);

    // moved windows after window 5, until two of them have been combined. From the window after
    // the second one the FFT returns the pilots 3.0 to 3.5 window periods after the start.
    // Meanwhile the symbol of window 5, which follows one without its last pilot, must make an
    // update with every branch, and its estimate words must be the model's.
    moved_windows = 0;
    last_moved = -1;
    fork
      // The partial symbol is the first from window 4 on whose next window starts unmoved, since
      // a moved window's update is skipped in any case. The choice is made at that next window's
      // start, before the partial window's pilots begin.
      begin
        for (int w = 4; w < 12 && mod_win[0] == w; w++) begin
          while (win_count <= w + 1)
            @(state_changed);
          if (win_moved[(w + 1) % WIN_RING])
            mod_win[0] = w + 1;
        end
      end
      begin
        int first;
        int slot;
        int value;
        longint pairs;
        while (last_combined_window < mod_win[0] + 1 && win_count < LATE_WINDOWS)
          @(state_changed);
        first = model_combinations;
        while (model_combinations == first && win_count < LATE_WINDOWS)
          @(state_changed);
        slot = (cmb_head + cmb_size - 1) % CMB_RING;
        pairs = est_pairs;
        if (last_combined_window != mod_win[0] + 1 || cmb_kind[slot] == KIND_SKIP || cmb_used[slot] != 4'b1111)
          `FAIL($sformatf("bench: the model makes no update of all four branches from the symbol of window %0d (used %b, %s)",
                          mod_win[0] + 1, cmb_used[slot][3:0], cmb_kind[slot] == KIND_SKIP ? "skipped" : "applied"))
        for (int k = 0; k < 200 && est_pairs == pairs; k++)
          @(posedge clk_core);
        // The words are compared where the model knows the loops' state; an earlier update whose
        // steps the bench could not take exactly leaves it unknown until the next exact one.
        if (est_pairs == pairs)
          `FAIL($sformatf("no estimate words from the symbol of window %0d: a missing last pilot in window %0d costs only its partial report",
                          mod_win[0] + 1, mod_win[0]))
        else if ((cmb_f_check[slot] && est_last_f != cmb_f[slot]) || (cmb_r_check[slot] && est_last_r != cmb_r[slot]))
          `FAIL($sformatf("estimate words %0d, %0d from the symbol of window %0d, expected %0d, %0d", est_last_f, est_last_r,
                          mod_win[0] + 1, cmb_f[slot], cmb_r[slot]))
        core_cycles(int'(REPORT_LATE));
        reg_read(ADDR_STATUS, value);
        if (((value >> 4) & 15) != 4'b1111 || value[2])
          `FAIL($sformatf("STATUS 0x%02h after the symbol of window %0d: its update uses every branch and is not skipped",
                          value & 255, mod_win[0] + 1))
        reg_read(ADDR_UPDATES, value);
        if (longint'(value) != model_updates)
          `FAIL($sformatf("UPDATES reads %0d after the symbol of window %0d, expected %0d", value, mod_win[0] + 1, model_updates))
        $display("late pilots: window %0d after the partial symbol of window %0d: UPDATES %0d, estimate words %0d, %0d",
                 mod_win[0] + 1, mod_win[0], value, est_last_f, est_last_r);
      end
      while (moved_windows < LATE_MOVES && win_count < LATE_WINDOWS) begin
        int w;
        w = win_count;
        wait_starts(w + 1);
        if (w >= 6 && win_moved[w % WIN_RING]) begin
          $display("late pilots: window %0d started moved by %0d samples", w, win_d[w % WIN_RING]);
          moved_windows++;
          last_moved = w;
          fork
            late_move_skipped(w);
          join_none
        end
      end
    join
    if (moved_windows < LATE_MOVES)
      `FAIL($sformatf("bench: %0d moved windows after window 5 in %0d windows", moved_windows, LATE_WINDOWS))
    synth_latency_low = 3 * symbol_half_cycles();
    synth_latency_high = 7 * symbol_half_cycles() / 2 - pilot_count;
    while (last_combined_window < last_moved)
      @(state_changed);
    core_cycles(int'(REPORT_LATE));
    wait_quiet();
    check_counters("late pilots, window 4 without its last pilot");

    // rst_n for 4 core cycles with the FFT running on, div_sync sampled on the fourth core edge
    // after the release, and the registers that the reset cleared written again
    fft_through_reset = 1'b1;
    pairs = est_pairs;
    @(negedge clk_core);
    #(DRIVE_NS);
    reset_core(4.0);
    repeat (3)
      @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b0;
    reg_write(ADDR_CTRL, run_ctrl);
    reg_write(ADDR_POWER_MIN, run_power_min);
    reg_write(ADDR_TOTAL_MIN, run_total_min);

    // every pilot of the old windows is in, and no new window has returned any
    while (old_bursts_pending() || win_count < 1)
      @(state_changed);
    reg_read(ADDR_UPDATES, updates);
    reg_read(ADDR_SKIPS, skips);
    reg_read(ADDR_STATUS, status);
    $display("late pilots: after the old windows' pilots and before the new ones' UPDATES %0d, SKIPS %0d, STATUS 0x%02h",
             updates, skips, status & 255);
    if (updates != 0 || skips != 0 || (status & 32'hF4) != 0)
      `FAIL($sformatf("UPDATES %0d, SKIPS %0d and STATUS 0x%02h after rst_n, before any pilot of a window started after it: the pilots of windows started before the reset reached the combiner",
                      updates, skips, status & 255))
    while (est_pairs == pairs && win_count < 8)
      @(state_changed);
    if (est_pairs == pairs)
      `FAIL("no update after the reset")
    wait_quiet();
    check_counters("late pilots, after the reset");
  endtask

  // The combination of a moved window's symbol must be skipped
  task automatic late_move_skipped(int w);
    int status;
    while (last_combined_window < w)
      @(state_changed);
    if (last_combined_window != w)
      return;
    core_cycles(int'(REPORT_LATE));
    reg_read(ADDR_STATUS, status);
    if (!status[2])
      `FAIL($sformatf("STATUS 0x%02h after the symbol of window %0d, which started moved: the update whose symbol follows a window move is skipped",
                      status & 255, w))
  endtask

  // MODE written just after a window start must reach the top's and the branches' shadows at one
  // start. The request rises offset core cycles after the accumulator step that makes the next
  // window's first output, and that window's period shows the start that the block used. The
  // model takes the write at that start. Just after the second start that follows, where the first
  // complete frame of a mode taken at the first start has placed the window, STATUS, WINDOW_STAT
  // and CP_ANGLE must agree with it, as must every window start that the peak search decides.
  task automatic mode_trial(int value, int offset, output int outcome);
    longint target;
    longint step_edge;
    int start_index;
    target = next_start_out;
    step_edge = dp_output_edge(target);
    if (target > 0 && step_edge >= 0 && step_edge - core_edge < 400) begin
      wait_top_starts(top_count + 1);
      target = next_start_out;
      step_edge = dp_output_edge(target);
    end
    if (target <= 0 || step_edge < 0) begin
      `FAIL("bench: the next window start is not known for the MODE write")
      outcome = -1;
      return;
    end
    start_index = top_count;
    model_context = $sformatf(" after MODE 0x%02h was requested %0d core cycles after the step of a window start; the top and the branches take a MODE write at one window start",
                              value, offset);
    mode_trial_open = 1'b1;
    mode_trial_value = value & 32'h7F;
    mode_trial_outcome = -1;
    align_request(core_edge_time(step_edge) + (real'(offset) + 0.3) * period_ns);
    host_model_writes = 1'b0;
    reg_write(ADDR_MODE, value);
    host_model_writes = 1'b1;
    cfg_aligning = 1'b0;
    while (mode_trial_open)
      @(state_changed);
    outcome = mode_trial_outcome;
    wait_top_starts(start_index + 3);
    core_cycles(400);
    check_peak($sformatf("MODE 0x%02h requested %0d core cycles after the step of a window start, taken at the %s start", value,
                         offset, outcome == 0 ? "same" : "next"));
    model_context = "";
  endtask

  // MODE writes swept across a window start, in 2K between G = N/32 and N/4 and then between 2K
  // and 4K, then STATUS reads swept across combinations
  localparam int MODE_TRIALS = 12;
  int mode_trial_values [MODE_TRIALS] = '{32'h4C, 32'h40, 32'h4C, 32'h40, 32'h4C, 32'h40, 32'h4C, 32'h40,
                                          32'h41, 32'h40, 32'h41, 32'h40};
  int mode_trial_offsets [MODE_TRIALS] = '{-12, -8, -4, 0, 4, 8, 12, 16, -8, -4, 4, 12};

  task automatic test_status();
    int outcome;
    int outcomes;
    string line;
    setup_run(0, 0, 45, 0.0, 0.0);
    ch_random = 1'b1;
    fft_pilots_off = 1'b1;
    run_ctrl = 0;
    bring_up(4, 2);
    wait_starts(2);
    line = "";
    outcomes = 0;
    for (int k = 0; k < MODE_TRIALS; k++) begin
      mode_trial(mode_trial_values[k], mode_trial_offsets[k], outcome);
      line = {line, $sformatf(" 0x%02h@%0d:%s", mode_trial_values[k], mode_trial_offsets[k],
                              outcome == 0 ? "same" : (outcome == 1 ? "next" : "?"))};
      if (outcome >= 0)
        outcomes |= 1 << outcome;
    end
    $display("MODE writes against a window start (value@offset in core cycles: start taken):%s", line);
    if (outcomes != 3)
      `FAIL("bench: the MODE writes did not fall on both sides of a window start's step")
    if ((reg_mode & 15) != 0)
      `FAIL("bench: the MODE trials do not end in 2K with G = N/32")

    // STATUS across combinations: even windows with all four branches strong are applied (0xF0),
    // odd ones with branch 0 alone over POWER_MIN are skipped below TOTAL_MIN (0x14). One read
    // per symbol, offset core cycles after its last pilot.
    reg_write(ADDR_CTRL, 32'h4);
    reg_write(ADDR_POWER_MIN, 32'h28000);
    reg_write(ADDR_TOTAL_MIN, 32'h60000);
    fft_pilots_off = 1'b0;
    fft_synthetic = 1'b1;
    synth_alternate = 1'b1;
    synth_latency_low = 3 * symbol_half_cycles() / 2;
    synth_latency_high = synth_latency_low;
    status_sweep();
    wait_quiet();
    check_counters("status, end");
  endtask

  task automatic status_sweep();
    string line;
    int shown_old;
    int shown_new;
    int first;
    first = win_count + 2;
    line = "";
    shown_old = 0;
    shown_new = 0;
    for (int offset = 8; offset <= 34; offset++) begin
      int w;
      int value;
      int shown_before;
      int shown_after;
      longint last_edge;
      w = first + offset - 8;
      while (!(burst_active && burst_win[burst_head] == w && burst_epoch[burst_head] == fft_epoch))
        @(state_changed);
      last_edge = burst_go_edge + 2 * burst_n[burst_head];
      shown_before = status_fields[status_fields.size() - 1];
      align_request(core_edge_time(last_edge) + (real'(offset) + 0.3) * period_ns);
      reg_read(ADDR_STATUS, value);
      cfg_aligning = 1'b0;
      shown_after = status_fields[status_fields.size() - 1];
      if ((value & 32'hF4) == shown_before && shown_before != shown_after) begin
        line = {line, $sformatf(" %0d:old", offset)};
        shown_old++;
      end else if ((value & 32'hF4) == shown_after && shown_before != shown_after) begin
        line = {line, $sformatf(" %0d:new", offset)};
        shown_new++;
      end else begin
        line = {line, $sformatf(" %0d:0x%02h", offset, value & 32'hF4)};
      end
    end
    $display("STATUS reads against the last pilot of a symbol (offset in core cycles: combination seen):%s", line);
    if (shown_old == 0 || shown_new == 0)
      `FAIL("bench: the STATUS reads did not cross a combination")
  endtask

  // Resets in each cycle of a register transfer between the clocks
  localparam int CFG_EDGE_TRIALS = 12;

  // Rising clk_cfg edges after t_from up to and including t_to
  function automatic int cfg_edges_between(realtime t_from, realtime t_to);
    int n;
    n = 0;
    foreach (cfg_rises[k])
      if (cfg_rises[k] > t_from && cfg_rises[k] <= t_to)
        n++;
    return n;
  endfunction

  // An access that rst_n alone met. Counting the rising clk_cfg edges after rst_n falls as E1, E2
  // and so on, the host side's synchronizer takes the reset on C1, E1 or E2, and acts on it from C3.
  // An access is in flight until the edge that takes cfg_req low with cfg_ack high, so a write
  // ending before E1 is not executed again, one ending on E4 or later is, and in between either.
  // cfg_ack raised up to E3 carries the read data from before the reset, and from E4 on the data
  // after it.
  task automatic reset_access_check(bit write, int written, realtime t_rst, int rdata, bit acked, string what,
                                    output bit landed);
    int value;
    int ack_edge;
    int end_edge;
    ack_edge = cfg_edges_between(t_rst, host_ack_t - cfg_period_ns / 2.0);
    end_edge = cfg_edges_between(t_rst, host_drop_t + cfg_period_ns / 2.0);
    if (est_trace)
      $display("%s: request at %0.1f ns, cfg_ack seen at %0.1f ns, cfg_req low at %0.1f ns, rst_n fell at %0.1f ns", what,
               host_req_t, host_ack_t, host_drop_t, t_rst);
    if (!acked)
      `FAIL($sformatf("%s: no cfg_ack", what))
    if (!write) begin
      if (ack_edge <= 3 && rdata != written)
        `FAIL($sformatf("%s: cfg_ack rose on E%0d after rst_n fell with 0x%0h, not the data from before the reset", what,
                        ack_edge, rdata))
      if (ack_edge >= 4 && rdata != 4)
        `FAIL($sformatf("%s: cfg_ack rose on E%0d after rst_n fell with 0x%0h, not the value after the reset", what,
                        ack_edge, rdata))
    end
    reg_read(ADDR_WINDOW, value);
    if (write) begin
      if (end_edge >= 4 && value != written)
        `FAIL($sformatf("%s: the write, in flight until E%0d after rst_n fell, was not executed again (reads 0x%0h)", what,
                        end_edge, value))
      if (end_edge == 0 && value != 4)
        `FAIL($sformatf("%s: the write, ended before rst_n fell, was executed again (reads 0x%0h)", what, value))
      if (value != written && value != 4)
        `FAIL($sformatf("%s: reads 0x%0h", what, value))
    end else if (value != 4) begin
      `FAIL($sformatf("%s: WINDOW reads 0x%0h after rst_n, not its reset value", what, value))
    end
    landed = value == written;
  endtask

  task automatic test_reset_transfer();
    int value;
    int rdata;
    bit acked;
    bit landed;
    string line;
    int previous;
    run_expects_updates = 1'b0;
    setup_run(0, 0, 45, 0.0, 0.0);
    bring_up(4, 2);

    // a full-scale square wave at the front ends, which the mu^2 sub-filter saturates, under the
    // resampler model; then NCO_FREQ at its limit, whose ctl_freq saturates
    ch_square = 1'b1;
    core_cycles(800);
    ch_square = 1'b0;
    reg_write(ADDR_NCO_FREQ, 32'h7FFF_FFFF);
    reg_expect(ADDR_NCO_FREQ, 32'h0800_0000, "NCO_FREQ at its limit");
    reg_write(ADDR_WINDOW, 32'h77);

    // rst_n alone in each core cycle of a write and of a read
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < 36; i++) begin
        realtime t_rst;
        int written;
        written = 32'h100 + i;
        if (kind == 1)
          reg_write(ADDR_WINDOW, written);
        fork
          reg_access(kind == 0, ADDR_WINDOW, written, rdata, acked);
          begin
            @(posedge cfg_req);
            #((real'(i) + 0.4) * period_ns);
            t_rst = $realtime;
            reset_core(4.0);
          end
        join
        reset_access_check(kind == 0, written, t_rst, rdata, acked, $sformatf("%s with rst_n %0d core cycles in",
                           kind == 0 ? "write" : "read", i), landed);
      end

    // rst_n falling just before and just after each clk_cfg edge of a write and of a read, the
    // edge that samples cfg_req low with cfg_ack high among them. The port must serve the
    // accesses that follow.
    cfg_aligning = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      line = "";
      for (int k = 0; k < CFG_EDGE_TRIALS; k++)
        for (int side = -1; side <= 1; side += 2) begin
          realtime t_rst;
          int written;
          written = 32'h400 + 2 * k + (side + 1) / 2;
          if (kind == 1)
            reg_write(ADDR_WINDOW, written);
          fork
            reg_access(kind == 0, ADDR_WINDOW, written, rdata, acked);
            begin
              @(posedge cfg_req);
              #(cfg_period_ns / 2.0 + real'(k) * cfg_period_ns + real'(side) * 0.3);
              t_rst = $realtime;
              reset_core(4.0);
            end
          join
          reset_access_check(kind == 0, written, t_rst, rdata, acked, $sformatf("rst_n %0.1f ns %s clk_cfg edge %0d of a %s", 0.3,
                             side < 0 ? "before" : "after", k, kind == 0 ? "write" : "read"), landed);
          line = {line, $sformatf(" %0d%s:%s", k, side < 0 ? "-" : "+", kind == 1 ? (rdata == 4 ? "reset" : "old") :
                                  (landed ? "landed" : "reset"))};
          reg_write(ADDR_POWER_MIN, 32'h5000 + k);
          reg_expect(ADDR_POWER_MIN, 32'h5000 + k, $sformatf("write after rst_n at clk_cfg edge %0d", k));
          reg_expect(ADDR_ID, ID_VALUE, $sformatf("read after rst_n at clk_cfg edge %0d", k));
        end
      $display("rst_n around the clk_cfg edges of a %s (edge after cfg_req rose, before or after: outcome):%s",
               kind == 0 ? "write" : "read", line);
    end
    cfg_aligning = 1'b0;

    // rst_n at its least length from one to three core cycles before a write is raised: the
    // request waits for the core side, and the write lands against the reset values
    cfg_aligning = 1'b1;
    for (int i = 1; i <= 3; i++) begin
      int written;
      written = 32'h180 + i;
      @(negedge clk_cfg);
      fork
        reg_access(1'b1, ADDR_WINDOW, written, rdata, acked);
        begin
          #(cfg_period_ns - (real'(i) + 0.5) * period_ns);
          reset_core(4.0);
        end
      join
      if (!req_in_core_reset_seen)
        `FAIL($sformatf("bench: the write was not raised in rst_n %0d cycles after it fell", i))
      reg_expect(ADDR_WINDOW, written, "write raised while rst_n was low");
    end
    cfg_aligning = 1'b0;

    // rst_cfg_n alone in each cfg cycle of a write and of a read, then an access in the first
    // cycle after it
    reg_write(ADDR_WINDOW, 32'h55);
    previous = 32'h55;
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < 10; i++) begin
        int written;
        written = 32'h200 + i;
        fork
          reg_access(kind == 0, ADDR_WINDOW, written, rdata, acked);
          begin
            @(posedge cfg_req);
            #((real'(i) + 0.37) * cfg_period_ns);
            reset_cfg(2.0);
          end
        join
        if (kind == 1 && acked && rdata != previous)
          `FAIL($sformatf("read with rst_cfg_n %0d cycles in returned 0x%0h", i, rdata))
        reg_read(ADDR_WINDOW, value);
        if (kind == 0 && value != written && value != previous)
          `FAIL($sformatf("write with rst_cfg_n %0d cycles in: reads 0x%0h", i, value))
        if (kind == 1 && value != previous)
          `FAIL($sformatf("read with rst_cfg_n %0d cycles in changed the register to 0x%0h", i, value))
        previous = value;
        reg_write(ADDR_WINDOW, previous + 1);
        previous = previous + 1;
        reg_expect(ADDR_WINDOW, previous, "write after rst_cfg_n");
      end

    // both together in each core cycle of a write
    for (int i = 0; i < 30; i++) begin
      int written;
      written = 32'h300 + i;
      fork
        reg_access(1'b1, ADDR_WINDOW, written, rdata, acked);
        begin
          @(posedge cfg_req);
          #((real'(i) + 0.6) * period_ns);
          fork
            reset_core(4.0);
            reset_cfg(2.0);
          join
        end
      join
      reg_read(ADDR_WINDOW, value);
      if (value != 4 && value != written)
        `FAIL($sformatf("write with both resets %0d cycles in: reads 0x%0h", i, value))
      reg_expect(ADDR_CTRL, 3, "CTRL after both resets");
    end

    // a request raised while the core side is in reset waits for it
    fork
      reset_core(40.0);
      begin
        core_cycles(6);
        reg_expect(ADDR_PILOT, 32'h06A8_06A8, "read raised in reset");
      end
    join
    reg_write(ADDR_WINDOW, 32'h9);
    reg_expect(ADDR_WINDOW, 32'h9, "write after a long reset");
    check_report_registers("after a long reset");
    pulse_div_sync(-1);
  endtask

  // 8K with G = N/4: the longest delay line and 177-pilot symbols. The windows fall near the start
  // of a guard, about 2040 samples early, and the NCO lags by 0.05 carrier spacing, so the first
  // complete frame, window 1's, must give both. Window 0 returns its pilots back to back with
  // window 1's, whose update is checked bit-exact.
  task automatic test_fft8k();
    int value;
    int stat;
    real expected_d;
    real angle;
    setup_run(2, 3, 177, 0.3 * 64.0e6 / 7.0 / 8192.0, -20.0);
    // FFT_MODE 3 is taken as 8K
    run_fft_mode = 3;
    run_preset = 1'b1;
    run_freq_error = -0.05 * spacing_word();
    fft_pair_extra = symbol_half_cycles() + 64;
    fft_pair_win = '{0, -1, -1, -1};
    bring_up(4, 2);

    // the decision of window 1's frame lands shortly after window 2 starts
    wait_starts(3);
    core_cycles(400);
    reg_read(ADDR_WINDOW_STAT, stat);
    reg_read(ADDR_CP_ANGLE, value);
    angle = real'($signed(value[15:0])) / 65536.0;
    $display("8K first frame: CP angle %0.4f turn, expected 0.05", angle);
    if (abs_r(angle - 0.05) > 0.01)
      `FAIL($sformatf("8K: CP_ANGLE %0d does not show the 0.05 carrier spacing left to the NCO", $signed(value[15:0])))
    reg_read(ADDR_STATUS, value);
    if (!value[1])
      `FAIL("8K: STATUS.WINDOW_SET low after the first complete frame")
    wait_windows_done(2);
    expected_d = wrap_offset(-(win_tau[1] + real'(run_backoff)));
    $display("8K first frame: offset %0d, expected %0.1f from window 1 at %0.1f samples from the useful part",
             $signed(stat[15:0]), expected_d, win_tau[1]);
    if (abs_r(real'($signed(stat[15:0])) - expected_d) > window_tolerance())
      `FAIL($sformatf("8K: WINDOW_STAT offset %0d, expected %0.1f", $signed(stat[15:0]), expected_d))
    wait_quiet();
    check_counters("8K");
  endtask

  // 0.45 carrier spacing with G = N/4: the pilot step is 0.5625 turn, so the CP reference must pick
  // its turn. The mechanism is the same for every N, so 2K shows it in a quarter of the time. The
  // window is held where it starts, so that the first update with a CP reference from a complete
  // frame is not lost to a move, and the frequency loop runs from then on.
  task automatic test_alias();
    int value;
    int first_pair;
    setup_run(0, 3, 45, 0.45 * 64.0e6 / 7.0 / 2048.0, -20.0);
    run_ctrl = 4;
    run_ki_f = 0.61;
    run_kp_f = 0.005;
    loops_any = 1'b1;
    fft_pair_extra = symbol_half_cycles() + 64;
    fft_pair_win = '{0, -1, -1, -1};
    run_preset = 1'b1;
    run_freq_error = -expected_freq_word();
    bring_up(4, 2);
    wait_starts(3);
    core_cycles(400);
    reg_read(ADDR_CP_ANGLE, value);
    $display("CP angle before the loops run: %0d (expected about %0d)", $signed(value[15:0]), $rtoi(0.45 * 65536.0));
    if ($signed(value[15:0]) < 0.40 * 65536.0 || $signed(value[15:0]) > 0.50 * 65536.0)
      `FAIL($sformatf("CP_ANGLE %0d does not show the 0.45 carrier offset", $signed(value[15:0])))

    // CTRL enables the frequency loop after window 3's update, so that window 4's is its first
    wait_windows_done(3);
    while (!(!burst_active && burst_size == 0 && cmb_size == 0))
      @(state_changed);
    wait_quiet();
    // the sampling loop stays at its preset value, since the inter-carrier interference of the
    // 0.45 spacing would kick it until the frequency loop has caught up.
    loops_any = 1'b0;
    first_pair = est_f_hist.size();
    reg_write(ADDR_CTRL, 32'h5);
    wait_windows_done(win_done + 2);
    wait_quiet();
    check_pull_in("0.45 carrier spacing", first_pair, 2, ALIAS_SECOND_SPACINGS * spacing_word(), 1, ppm_word(RATE_LOCK_PPM));
    check_report_registers("0.45 carrier spacing");
  endtask

  // Test mode: scan_mode bypasses the dividers and the reset synchronizers, so clk_half and clk_qtr
  // are clk_core and every reset follows its pin. The tester runs clk_core and clk_cfg at 50 ns.
  // The divider and the slot phase are set through the chains in test mode, so the values that
  // the datapath produces there are not defined, and the run checks the resets and the register
  // port.
  int testmode_fft_outputs = 0;

  task automatic testmode_monitor();
    forever begin
      @(negedge clk_core);
      if (rst_n === 1'b0 && $realtime - rst_fall_t >= 1.0)
        for (int b = 0; b < 4; b++)
          if (fft_valid[b] !== 1'b0 || fft_start[b] !== 1'b0 || est_valid !== 1'b0)
            `FAIL($sformatf("test mode: fft%0d_valid, fft%0d_start or est_valid not low while rst_n is low", b, b))
      if (rst_cfg_n === 1'b0 && $realtime - rst_cfg_fall_t >= 1.0 && cfg_ack !== 1'b0)
        `FAIL("test mode: cfg_ack not low while rst_cfg_n is low")
      if (rst_n === 1'b1 && fft_valid[0] === 1'b1) begin
        testmode_fft_outputs++;
        -> state_changed;
      end
    end
  endtask

  // Cycles of clk_cfg from the request, or from a given time, to cfg_ack
  function automatic real cfg_cycles_since(realtime t);
    return (host_ack_t - t) / cfg_period_ns;
  endfunction

  task automatic test_testmode();
    int value;
    real steady;
    real latency;
    realtime t_release;
    run_expects_updates = 1'b0;
    run_checks_datapath = 1'b0;
`ifndef TB_SCAN_MODE
    `FAIL("the test-mode run needs the bench built with TB_SCAN_MODE, which drives scan_mode")
    return;
`endif
    scan_mode = 1'b1;
    period_ns = 50.0;
    cfg_period_ns = 50.0;
    cfg_aligning = 1'b1;
    for (int b = 0; b < 4; b++) begin
      fe_valid[b] = 1'b1;
      fe_i[b] = 12'sd700;
      fe_q[b] = -12'sd300;
    end
    fork
      testmode_monitor();
    join_none

    // both resets at their least length
    core_cycles(8);
    rst_fall_t = $realtime;
    rst_cfg_fall_t = $realtime;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      #(4.0 * period_ns) rst_n = 1'b1;
      #(2.0 * cfg_period_ns) rst_cfg_n = 1'b1;
    join
    reg_expect(ADDR_ID, ID_VALUE, "test mode: read in the first cycle after both resets");
    reg_expect(ADDR_CTRL, 3, "test mode: CTRL after both resets");
    reg_write(ADDR_WINDOW, 32'h5A);
    reg_expect(ADDR_WINDOW, 32'h5A, "test mode: write on the test clock");

    // A read long after any reset gives the handshake's own latency
    cfg_cycles(6);
    reg_read(ADDR_ID, value);
    steady = cfg_cycles_since(host_req_t);
    $display("test mode: read acknowledged %0.1f clk_cfg cycles after its request", steady);

    // rst_cfg_n alone with a read raised while it is low: the host side leaves reset with the pin,
    // so the read is served in the handshake's own latency counted from the release. Through the
    // synchronizer it would wait two cycles more.
    cfg_cycles(6);
    fork
      begin
        reset_cfg(2.0);
        t_release = $realtime;
      end
      begin
        #(DRIVE_NS);
        reg_read(ADDR_ID, value);
      end
    join
    latency = cfg_cycles_since(t_release);
    $display("test mode: read raised in rst_cfg_n, acknowledged %0.1f clk_cfg cycles after rst_cfg_n rose", latency);
    if (host_req_t > t_release)
      `FAIL("bench: the read was not raised while rst_cfg_n was low")
    if (value != ID_VALUE || latency > steady + 0.5)
      `FAIL($sformatf("test mode: a read raised in rst_cfg_n returned 0x%0h %0.1f cycles after the release, against %0.1f",
                      value, latency, steady))

    // rst_n alone with a read raised while it is low: the core side leaves reset with the pin and
    // becomes ready once it has seen the request low, three cycles at most, so the read is served
    // within the handshake's own latency and those three cycles, counted from the release
    cfg_cycles(6);
    fork
      reset_core(4.0);
      reg_read(ADDR_WINDOW, value);
    join
    latency = cfg_cycles_since(rst_rise_t);
    $display("test mode: read raised in rst_n, acknowledged %0.1f clk_cfg cycles after rst_n rose", latency);
    if (host_req_t > rst_rise_t)
      `FAIL("bench: the read was not raised while rst_n was low")
    if (value != 4 || latency > steady + 3.5)
      `FAIL($sformatf("test mode: a read raised in rst_n returned 0x%0h %0.1f cycles after the release, against %0.1f", value,
                      latency, steady + 3.0))

    // samples on the FFT port, then both resets while one leaves: every valid falls at once
    pulse_div_sync(-1);
    while (testmode_fft_outputs <= 8)
      @(state_changed);
    do begin
      @(posedge clk_core);
      #(DRIVE_NS);
    end while (fft_valid[0] !== 1'b1);
    fork
      reset_core(4.0);
      reset_cfg(2.0);
    join
    reg_expect(ADDR_WINDOW, 4, "test mode: WINDOW after both resets");
    // These resets rise 1 ns after a clk_core edge. The first ones of the run rise on the edge
    // itself, and since the bypass passes rst_n straight to the report registers, whose clock
    // gates are open in reset, REPORTS counts that edge in simulation.
    reg_expect(ADDR_PILOT_COUNT, 0, "test mode: PILOT_COUNT after both resets");
    reg_expect(ADDR_REPORTS, 0, "test mode: REPORTS after both resets");
    core_cycles(20);
    $display("test mode: %0d core cycles with an FFT sample valid", testmode_fft_outputs);
  endtask

  // One process per run keeps each generated function small enough to compile quickly
  task automatic seed_streams();
    rng_seed(0, run_seed);
    rng_seed(1, run_seed + 101);
    rng_seed(2, run_seed + 202);
    rng_seed(3, run_seed + 303);
    est_trace = $test$plusargs("trace");
    void'($value$plusargs("collision_start=%d", collision_start));
    void'($value$plusargs("report_sweep_start=%d", report_sweep_first));
  endtask

  `define TB_RUN(name, body) initial begin #(0.1); if (test_name == name) begin seed_streams(); body; finish_run(); end end

  `TB_RUN("workload", test_workload())
  `TB_RUN("regs", test_regs())
  `TB_RUN("window", test_window())
  `TB_RUN("traffic", test_traffic())
  `TB_RUN("mode", test_mode())
  `TB_RUN("reset", test_reset())
  `TB_RUN("reset_transfer", test_reset_transfer())
  `TB_RUN("late_pilots", test_late_pilots())
  `TB_RUN("status", test_status())
  `TB_RUN("fft8k", test_fft8k())
  `TB_RUN("alias", test_alias())
  `TB_RUN("testmode", test_testmode())

  string known_tests [13] = '{"workload", "regs", "window", "traffic", "mode", "reset", "reset_transfer", "fft8k", "alias",
                              "reference", "testmode", "late_pilots", "status"};

  initial begin
    bit found;
    #(0.1);
    found = 1'b0;
    foreach (known_tests[k])
      if (test_name == known_tests[k])
        found = 1'b1;
    if (!found) begin
      `FAIL($sformatf("unknown test %s", test_name))
      finish_run();
    end
  end

  task automatic finish_run();
    $display("datapath: %0d FFT samples of each branch checked bit-exact, %0d clk_half cycles from the slot to the FFT port",
             dp_checked, dp_latency);
    $display("peak search: %0d frames and %0d window starts checked against the model", pk_frames_known, pk_moves_checked);
    $display("report registers: %0d reads checked, %0d of them with a report in flight; %0d STATUS reads checked", report_reads,
             report_reads_open, status_reads);
    $display("summary: %0d windows, %0d combinations (%0d updates, %0d skipped), %0d estimate pairs, %0d checked bit-exact, %0d edge-checked output changes",
             win_count, model_combinations, model_updates, model_skips, est_pairs, model_checked_words, edge_checked_changes);
    if (latency_count > 0)
      $display("FIGURE loop_latency_core_cycles %0d", latency_max);
    else if (run_expects_updates)
      `FAIL("no loop update completed, so the loop latency was not measured")
    if (run_expects_updates && model_checked_words == 0)
      `FAIL("no estimate word could be checked against the reports")
    if (run_checks_datapath && dp_checked == 0)
      `FAIL("no FFT sample could be checked against the resampler and derotator model")
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask
