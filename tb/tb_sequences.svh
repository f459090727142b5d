// Resets, bring-up, configuration, waits and the lock checks shared by the runs

  // settings of the run
  int run_fft_mode = 0;
  int run_guard = 0;
  int run_cp_shift = 4;
  int run_backoff = 4;
  real run_ki_f = 0.6;
  real run_kp_f = 0.02;
  real run_ki_r = 0.6;
  real run_kp_r = 0.02;
  int run_ctrl = 3;
  bit run_preset = 1'b0;
  real run_freq_error = 300.0;
  int run_power_min = 32'h100;
  int run_total_min = 32'h400;
  longint slot_at_sync = 0;
  longint release_after_sync = 5;
  longint slot_at_release = 0;
  longint slot_at_first_start = 0;
  longint start_after_release = -1;
  real latency_slots = -1.0;

  function automatic int fft_size(int mode);
    return mode == 0 ? 2048 : (mode == 1 ? 4096 : 8192);
  endfunction

  function automatic int guard_length(int n, int guard);
    return n >> (5 - guard);
  endfunction

  // Loop gains from the measurement gains: ef grows by count x 3.5 (N + G) / 2^16 per unit of F,
  // and es by 2^17 / N x sum (k - k0/2)(k - kc) x (N + G) / R_NOM per unit of RATE_OFFSET.
  function automatic int freq_gain_value(real ki_eff, real kp_eff);
    real kf;
    kf = real'(pilot_count) * 3.5 * real'(ch_n + ch_g) / 65536.0;
    return (gain_field(ki_eff / kf) << 16) | gain_field(kp_eff / kf);
  endfunction

  function automatic int rate_gain_value(real ki_eff, real kp_eff);
    real kr;
    real sum;
    sum = 0.0;
    for (int p = 0; p < pilot_count; p++)
      sum = sum + (real'(pilot_index[p]) - real'(pilot_k0) / 2.0) * real'(pilot_index[p] - carrier_centre);
    kr = 131072.0 / real'(ch_n) * sum * real'(ch_n + ch_g) / real'(R_NOM);
    return (gain_field(ki_eff / kr) << 16) | gain_field(kp_eff / kr);
  endfunction

  function automatic int mode_value();
    return (run_cp_shift << 4) | (run_guard << 2) | run_fft_mode;
  endfunction

  function automatic int pilot_value();
    return (pilot_last << 16) | pilot_k0;
  endfunction

  // Asynchronous assertion now, release after the given number of core periods
  task automatic reset_core(real cycles);
    rst_fall_t = $realtime;
    rst_n = 1'b0;
    rdata_hold_on = 1'b0;
    model_reset();
    fft_reset();
    dp_reset();
    est_run = 0;
    -> state_changed;
    if (offer_in_reset) begin
      fe_reset_drive();
      fork
        pilots_in_reset();
      join_none
    end
    #(cycles * period_ns);
    rst_rise_t = $realtime;
    rst_n = 1'b1;
  endtask

  // Pilots at every clk_half edge from a reset until the half domain leaves it, on the fourth
  // aligned edge after the first, all of which the pilot units must drop. Each would close a
  // one-pilot symbol and make a report.
  task automatic pilots_in_reset();
    fft_garbage = 1'b1;
    for (int b = 0; b < 4; b++) begin
      pil_valid[b] = 1'b1;
      pil_index[b] = 13'(pilot_last);
      pil_i[b] = 12'sd700;
      pil_q[b] = -12'sd300;
    end
    while (!(rst_n && !first_aligned_seen))
      @(posedge clk_core);
    while (!first_aligned_seen)
      @(posedge clk_core);
    while (core_edge < first_aligned_edge + 15)
      @(posedge clk_core);
    fft_garbage = 1'b0;
    -> state_changed;
  endtask

  task automatic reset_cfg(real cycles);
    rst_cfg_fall_t = $realtime;
    rst_cfg_n = 1'b0;
    host_abort = 1'b1;
    cfg_req = 1'b0;
    #(cycles * cfg_period_ns);
    rst_cfg_n = 1'b1;
  endtask

  // rst_cfg_n at its least length from just after a falling clk_cfg edge, with a write offered
  // for one clk_cfg cycle while it is low and withdrawn before it rises. The host side is in
  // reset, so the write must leave no trace.
  task automatic reset_cfg_offer(int address, int value, bit with_core);
    while (host_busy)
      @(posedge clk_cfg);
    host_busy = 1'b1;
    cfg_aligning = 1'b1;
    @(negedge clk_cfg);
    #(DRIVE_NS);
    fork
      reset_cfg(2.0);
      if (with_core)
        reset_core(4.0);
      begin
        @(negedge clk_cfg);
        cfg_we = 1'b1;
        cfg_addr = 8'(address);
        cfg_wdata = value;
        cfg_req = 1'b1;
        @(negedge clk_cfg);
        cfg_req = 1'b0;
      end
    join
    cfg_aligning = 1'b0;
    host_busy = 1'b0;
  endtask

  // One-cycle div_sync. phase_offset picks where E + 2 falls against the present cadence
  // (0 is in phase); a negative value takes the next edge.
  task automatic pulse_div_sync(int phase_offset);
    @(posedge clk_core);
    if (phase_offset >= 0 && cadence_valid)
      while (((core_edge + 1 + 2 - cadence_base) % 4) != longint'(phase_offset))
        @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  task automatic write_configuration();
    reg_write(ADDR_PILOT, pilot_value());
    reg_write(ADDR_MODE, mode_value());
    reg_write(ADDR_FREQ_GAIN, freq_gain_value(run_ki_f, run_kp_f));
    reg_write(ADDR_RATE_GAIN, rate_gain_value(run_ki_r, run_kp_r));
    reg_write(ADDR_WINDOW, run_backoff);
    reg_write(ADDR_CTRL, run_ctrl);
    if (run_power_min != 32'h100)
      reg_write(ADDR_POWER_MIN, run_power_min);
    if (run_total_min != 32'h400)
      reg_write(ADDR_TOTAL_MIN, run_total_min);
    // runs about something else than the pull-in start from estimates the host already holds
    if (run_preset) begin
      reg_write(ADDR_NCO_FREQ, $rtoi(expected_freq_word() + run_freq_error));
      reg_write(ADDR_RATE_OFFSET, $rtoi(expected_rate_offset()) - 400);
    end
  endtask

  task automatic hold_loops();
    reg_write(ADDR_FREQ_GAIN, 0);
    reg_write(ADDR_RATE_GAIN, 0);
  endtask

  // Unreset run before the first reset, with the models and checks off. The simulator clears a
  // register only on a falling edge of its clear, and the divided clocks stop in reset, so a
  // register behind a clear net that starts low would keep its start state through the reset.
  // Running until every reset pipeline has released gives each clear net a falling edge at the
  // first reset. That reset then falls on a valid FFT sample, so that a lost clear on the way to
  // fft_valid shows from any start. Both waits are whole core periods, to keep the reset's phase.
  localparam real POWER_UP_CYCLES = 48.0;

  task automatic power_up_run();
    fork
      begin
        core_cycles(8);
        pulse_div_sync(-1);
      end
      #(POWER_UP_CYCLES * period_ns);
    join
    for (int k = 0; k < 32 && fft_valid[0] !== 1'b1; k++)
      #(period_ns);
  endtask

  // Power-up: both resets at their minimum length from the state that the unreset run left, then
  // the configuration while the divided clocks are stopped, then div_sync.
  task automatic bring_up(real core_len, real cfg_len);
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
        #(core_len * period_ns - period_ns + DRIVE_NS);
        rst_rise_t = $realtime;
        rst_n = 1'b1;
      end
      begin
        #(cfg_len * cfg_period_ns - period_ns + DRIVE_NS);
        rst_cfg_n = 1'b1;
      end
    join
    write_configuration();
    core_cycles(8);
    start_traffic();
  endtask

  task automatic start_traffic();
    slot_at_sync = ch_slot;
    pulse_div_sync(-1);
    while (!first_aligned_seen)
      @(posedge clk_core);
    while (core_edge < half_run_edge)
      @(posedge clk_core);
    slot_at_release = ch_slot;
    release_after_sync = slot_at_release - slot_at_sync;
    start_after_release = -1;
    fork
      begin
        while (!(top_count != 0 || !rst_n))
          @(state_changed);
        slot_at_first_start = start_slot_last;
        start_after_release = slot_at_first_start - slot_at_release;
      end
    join_none
  endtask

  task automatic wait_windows_done(int count);
    while (win_done < count)
      @(state_changed);
  endtask

  task automatic wait_starts(int count);
    while (win_count < count)
      @(state_changed);
  endtask

  // Window starts of the window counter, those in the drain included
  task automatic wait_top_starts(int count);
    while (top_count < count)
      @(state_changed);
  endtask

  // No pilots on the way and no estimate words pending, with room for a few accesses
  task automatic wait_quiet();
    forever begin
      longint next_ready;
      bit busy;
      #(20.0 * period_ns);
      busy = burst_active || lone_mask != 0 || stream_active || stream_slots > 0 || cmb_size > 0 || est_run != 0;
      next_ready = burst_size > 0 ? burst_ready[burst_head] : 64'h7fffffffffffffff;
      if (pend_size > 0) begin
        longint done_half;
        done_half = half_edges + (pend_start[pend_head] + ch_n - kept_count) * 7 / 2 + window_latency(pend_id[pend_head]);
        if (done_half < next_ready)
          next_ready = done_half;
      end
      if (!busy && next_ready - half_edges > 600 && core_edge - last_burst_end_edge > 200)
        break;
    end
  endtask

  // Carrier spacing in units of the frequency word
  function automatic real spacing_word();
    return (64.0e6 / 7.0 / real'(ch_n)) / (32.0e6 * (1.0 + ch_ppm * 1.0e-6)) * 4294967296.0;
  endfunction

  // Lock of both loops, judged on the last estimate words. The frequency word must be within 1% of
  // the carrier spacing of the applied offset (inter-carrier interference then stays about 35 dB
  // down, and the word's own jitter at these gains and noise is about 1 Hz, 0.03% of the spacing in
  // 2K). The rate offset must have the sign of the applied sampling offset and lie within 3 ppm or
  // 10% of it, whichever is larger: the pilot slope resolves about 0.002 samples of drift per 2K
  // symbol, near 1 ppm, before the loop smooths it.
  task automatic check_lock(string what, int words);
    real f_expected;
    real r_expected;
    real f_tol;
    real r_tol;
    real f_mean;
    real r_mean;
    int n;
    n = est_f_hist.size();
    if (n < words) begin
      `FAIL($sformatf("%s: only %0d estimate word pairs, %0d needed for the lock check", what, n, words))
      return;
    end
    f_expected = expected_freq_word();
    r_expected = expected_rate_offset();
    f_tol = 0.01 * spacing_word();
    r_tol = 3.0e-6 * real'(R_NOM);
    if (0.1 * abs_r(r_expected) > r_tol)
      r_tol = 0.1 * abs_r(r_expected);
    f_mean = 0.0;
    r_mean = 0.0;
    for (int k = n - words; k < n; k++) begin
      f_mean = f_mean + real'(est_f_hist[k]) / words;
      r_mean = r_mean + real'(est_r_hist[k]) / words;
      if (abs_r(real'(est_f_hist[k]) - f_expected) > 2.0 * f_tol)
        `FAIL($sformatf("%s: NCO_FREQ word %0d is more than 2%% of the carrier spacing from %0.0f", what, est_f_hist[k], f_expected))
    end
    $display("%s: NCO_FREQ mean %0.1f, applied offset %0.1f (tolerance %0.1f); RATE_OFFSET mean %0.1f, applied %0.1f (tolerance %0.1f)",
             what, f_mean, f_expected, f_tol, r_mean, r_expected, r_tol);
    if (abs_r(f_mean - f_expected) > f_tol)
      `FAIL($sformatf("%s: frequency loop not locked: NCO_FREQ %0.1f against %0.1f", what, f_mean, f_expected))
    if (abs_r(r_mean - r_expected) > r_tol)
      `FAIL($sformatf("%s: sampling loop not locked: RATE_OFFSET %0.1f against %0.1f", what, r_mean, r_expected))
    if (abs_r(r_expected) > r_tol && (r_mean > 0.0) != (r_expected > 0.0))
      `FAIL($sformatf("%s: RATE_OFFSET has the wrong sign", what))
  endtask

  // Pull-in and lock from a cold start at 1000 Hz and 30 ppm with the workload run's gains, from
  // the model over seeds 1 to 50. Updates count the estimate word pairs, so a skipped update does
  // not count.
  localparam int FREQ_LOCK_UPDATE = 5;
  localparam real FREQ_LOCK_HZ = 10.0;
  localparam int RATE_LOCK_UPDATE = 6;
  localparam real RATE_LOCK_PPM = 1.5;
  // the frequency loop's second update at 0.45 carrier spacing, with the window held
  localparam real ALIAS_SECOND_SPACINGS = 0.035;

  function automatic real hz_word(real hz);
    return hz / (32.0e6 * (1.0 + ch_ppm * 1.0e-6)) * 4294967296.0;
  endfunction

  function automatic real ppm_word(real ppm);
    return ppm * 1.0e-6 * real'(R_NOM);
  endfunction

  // Every estimate word pair from update f_first (r_first for RATE_OFFSET) on, counted from pair
  // first_pair, against the applied offsets. A first update of 0 leaves that loop unchecked.
  task automatic check_pull_in(string what, int first_pair, int f_first, real f_tol, int r_first, real r_tol);
    real f_expected;
    real r_expected;
    real f_worst;
    real r_worst;
    int n;
    n = est_f_hist.size() - first_pair;
    if (n < f_first || n < r_first) begin
      `FAIL($sformatf("%s: only %0d updates, the lock check needs %0d", what, n, f_first > r_first ? f_first : r_first))
      return;
    end
    f_expected = expected_freq_word();
    r_expected = expected_rate_offset();
    f_worst = 0.0;
    r_worst = 0.0;
    for (int k = 1; k <= n; k++) begin
      real f_error;
      real r_error;
      f_error = real'(est_f_hist[first_pair + k - 1]) - f_expected;
      r_error = real'(est_r_hist[first_pair + k - 1]) - r_expected;
      if (est_trace)
        $display("%s: update %0d, NCO_FREQ error %0.1f, RATE_OFFSET error %0.1f", what, k, f_error, r_error);
      if (f_first > 0 && k >= f_first) begin
        if (abs_r(f_error) > f_worst)
          f_worst = abs_r(f_error);
        if (abs_r(f_error) > f_tol)
          `FAIL($sformatf("%s: update %0d: NCO_FREQ %0d is %0.1f from the applied offset %0.1f, over %0.1f", what, k,
                          est_f_hist[first_pair + k - 1], f_error, f_expected, f_tol))
      end
      if (r_first > 0 && k >= r_first) begin
        if (abs_r(r_error) > r_worst)
          r_worst = abs_r(r_error);
        if (abs_r(r_error) > r_tol)
          `FAIL($sformatf("%s: update %0d: RATE_OFFSET %0d is %0.1f from the applied offset %0.1f, over %0.1f", what, k,
                          est_r_hist[first_pair + k - 1], r_error, r_expected, r_tol))
      end
    end
    $display("%s: %0d updates; NCO_FREQ within %0.1f of %0.1f from update %0d on (tolerance %0.1f); RATE_OFFSET within %0.1f of %0.1f from update %0d on (tolerance %0.1f)",
             what, n, f_worst, f_expected, f_first, f_tol, r_worst, r_expected, r_first, r_tol);
  endtask

  // Window position: the peak search's offset against the one that the window's true start asks
  // for, from the model at G = N/32 in 2K. Any deciding frame, the first placement from an
  // arbitrary start included, is within WINDOW_ERROR_G64 samples, and a window already placed at
  // BACKOFF within PLACED_ERROR_G64. Other guards keep 1.25 sqrt(G).
  localparam real WINDOW_ERROR_G64 = 15.0;
  localparam real PLACED_ERROR_G64 = 14.0;

  function automatic real window_tolerance();
    real tol;
    if (ch_n == 2048 && ch_g == 64)
      return WINDOW_ERROR_G64;
    tol = 1.25 * $sqrt(real'(ch_g));
    return tol < 4.0 ? 4.0 : tol;
  endfunction

  function automatic real placed_tolerance();
    if (ch_n == 2048 && ch_g == 64)
      return PLACED_ERROR_G64;
    return window_tolerance();
  endfunction

  // A window offset as the peak search reports it, wrapped into [-G, N)
  function automatic real wrap_offset(real d);
    while (d >= real'(ch_n))
      d = d - real'(ch_n + ch_g);
    while (d < -real'(ch_g))
      d = d + real'(ch_n + ch_g);
    return d;
  endfunction

  // Where window w started against the nearest start of a useful part, from the tx times of its
  // start and of the start of window p, which was placed when the bench's FFT measured it. That
  // FFT cannot measure a window about N/2 off, because the two symbols in it weigh about the same.
  function automatic real window_error_from(int w, int p);
    real period;
    real tau;
    period = real'(ch_n + ch_g);
    tau = win_tau[p % WIN_RING] + win_start_tx[w % WIN_RING] - win_start_tx[p % WIN_RING];
    return tau - period * $floor(tau / period + 0.5);
  endfunction

  // A move against the one that the start of the window that its frame measured asks for,
  // compared over the wrap of [-G, N)
  function automatic real move_error(int d, real tau);
    real period;
    real miss;
    period = real'(ch_n + ch_g);
    miss = real'(d) - wrap_offset(-(tau + real'(run_backoff)));
    return miss - period * $floor(miss / period + 0.5);
  endfunction

  task automatic check_window_position(string what, int first, int last);
    int checked;
    checked = 0;
    for (int w = first; w <= last; w++) begin
      int slot;
      real tau;
      slot = w % WIN_RING;
      if (!win_measured[slot])
        continue;
      tau = win_tau[slot];
      checked++;
      if (abs_r(tau + real'(run_backoff)) > window_tolerance() || tau < -real'(ch_g))
        `FAIL($sformatf("%s: window %0d starts %0.2f samples from the useful part, expected about %0d", what, w, tau, -run_backoff))
    end
    if (checked == 0)
      `FAIL($sformatf("%s: no window measured between %0d and %0d", what, first, last))
  endtask

  // Phase step and drift between two windows as the bench's own FFT sees them
  function automatic void window_step(int w, output real dphase, output real dtau);
    int a;
    int b2;
    real sr;
    real si;
    a = (w - 1) % WIN_RING;
    b2 = w % WIN_RING;
    sr = 0.0;
    si = 0.0;
    for (int b = 0; b < 4; b++) begin
      real d;
      d = wrap_pi(win_phase[b2][b] - win_phase[a][b]);
      sr = sr + win_power[b2][b] * $cos(d);
      si = si + win_power[b2][b] * $sin(d);
    end
    dphase = $atan2(si, sr);
    dtau = win_tau[b2] - win_tau[a] - real'(win_d[b2]);
  endfunction

  // Counters and status against the model, at a quiet time
  task automatic check_counters(string what);
    int value;
    reg_read(ADDR_UPDATES, value);
    if (longint'(value) != model_updates)
      `FAIL($sformatf("%s: UPDATES reads %0d, expected %0d", what, value, model_updates))
    reg_read(ADDR_SKIPS, value);
    if (longint'(value) != model_skips)
      `FAIL($sformatf("%s: SKIPS reads %0d, expected %0d", what, value, model_skips))
    reg_read(ADDR_STATUS, value);
    if (((value >> 4) & 15) != model_last_used || ((value >> 2) & 1) != model_last_skipped)
      `FAIL($sformatf("%s: STATUS reads 0x%02h, expected LAST_USED %b and LAST_SKIPPED %0d", what, value & 255,
                      model_last_used[3:0], model_last_skipped))
    check_peak(what);
    // The move count steps at the top's window start, about 20 core cycles before the FFT port
    // shows that start, so the read keeps clear of window starts.
    for (int k = 0; k < 14 * (ch_n + ch_g) && window_seen &&
                    (core_edge - start_edge_last < 100 || core_edge - start_edge_last > 14 * ch_n - 200); k++)
      @(posedge clk_core);
    reg_read(ADDR_WINDOW_STAT, value);
    if (((value >> 16) & 16'hFFFF) != moves_seen)
      `FAIL($sformatf("%s: WINDOW_STAT counts %0d moved window starts, expected the %0d seen on the FFT port", what,
                      (value >> 16) & 16'hFFFF, moves_seen))
    check_report_registers(what);
  endtask

  // Where the first window after the next release must start, as a tx time: calibrated from the
  // first release of the run (slots from release to the first fft_start) and from a placed window
  // (slots from a sample at the input to the same sample at the FFT port).
  task automatic calibrate_latency(int w);
    int slot;
    real tau_start;
    real sym;
    slot = w % WIN_RING;
    tau_start = slot_time(win_start_slot[slot]);
    sym = symbol_start_after(tau_start - 2.0 * real'(ch_n + ch_g));
    while (symbol_start_after(sym + 1.0) + real'(ch_g) + win_tau[slot] <= tau_start)
      sym = symbol_start_after(sym + 1.0);
    latency_slots = (tau_start - (sym + real'(ch_g) + win_tau[slot])) / ch_ratio;
    $display("calibration: %0.1f slots from the input to the FFT port, first start %0d slots after release",
             latency_slots, start_after_release);
  endtask

  // Where the window that reached the FFT port in the given slot began, against the channel's
  // symbols. The channel keeps the last twelve symbol starts, so the window must be a recent one.
  function automatic real window_offset(longint start_slot);
    real tau;
    real sym;
    tau = slot_time(start_slot) - latency_slots * ch_ratio;
    sym = symbol_start_after(tau - 2.0 * real'(ch_n + ch_g));
    while (symbol_start_after(sym + 1.0) <= tau)
      sym = symbol_start_after(sym + 1.0);
    return tau - sym;
  endfunction

  // Shift the channel so that the first kept sample after the coming release falls offset samples
  // after a guard start
  function automatic void place_first_window(real offset);
    real slot_first;
    real target;
    slot_first = real'(ch_slot + release_after_sync + start_after_release) - latency_slots;
    target = symbol_start_after(slot_time(longint'(slot_first)) + 1.0) + offset;
    ch_toff = target - slot_first * ch_ratio;
  endfunction
