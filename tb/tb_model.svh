// Expected behaviour of the pilot units, the combiner and the loops, from the arithmetic of the
// specification. Each symbol unwraps its phase steps against the reference step that the peak
// search model gave its window start; where a reference is unknown, the loop values are left
// unchecked until a later exact update anchors them again.

  localparam int CORDIC_ANGLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
  localparam longint FREQ_LIMIT = 64'sd1 << 27;

  // register file as the core holds it
  int reg_ctrl = 32'h3;
  int reg_mode = 32'h40;
  int reg_pilot = 32'h06A8_06A8;
  int reg_freq_gain = 32'h0CCA_0DCA;
  int reg_rate_gain = 32'h13D1_14D1;
  int reg_power_min = 32'h100;
  int reg_total_min = 32'h400;
  int reg_step_range = 32'h10_0000;
  int reg_window = 32'h4;

  // shadows loaded at window starts
  int shadow_mode = 32'h40;
  int shadow_pilot = 32'h06A8_06A8;

  // loops
  longint loop_f = 0;
  longint loop_fi = 0;
  longint loop_r = 0;
  longint loop_ri = 0;
  bit loop_f_known = 1'b1;
  bit loop_r_known = 1'b1;
  longint model_updates = 0;
  longint model_skips = 0;
  int model_last_used = 0;
  bit model_last_skipped = 1'b0;
  longint model_combinations = 0;
  longint model_checked_words = 0;
  longint model_exact_updates = 0;
  int unused_skips = 0;

  // pilot units
  int pu_bank [4][2][256];
  bit pu_bank_known [4][2][256];
  bit pu_bank_valid [4][2];
  int pu_cur [4];
  bit pu_open [4];
  int pu_ord [4];
  int pu_prev_index [4];
  longint pu_phase_sum [4];
  longint pu_slope_sum [4];
  longint pu_power_sum [4];
  int pu_count [4];
  int pu_checksum [4];
  bit pu_exact [4];
  int pu_prev_count [4];
  int pu_prev_checksum [4];
  // ordinals that the last symbol closed in each bank wrote, and that symbol's checksum
  int pu_reached [4][2];
  int pu_last_checksum [4];
  bit pu_prefix_matched [4];
  bit pu_queue [4][8];
  longint pu_queue_ref [4][8];
  bit pu_queue_ref_known [4][8];
  longint pu_ref [4];
  bit pu_ref_known [4];
  int pu_queue_head [4];
  int pu_queue_size [4];
  bit pu_overflow [4];
  bit pu_holds_head [4];
  bit pu_entry_moved [4];
  // The reference queue holds five entries: a symbol without its last pilot may still be open at
  // the fourth following window start. A push into a full queue drops the oldest entry.
  localparam int PU_QUEUE_DEPTH = 5;

  // reports of the present capture edge
  bit rep_valid [4];
  longint rep_phase [4];
  longint rep_slope [4];
  longint rep_power [4];
  int rep_count [4];
  int rep_flags [4];
  bit rep_exact [4];
  bit rep_normal [4];

  // a second report of one branch in the cycle after, from a pilot that closed the open symbol
  // and was itself the last
  bit second_valid [4];
  longint second_phase [4];
  longint second_slope [4];
  longint second_power [4];
  int second_count [4];
  int second_flags [4];
  bit second_exact [4];
  int second_reports = 0;

  // STATUS bits 7:4 and 2 after each combination, with the core edge of its last pilot
  longint status_edge [$];
  int status_fields [$];

  // the combiner refuses a report 2 to 7 cycles after the last accepted one
  longint accept_t0 = -100;
  int refused_reports = 0;

  // combinations waiting for their estimate words
  localparam int CMB_RING = 64;
  localparam int KIND_SKIP = 0;
  localparam int KIND_UPDATE = 1;
  localparam int KIND_ANY = 2;
  longint cmb_t0 [CMB_RING];
  int cmb_kind [CMB_RING];
  longint cmb_f [CMB_RING];
  longint cmb_r [CMB_RING];
  bit cmb_f_check [CMB_RING];
  bit cmb_r_check [CMB_RING];
  bit cmb_normal [CMB_RING];
  bit cmb_ef_exact [CMB_RING];
  bit cmb_es_exact [CMB_RING];
  longint cmb_pf [CMB_RING];
  longint cmb_pr [CMB_RING];
  longint cmb_qf [CMB_RING];
  longint cmb_qr [CMB_RING];
  bit cmb_exact [CMB_RING];
  int capture_window = -1;
  int capture_epoch = 0;
  int cmb_window [CMB_RING];
  int cmb_epoch [CMB_RING];
  int last_combined_window = -1;
  bit last_combined_skip = 1'b0;
  int cmb_used [CMB_RING];
  int cmb_head = 0;
  int cmb_size = 0;
  bit loops_any = 1'b0;

  // a host write is aimed at this update: its loop values are judged by the test
  bit trial_freq = 1'b0;
  bit trial_rate = 1'b0;
  int trial_slot = -1;
  longint trial_pair_f = 0;
  longint trial_pair_r = 0;
  bit trial_pair_seen = 1'b0;

  // edges from the last pilot to the first estimate word
  int gap_min = 1000;
  int gap_max = -1;

  // loop latency
  int latency_max = -1;
  int latency_count = 0;

  // values the registers took, with the core edge where the bench saw them change
  longint nco_hist_edge [$];
  longint nco_hist_value [$];
  longint rate_hist_edge [$];
  longint rate_hist_value [$];
  longint updates_hist_edge [$];
  longint updates_hist_value [$];
  longint updates_seen = 0;

  // estimate words seen
  longint est_pairs = 0;
  bit est_trace = 1'b0;
  longint est_last_f = 0;
  longint est_last_r = 0;
  longint est_f_hist [$];
  longint est_r_hist [$];
  longint est_t_hist [$];

  function automatic void cordic_vector(int in_i, int in_q, output int phase, output int magnitude);
    longint x;
    longint y;
    longint z;
    longint xn;
    longint yn;
    x = longint'(in_i) * 4;
    y = longint'(in_q) * 4;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        xn = x + (y >>> i);
        yn = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end else begin
        xn = x - (y >>> i);
        yn = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end
      x = xn;
      y = yn;
    end
    phase = int'(z & 64'hFFFF);
    magnitude = int'(x >>> 7);
    if (magnitude > 255)
      magnitude = 255;
  endfunction

  function automatic void model_reset();
    updates_seen = 0;
    nco_hist_edge.push_back(core_edge);
    nco_hist_value.push_back(0);
    rate_hist_edge.push_back(core_edge);
    rate_hist_value.push_back(0);
    updates_hist_edge.push_back(core_edge);
    updates_hist_value.push_back(0);
    loop_f = 0;
    loop_fi = 0;
    loop_r = 0;
    loop_ri = 0;
    loop_f_known = 1'b1;
    loop_r_known = 1'b1;
    model_updates = 0;
    model_skips = 0;
    model_last_used = 0;
    model_last_skipped = 1'b0;
    reg_ctrl = 32'h3;
    reg_mode = 32'h40;
    reg_pilot = 32'h06A8_06A8;
    reg_freq_gain = 32'h0CCA_0DCA;
    reg_rate_gain = 32'h13D1_14D1;
    reg_power_min = 32'h100;
    reg_total_min = 32'h400;
    reg_step_range = 32'h10_0000;
    reg_window = 32'h4;
    shadow_mode = 32'h40;
    shadow_pilot = 32'h06A8_06A8;
    for (int b = 0; b < 4; b++) begin
      pu_bank_valid[b][0] = 1'b0;
      pu_bank_valid[b][1] = 1'b0;
      for (int o = 0; o < 256; o++) begin
        pu_bank_known[b][0][o] = 1'b0;
        pu_bank_known[b][1][o] = 1'b0;
        pu_bank[b][0][o] = 0;
        pu_bank[b][1][o] = 0;
      end
      pu_cur[b] = 0;
      pu_open[b] = 1'b0;
      pu_ord[b] = 0;
      pu_prev_index[b] = 0;
      pu_phase_sum[b] = 0;
      pu_slope_sum[b] = 0;
      pu_power_sum[b] = 0;
      pu_count[b] = 0;
      pu_checksum[b] = 0;
      pu_exact[b] = 1'b1;
      pu_prev_count[b] = 0;
      pu_prev_checksum[b] = 0;
      pu_reached[b][0] = 0;
      pu_reached[b][1] = 0;
      pu_last_checksum[b] = 0;
      pu_prefix_matched[b] = 1'b0;
      pu_queue_head[b] = 0;
      pu_queue_size[b] = 0;
      pu_overflow[b] = 1'b0;
      pu_holds_head[b] = 1'b0;
      pu_entry_moved[b] = 1'b0;
      pu_ref[b] = 0;
      pu_ref_known[b] = 1'b1;
      rep_valid[b] = 1'b0;
    end
    cmb_head = 0;
    cmb_size = 0;
    accept_t0 = -100;
    status_edge.delete();
    status_fields.delete();
    status_edge.push_back(core_edge);
    status_fields.push_back(0);
    report_reset();
  endfunction

  function automatic int mode_useful(int mode);
    return 2048 << (((mode & 3) == 3) ? 2 : (mode & 3));
  endfunction

  function automatic int mode_guard(int mode);
    return mode_useful(mode) >> (5 - ((mode >> 2) & 3));
  endfunction

  // A window start: the top's shadow takes the configuration and hands it to the branches, and
  // a start that reaches the FFT port pushes a queue entry. Only FFT_MODE and GUARD count as a
  // mode change for the window; any changed field restarts the correlators and the pilot banks.
  function automatic void model_window_start(bit moved, bit push);
    bit changed;
    bit mode_changed;
    changed = (reg_mode != shadow_mode) || (reg_pilot != shadow_pilot);
    mode_changed = (reg_mode & 15) != (shadow_mode & 15);
    shadow_mode = reg_mode;
    shadow_pilot = reg_pilot;
    if (mode_changed)
      pk_mode_change();
    else if (changed)
      cp_restart();
    for (int b = 0; b < 4; b++) begin
      if (changed) begin
        pu_bank_valid[b][0] = 1'b0;
        pu_bank_valid[b][1] = 1'b0;
        pu_reached[b][0] = 0;
        pu_reached[b][1] = 0;
      end
      if (!push)
        continue;
      if (pu_queue_size[b] == PU_QUEUE_DEPTH) begin
        pu_overflow[b] = 1'b1;
        pu_queue_head[b] = (pu_queue_head[b] + 1) % 8;
        pu_queue_size[b] = pu_queue_size[b] - 1;
        if (pu_open[b])
          pu_holds_head[b] = 1'b0;
      end
      pu_queue[b][(pu_queue_head[b] + pu_queue_size[b]) % 8] = moved;
      pu_queue_ref[b][(pu_queue_head[b] + pu_queue_size[b]) % 8] = pk_ref;
      pu_queue_ref_known[b][(pu_queue_head[b] + pu_queue_size[b]) % 8] = pk_ref_known;
      pu_queue_size[b] = pu_queue_size[b] + 1;
    end
  endfunction

  function automatic void pilot_close(int b, bit by_next);
    int other;
    int flags;
    other = pu_cur[b] ^ 1;
    flags = 0;
    if (!pu_bank_valid[b][other])
      flags |= 1;
    // Flag 1 compares with the last symbol that closed at its own last pilot, and the ordinals
    // read from the other bank must carry the same carriers as the symbol that wrote them
    if (pu_count[b] != pu_prev_count[b] || pu_checksum[b] != pu_prev_checksum[b])
      flags |= 2;
    if (pu_reached[b][other] != 0 && !pu_prefix_matched[b])
      flags |= 2;
    if (!pu_holds_head[b] || pu_overflow[b] || pu_entry_moved[b])
      flags |= 4;
    if (by_next)
      flags |= 8;
    if (rep_valid[b]) begin
      second_valid[b] = 1'b1;
      second_phase[b] = pu_phase_sum[b];
      second_slope[b] = pu_slope_sum[b];
      second_power[b] = pu_power_sum[b];
      second_count[b] = pu_count[b];
      second_flags[b] = flags;
      second_exact[b] = pu_exact[b];
      second_reports++;
    end else begin
      rep_valid[b] = 1'b1;
      rep_phase[b] = pu_phase_sum[b];
      rep_slope[b] = pu_slope_sum[b];
      rep_power[b] = pu_power_sum[b];
      rep_count[b] = pu_count[b];
      rep_flags[b] = flags;
      rep_exact[b] = pu_exact[b];
      rep_normal[b] = !by_next;
    end
    pu_overflow[b] = 1'b0;
    if (pu_holds_head[b]) begin
      pu_queue_head[b] = (pu_queue_head[b] + 1) % 8;
      pu_queue_size[b] = pu_queue_size[b] - 1;
    end
    pu_bank_valid[b][pu_cur[b]] = 1'b1;
    pu_reached[b][pu_cur[b]] = pu_ord[b];
    pu_last_checksum[b] = pu_checksum[b];
    pu_cur[b] = other;
    if (!by_next) begin
      pu_prev_count[b] = pu_count[b];
      pu_prev_checksum[b] = pu_checksum[b];
    end
    pu_open[b] = 1'b0;
  endfunction

  function automatic void model_pilot(int b, int index, int value_i, int value_q);
    int phase;
    int magnitude;
    int other;
    int o;
    longint step;
    int k0;
    int last_index;
    k0 = shadow_pilot & 32'h3FFF;
    last_index = (shadow_pilot >> 16) & 32'h1FFF;
    if (pu_open[b] && index <= pu_prev_index[b])
      pilot_close(b, 1'b1);
    if (!pu_open[b]) begin
      pu_open[b] = 1'b1;
      pu_holds_head[b] = pu_queue_size[b] != 0;
      pu_entry_moved[b] = pu_holds_head[b] && pu_queue[b][pu_queue_head[b]];
      pu_ref[b] = pu_holds_head[b] ? pu_queue_ref[b][pu_queue_head[b]] : 0;
      pu_ref_known[b] = !pu_holds_head[b] || pu_queue_ref_known[b][pu_queue_head[b]];
      pu_ord[b] = 0;
      pu_phase_sum[b] = 0;
      pu_slope_sum[b] = 0;
      pu_power_sum[b] = 0;
      pu_count[b] = 0;
      pu_checksum[b] = 0;
      pu_exact[b] = 1'b1;
      pu_prefix_matched[b] = 1'b0;
    end
    cordic_vector(value_i, value_q, phase, magnitude);
    o = pu_ord[b];
    other = pu_cur[b] ^ 1;
    // the turn of the step nearest to the reference: u = t + 65536 floor((ref - t + 32768) / 65536)
    // An ordinal that the other bank's last symbol did not write adds no step.
    step = 0;
    if (o < pu_reached[b][other]) begin
      longint turns;
      step = sext(longint'(phase) - longint'(pu_bank[b][other][o]), 16);
      turns = pu_ref[b] - step + 32768;
      turns = turns >= 0 ? turns / 65536 : -((-turns + 65535) / 65536);
      step = step + 65536 * turns;
      if (step > 131071)
        step = 131071;
      if (step < -131072)
        step = -131072;
      if (!pu_ref_known[b])
        pu_exact[b] = 1'b0;
    end
    pu_phase_sum[b] = pu_phase_sum[b] + step;
    pu_slope_sum[b] = pu_slope_sum[b] + longint'(2 * index - k0) * step;
    pu_power_sum[b] = pu_power_sum[b] + longint'(magnitude * magnitude);
    pu_count[b] = pu_count[b] + 1;
    pu_checksum[b] = (pu_checksum[b] + index) & 32'hFFFF;
    pu_bank[b][pu_cur[b]][o] = phase;
    pu_bank_known[b][pu_cur[b]][o] = 1'b1;
    pu_ord[b] = o + 1;
    pu_prev_index[b] = index;
    if (pu_ord[b] == pu_reached[b][other] && pu_checksum[b] == pu_last_checksum[b])
      pu_prefix_matched[b] = 1'b1;
    if (index == last_index)
      pilot_close(b, 1'b0);
  endfunction

  // One combination from the reports of one capture edge
  function automatic void model_combine(longint t0);
    bit used [4];
    longint emax;
    longint etotal;
    longint weight [4];
    longint wsum;
    longint ph;
    longint sl;
    longint ef;
    longint es;
    int sh;
    bit skip;
    bit exact;
    bit normal;
    int mask;
    int slot;
    int kp_m;
    int kp_s;
    int ki_m;
    int ki_s;
    longint pf;
    longint pr;
    longint range;
    emax = 0;
    etotal = 0;
    skip = 1'b0;
    exact = 1'b1;
    normal = 1'b1;
    mask = 0;
    if (t0 - accept_t0 >= 2 && t0 - accept_t0 <= 7) begin
      refused_reports++;
      for (int b = 0; b < 4; b++)
        rep_valid[b] = 1'b0;
    end else begin
      accept_t0 = t0;
    end
    for (int b = 0; b < 4; b++) begin
      used[b] = rep_valid[b] && (rep_flags[b] & 4'b1011) == 0 && rep_power[b] >= longint'(reg_power_min & 32'hFFFFFF);
      if (rep_valid[b] && (rep_flags[b] & 4) != 0)
        skip = 1'b1;
      if (rep_valid[b] && !rep_normal[b])
        normal = 1'b0;
      if (used[b]) begin
        mask |= 1 << b;
        etotal = etotal + rep_power[b];
        if (rep_power[b] > emax)
          emax = rep_power[b];
        if (!rep_exact[b])
          exact = 1'b0;
      end
    end
    sh = bit_length(emax) - 8;
    if (sh < 0)
      sh = 0;
    wsum = 0;
    ph = 0;
    sl = 0;
    for (int b = 0; b < 4; b++) begin
      weight[b] = used[b] ? (rep_power[b] >> sh) : 0;
      wsum = wsum + weight[b];
      ph = ph + weight[b] * rep_phase[b];
      sl = sl + weight[b] * rep_slope[b];
    end
    if (wsum == 0 || etotal < longint'(reg_total_min & 32'h3FFFFFF))
      skip = 1'b1;
    model_combinations = model_combinations + 1;
    model_last_used = mask;
    model_last_skipped = skip;
    status_edge.push_back(t0);
    status_fields.push_back((mask << 4) | (skip << 2));
    if (status_edge.size() > REPORT_HISTORY) begin
      void'(status_edge.pop_front());
      void'(status_fields.pop_front());
    end
    if (skip && mask == 0)
      unused_skips++;
    slot = (cmb_head + cmb_size) % CMB_RING;
    if (cmb_size == CMB_RING)
      `FAIL("bench: combination ring overflow")
    else
      cmb_size = cmb_size + 1;
    cmb_t0[slot] = t0;
    cmb_exact[slot] = exact;
    cmb_window[slot] = capture_window;
    cmb_epoch[slot] = capture_epoch;
    last_combined_window = capture_window;
    last_combined_skip = skip;
    -> state_changed;
    cmb_normal[slot] = normal;
    cmb_used[slot] = mask;
    cmb_f_check[slot] = 1'b0;
    cmb_r_check[slot] = 1'b0;
    cmb_ef_exact[slot] = 1'b0;
    cmb_es_exact[slot] = 1'b0;
    if (skip) begin
      model_skips = model_skips + 1;
      cmb_kind[slot] = KIND_SKIP;
      return;
    end
    model_updates = model_updates + 1;
    cmb_kind[slot] = loops_any ? KIND_ANY : KIND_UPDATE;
    ef = ph / wsum;
    es = sl / wsum;
    if (est_trace)
      $display("combination of window %0d at core edge %0d: used %b, ef %0d, es %0d%s", capture_window, t0, mask[3:0], ef, es,
               exact ? "" : " (steps not exact)");
    kp_m = reg_freq_gain & 255;
    kp_s = (reg_freq_gain >> 8) & 31;
    ki_m = (reg_freq_gain >> 16) & 255;
    ki_s = (reg_freq_gain >> 24) & 31;
    pf = (ef * kp_m) >>> kp_s;
    cmb_qf[slot] = (ef * ki_m) >>> ki_s;
    if (reg_ctrl & 1) begin
      if ((exact || (ki_m == 0 && kp_m == 0)) && loop_f_known) begin
        loop_fi = clamp_l(loop_fi + ((ef * ki_m) >>> ki_s), FREQ_LIMIT);
        loop_f = clamp_l(loop_fi + pf, FREQ_LIMIT);
      end else begin
        loop_f_known = 1'b0;
      end
    end
    cmb_f_check[slot] = loop_f_known;
    cmb_ef_exact[slot] = (exact || kp_m == 0) && (reg_ctrl & 1) != 0;
    cmb_pf[slot] = pf;
    cmb_f[slot] = loop_f;
    kp_m = reg_rate_gain & 255;
    kp_s = (reg_rate_gain >> 8) & 31;
    ki_m = (reg_rate_gain >> 16) & 255;
    ki_s = (reg_rate_gain >> 24) & 31;
    range = longint'(reg_step_range & 32'hFFFFFF);
    pr = (es * kp_m) >>> kp_s;
    cmb_qr[slot] = (es * ki_m) >>> ki_s;
    if (reg_ctrl & 2) begin
      if ((exact || (ki_m == 0 && kp_m == 0)) && loop_r_known) begin
        loop_ri = clamp_l(loop_ri + ((es * ki_m) >>> ki_s), range);
        loop_r = clamp_l(loop_ri + pr, range);
      end else begin
        loop_r_known = 1'b0;
      end
    end
    cmb_r_check[slot] = loop_r_known;
    if (!loop_f_known || !loop_r_known || loop_f != dp_f || loop_r != dp_r)
      dp_invalidate();
    cmb_es_exact[slot] = (exact || kp_m == 0) && (reg_ctrl & 2) != 0;
    cmb_pr[slot] = pr;
    cmb_r[slot] = loop_r;
    if (trial_freq || trial_rate) begin
      trial_slot = slot;
      trial_pair_seen = 1'b0;
      if (trial_freq) begin
        cmb_f_check[slot] = 1'b0;
        cmb_ef_exact[slot] = 1'b0;
      end
      if (trial_rate) begin
        cmb_r_check[slot] = 1'b0;
        cmb_es_exact[slot] = 1'b0;
      end
    end
    if (exact)
      model_exact_updates = model_exact_updates + 1;
  endfunction

  // Pilots captured at one clk_half edge, all branches. A second report lands one clk_half cycle
  // after the first, two core cycles later.
  function automatic void model_capture(longint t0, bit valid [4], int index [4], int value_i [4], int value_q [4]);
    bit any;
    bit any_second;
    any = 1'b0;
    any_second = 1'b0;
    for (int b = 0; b < 4; b++) begin
      rep_valid[b] = 1'b0;
      second_valid[b] = 1'b0;
    end
    for (int b = 0; b < 4; b++)
      if (valid[b])
        model_pilot(b, index[b], value_i[b], value_q[b]);
    for (int b = 0; b < 4; b++) begin
      any = any | rep_valid[b];
      any_second = any_second | second_valid[b];
    end
    report_group(t0, rep_valid, rep_count);
    if (any_second)
      report_group(t0 + 2, second_valid, second_count);
    if (any)
      model_combine(t0);
    if (any_second) begin
      for (int b = 0; b < 4; b++) begin
        rep_valid[b] = second_valid[b];
        rep_phase[b] = second_phase[b];
        rep_slope[b] = second_slope[b];
        rep_power[b] = second_power[b];
        rep_count[b] = second_count[b];
        rep_flags[b] = second_flags[b];
        rep_exact[b] = second_exact[b];
        rep_normal[b] = 1'b0;
      end
      model_combine(t0 + 2);
    end
  endfunction

  // Host writes as the loops see them
  function automatic void model_write(int address, int value);
    case (address)
      8'h01: reg_ctrl = value & 32'h7;
      8'h02: reg_mode = value & 32'h7F;
      8'h03: reg_pilot = value & 32'h1FFF_3FFF;
      8'h04: reg_freq_gain = value & 32'h1FFF_1FFF;
      8'h05: reg_rate_gain = value & 32'h1FFF_1FFF;
      8'h06: reg_power_min = value & 32'hFF_FFFF;
      8'h07: reg_total_min = value & 32'h3FF_FFFF;
      8'h09: reg_window = value & 32'hFFF;
      8'h08: begin
        reg_step_range = value & 32'hFF_FFFF;
        if (dp_armed)
          dp_invalidate();
      end
      8'h0A: begin
        if (dp_armed)
          dp_invalidate();
        loop_f = clamp_l(longint'(value), FREQ_LIMIT);
        loop_fi = loop_f;
        loop_f_known = 1'b1;
        nco_hist_edge.push_back(core_edge);
        nco_hist_value.push_back(loop_f);
      end
      8'h0B: begin
        if (dp_armed)
          dp_invalidate();
        loop_r = clamp_l(longint'(value), longint'(reg_step_range & 32'hFFFFFF));
        loop_ri = loop_r;
        loop_r_known = 1'b1;
        rate_hist_edge.push_back(core_edge);
        rate_hist_value.push_back(loop_r);
      end
      default: ;
    endcase
  endfunction

  // Estimate words against the oldest combination that expects them
  function automatic void model_estimate(longint t1, longint word_f, longint word_r);
    bit matched;
    matched = 1'b0;
    est_pairs = est_pairs + 1;
    if (est_trace)
      $display("estimate at core edge %0d: NCO_FREQ %0d RATE_OFFSET %0d", t1, word_f, word_r);
    est_last_f = word_f;
    est_last_r = word_r;
    est_f_hist.push_back(word_f);
    est_r_hist.push_back(word_r);
    est_t_hist.push_back(t1);
    updates_seen++;
    nco_hist_edge.push_back(t1);
    nco_hist_value.push_back(word_f);
    rate_hist_edge.push_back(t1);
    rate_hist_value.push_back(word_r);
    updates_hist_edge.push_back(t1);
    updates_hist_value.push_back(updates_seen);
    while (cmb_size > 0 && cmb_t0[cmb_head] < t1) begin
      int slot;
      slot = cmb_head;
      cmb_head = (cmb_head + 1) % CMB_RING;
      cmb_size = cmb_size - 1;
      if (cmb_kind[slot] == KIND_SKIP)
        continue;
      matched = 1'b1;
      // The update compares the symbol of its own combination with the one before. A paired
      // window's next symbol can already be arriving when these words leave.
      if (cmb_epoch[slot] != fft_epoch || cmb_window[slot] < 1)
        `FAIL($sformatf("estimate words at core edge %0d from a symbol of window %0d%s: the first update after a reset compares two windows started after it",
                        t1, cmb_window[slot], cmb_epoch[slot] != fft_epoch ? " started before the last reset" : ""))
      else if (cmb_window[slot] < win_count && win_moved[cmb_window[slot] % WIN_RING])
        `FAIL($sformatf("estimate words at core edge %0d from the symbol of window %0d, which started moved: the update whose symbol follows a window move is skipped",
                        t1, cmb_window[slot]))
      if (slot == trial_slot) begin
        trial_pair_f = word_f;
        trial_pair_r = word_r;
        trial_pair_seen = 1'b1;
      end
      if (cmb_normal[slot]) begin
        if (int'(t1 - cmb_t0[slot]) < gap_min)
          gap_min = int'(t1 - cmb_t0[slot]);
        if (int'(t1 - cmb_t0[slot]) > gap_max)
          gap_max = int'(t1 - cmb_t0[slot]);
      end
      if (cmb_normal[slot] && cmb_kind[slot] == KIND_UPDATE) begin
        int latency;
        latency = int'(t1 - cmb_t0[slot]) - 1;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > 32)
          `FAIL($sformatf("loop latency %0d core cycles (last pilot at core edge %0d, first estimate word at %0d) is over 32",
                          latency, cmb_t0[slot], t1))
      end
      if (cmb_f_check[slot]) begin
        model_checked_words++;
        if (word_f != cmb_f[slot])
          `FAIL($sformatf("estimate word NCO_FREQ %0d, expected %0d from the reports (used branches %b)",
                          word_f, cmb_f[slot], cmb_used[slot][3:0]))
      end else if (cmb_ef_exact[slot] && word_f > -FREQ_LIMIT && word_f < FREQ_LIMIT) begin
        loop_f = word_f;
        loop_fi = word_f - cmb_pf[slot];
        loop_f_known = 1'b1;
      end
      if (cmb_r_check[slot]) begin
        if (word_r != cmb_r[slot])
          `FAIL($sformatf("estimate word RATE_OFFSET %0d, expected %0d from the reports (used branches %b)",
                          word_r, cmb_r[slot], cmb_used[slot][3:0]))
      end else if (cmb_es_exact[slot]) begin
        longint range;
        range = longint'(reg_step_range & 32'hFFFFFF);
        if (word_r > -range && word_r < range) begin
          loop_r = word_r;
          loop_ri = word_r - cmb_pr[slot];
          loop_r_known = 1'b1;
        end
      end
      break;
    end
    if (!matched)
      `FAIL($sformatf("estimate words (%0d, %0d) at core edge %0d with no update expected", word_f, word_r, t1))
  endfunction

  // Expected words that never came
  function automatic void model_deadline(longint now);
    while (cmb_size > 0 && now > cmb_t0[cmb_head] + 200) begin
      int slot;
      slot = cmb_head;
      if (cmb_kind[slot] == KIND_UPDATE)
        `FAIL($sformatf("no estimate words for the update of the reports at core edge %0d (used branches %b)",
                        cmb_t0[slot], cmb_used[slot][3:0]))
      cmb_head = (cmb_head + 1) % CMB_RING;
      cmb_size = cmb_size - 1;
    end
  endfunction
