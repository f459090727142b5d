// Behavioural FFT: takes the samples from each fft_start, keeps every other one, evaluates the
// DFT at the pilot carriers and returns them in ascending order after a chosen latency.

  localparam int KEPT_BUF = 16384;
  localparam int BURSTS = 8;
  localparam int WIN_RING = 64;

  real fft_pilot_level = 900.0;
  int fft_latency = 64;
  int fft_pair_extra = 0;
  bit fft_pair_all = 1'b0;
  int fft_pair_win [4] = '{-1, -1, -1, -1};
  int last_move_win = 0;
  int first_move_win = 0;
  int move_sum = 0;
  int fft_gap = 8;
  real fft_gap_prob = 0.0;
  bit fft_garbage = 1'b0;

  // Pilots made up at each window start in place of the DFT: a fixed phase per carrier that
  // advances by synth_step turns a window, plus synth_slope turns a window per carrier of
  // distance from the centre. A window's pilots are ready synth_latency_low to synth_latency_high
  // clk_half cycles after its start, and with fft_through_reset the FFT goes on through rst_n.
  bit fft_synthetic = 1'b0;
  real synth_step = 0.05;
  real synth_slope = 0.0;
  real synth_level [4] = '{1400.0, 1400.0, 1400.0, 1400.0};
  real synth_weak_level [4] = '{1400.0, 800.0, 800.0, 800.0};
  bit synth_alternate = 1'b0;
  int synth_latency_low = 64;
  int synth_latency_high = 64;
  bit fft_through_reset = 1'b0;
  bit fft_pilots_off = 1'b0;
  int fft_epoch = 0;

  // per-window modifications by branch mask: dropped first or last pilot, the last pilot moved
  // to the carrier above LAST_INDEX, or the last pilot alone, three cycles after the burst
  int mod_win [16];
  int mod_first [16];
  int mod_last [16];
  int mod_raise [16];
  int mod_lone [16];
  int mod_count = 0;

  real kept_re [4][KEPT_BUF];
  real kept_im [4][KEPT_BUF];
  real dft_cos [8192];
  real dft_sin [8192];
  int dft_size = 0;

  longint out_count = 0;
  longint kept_count = 0;
  int out_position = 0;
  bit window_seen = 1'b0;
  longint last_start_out = 0;
  int win_count = 0;
  int moves_seen = 0;
  // window starts of the window counter, those in the drain included
  int top_count = 0;
  longint next_start_out = 1;
  int window_nominal = 4224;
  bit drain_start_pending = 1'b0;
  int last_move_d = 0;
  longint last_valid_half = -10;
  longint start_edge_last = 0;
  longint start_slot_last = 0;
  longint outputs_per_branch [4];

  longint pend_start [16];
  int pend_id [16];
  int pend_head = 0;
  int pend_size = 0;

  int burst_i [BURSTS][4][256];
  int burst_k [BURSTS][256];
  int burst_n [BURSTS];
  int burst_q [BURSTS][4][256];
  longint burst_ready [BURSTS];
  int burst_win [BURSTS];
  int burst_epoch [BURSTS];
  int burst_first_mask [BURSTS];
  int burst_last_mask [BURSTS];
  int burst_raise_mask [BURSTS];
  int burst_lone_mask [BURSTS];
  int burst_head = 0;
  int burst_size = 0;
  bit burst_active = 1'b0;
  int burst_pos = 0;
  int pil_idle = 100;
  longint bursts_sent = 0;
  longint burst_go_edge = 0;
  longint last_burst_end_edge = 0;
  int lone_mask = 0;
  int lone_index = 0;
  int lone_window = -1;
  int lone_sent = 0;

  // branches whose pilots stop for good halfway through the burst of one window
  int stop_window = -1;
  int stop_branches = 0;
  int pilots_stopped = 0;

  // Short symbols in place of the FFT's pilots. Every slot of STREAM_SLOT clk_half cycles ends
  // on the last pilot index, and branch b takes part in a slot unless its index is a multiple of
  // b + 5, with one to four pilots in turn, so that the four branches' counts and report totals
  // differ. The odd slot length puts every other last pilot on the other clk_half phase.
  localparam int STREAM_SLOT = 13;
  int stream_slots = 0;
  bit stream_active = 1'b0;
  int stream_slot = 0;
  int stream_pos = 0;
  int stream_sent [4] = '{0, 0, 0, 0};
  longint stream_edge0 = 0;
  realtime stream_t0 = 0.0;

  function automatic bit stream_takes_part(int b, int slot);
    return slot % (b + 5) != 0;
  endfunction

  // what the FFT saw of each window, for the bench's own checks
  real win_tau [WIN_RING];
  real win_phase [WIN_RING][4];
  real win_power [WIN_RING][4];
  bit win_moved [WIN_RING];
  int win_d [WIN_RING];
  longint win_start_edge [WIN_RING];
  longint win_start_slot [WIN_RING];
  real win_start_tx [WIN_RING];
  bit win_measured [WIN_RING];
  int win_done = 0;

  // pins as driven in the previous clk_half cycle
  bit drv_valid [4];
  int drv_index [4];
  int drv_i [4];
  int drv_q [4];
  int drv_window = -1;
  int drv_epoch = 0;

  function automatic void fft_reset();
    pk_reset();
    out_count = 0;
    kept_count = 0;
    out_position = 0;
    window_seen = 1'b0;
    win_count = 0;
    last_move_win = 0;
    first_move_win = 0;
    moves_seen = 0;
    top_count = 0;
    next_start_out = 1;
    drain_start_pending = DRAIN_HALF_CYCLES > 0;
    win_done = 0;
    pend_head = 0;
    pend_size = 0;
    fft_epoch++;
    if (!fft_through_reset) begin
      burst_head = 0;
      burst_size = 0;
      burst_active = 1'b0;
      pil_idle = 100;
    end
    lone_mask = 0;
    stream_slots = 0;
    stream_active = 1'b0;
    for (int w = 0; w < WIN_RING; w++)
      win_measured[w] = 1'b0;
    for (int b = 0; b < 4; b++)
      outputs_per_branch[b] = 0;
  endfunction

  function automatic void make_dft_table(int n);
    if (dft_size != n) begin
      for (int i = 0; i < n; i++) begin
        dft_cos[i] = $cos(2.0 * PI * real'(i) / real'(n));
        dft_sin[i] = -$sin(2.0 * PI * real'(i) / real'(n));
      end
      dft_size = n;
    end
  endfunction

  // A paired even window waits about one symbol, so that its pilots and the next window's follow
  // each other with the least gap
  function automatic int window_latency(int id);
    bit paired;
    paired = fft_pair_all && id % 2 == 0;
    for (int k = 0; k < 4; k++)
      if (fft_pair_win[k] == id)
        paired = 1'b1;
    return fft_latency + (paired ? fft_pair_extra : 0);
  endfunction

  // DFT of one completed window at the pilot carriers, then queue its pilots
  function automatic void fft_window_done(longint start, int id);
    real scale;
    real xr [4][256];
    real xi [4][256];
    int slot;
    real num;
    real den;
    int tau_coarse;
    make_dft_table(ch_n);
    scale = fft_pilot_level / (real'(ch_n) * ch_amp * 4.0 / 3.0);
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < pilot_count; p++) begin
        int mm;
        int idx;
        real sr;
        real si;
        mm = ((pilot_index[p] - carrier_centre) % ch_n + ch_n) % ch_n;
        idx = 0;
        sr = 0.0;
        si = 0.0;
        for (int n = 0; n < ch_n; n++) begin
          int a;
          real vr;
          real vi;
          a = (int'(start) + n) & (KEPT_BUF - 1);
          vr = kept_re[b][a];
          vi = kept_im[b][a];
          sr = sr + vr * dft_cos[idx] - vi * dft_sin[idx];
          si = si + vr * dft_sin[idx] + vi * dft_cos[idx];
          idx = (idx + mm) & (ch_n - 1);
        end
        xr[b][p] = sr * scale;
        xi[b][p] = si * scale;
      end
    end

    // Window position: a coarse search over whole samples, since the phase step between pilots
    // wraps once the window is more than N / (2 x the pilot spacing) away, then the pilot phase
    // slope after taking the coarse delay out.
    begin
      real best;
      real wr [256];
      real wi [256];
      real sr_step [256];
      real si_step [256];
      best = -1.0;
      tau_coarse = 0;
      for (int p = 0; p < pilot_count; p++) begin
        real a;
        a = -2.0 * PI * real'(pilot_index[p] - carrier_centre) / real'(ch_n);
        sr_step[p] = $cos(a);
        si_step[p] = $sin(a);
      end
      for (int t = -ch_n / 2; t < ch_n / 2; t++) begin
        real score;
        real ar [4];
        real ai [4];
        if ((t + ch_n / 2) % 256 == 0)
          for (int p = 0; p < pilot_count; p++) begin
            real a;
            a = -2.0 * PI * real'(pilot_index[p] - carrier_centre) * real'(t) / real'(ch_n);
            wr[p] = $cos(a) * pilot_sign[p];
            wi[p] = $sin(a) * pilot_sign[p];
          end
        for (int b = 0; b < 4; b++) begin
          ar[b] = 0.0;
          ai[b] = 0.0;
        end
        for (int p = 0; p < pilot_count; p++) begin
          real nr;
          for (int b = 0; b < 4; b++) begin
            ar[b] = ar[b] + xr[b][p] * wr[p] - xi[b][p] * wi[p];
            ai[b] = ai[b] + xr[b][p] * wi[p] + xi[b][p] * wr[p];
          end
          nr = wr[p] * sr_step[p] - wi[p] * si_step[p];
          wi[p] = wr[p] * si_step[p] + wi[p] * sr_step[p];
          wr[p] = nr;
        end
        score = 0.0;
        for (int b = 0; b < 4; b++)
          score = score + ar[b] * ar[b] + ai[b] * ai[b];
        if (score > best) begin
          best = score;
          tau_coarse = t;
        end
      end
    end
    num = 0.0;
    den = 0.0;
    for (int p = 0; p + 1 < pilot_count; p++) begin
      real cr;
      real ci;
      int dm;
      real a0;
      real a1;
      cr = 0.0;
      ci = 0.0;
      a0 = -2.0 * PI * real'(pilot_index[p] - carrier_centre) * real'(tau_coarse) / real'(ch_n);
      a1 = -2.0 * PI * real'(pilot_index[p + 1] - carrier_centre) * real'(tau_coarse) / real'(ch_n);
      for (int b = 0; b < 4; b++) begin
        real ar;
        real ai;
        real br;
        real bi;
        ar = (xr[b][p + 1] * $cos(a1) - xi[b][p + 1] * $sin(a1)) * pilot_sign[p + 1];
        ai = (xr[b][p + 1] * $sin(a1) + xi[b][p + 1] * $cos(a1)) * pilot_sign[p + 1];
        br = (xr[b][p] * $cos(a0) - xi[b][p] * $sin(a0)) * pilot_sign[p];
        bi = (xr[b][p] * $sin(a0) + xi[b][p] * $cos(a0)) * pilot_sign[p];
        cr = cr + ar * br + ai * bi;
        ci = ci + ai * br - ar * bi;
      end
      dm = pilot_index[p + 1] - pilot_index[p];
      num = num + $atan2(ci, cr) * dm;
      den = den + real'(dm * dm);
    end
    slot = id % WIN_RING;
    win_tau[slot] = real'(tau_coarse) + real'(ch_n) / (2.0 * PI) * num / den;
    for (int b = 0; b < 4; b++) begin
      real sr;
      real si;
      real pw;
      sr = 0.0;
      si = 0.0;
      pw = 0.0;
      for (int p = 0; p < pilot_count; p++) begin
        real a;
        real zr;
        real zi;
        a = -2.0 * PI * real'(pilot_index[p] - carrier_centre) * win_tau[slot] / real'(ch_n);
        zr = xr[b][p] * pilot_sign[p];
        zi = xi[b][p] * pilot_sign[p];
        sr = sr + zr * $cos(a) - zi * $sin(a);
        si = si + zr * $sin(a) + zi * $cos(a);
        pw = pw + zr * zr + zi * zi;
      end
      win_phase[slot][b] = $atan2(si, sr);
      win_power[slot][b] = pw / real'(pilot_count);
    end
    win_measured[slot] = 1'b1;
    win_done = id + 1;
    if (est_trace)
      $display("window %0d: start %0.2f samples from the useful part, phase %0.3f rad, power %0.0f", id, win_tau[slot],
               win_phase[slot][0], win_power[slot][0]);

    slot = burst_open(id, half_edges + window_latency(id));
    if (slot < 0)
      return;
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < pilot_count; p++) begin
        burst_i[slot][b][p] = sat12(xr[b][p]);
        burst_q[slot][b][p] = sat12(xi[b][p]);
      end
    if (id == count_win)
      add_count_pilots(slot);
  endfunction

  // A new burst of the pilot set for window id, ready at the given clk_half edge. The caller fills
  // in the values.
  function automatic int burst_open(int id, longint ready);
    int slot;
    if (burst_size == BURSTS) begin
      `FAIL("bench: pilot burst queue overflow")
      -> state_changed;
      return -1;
    end
    slot = (burst_head + burst_size) % BURSTS;
    burst_size = burst_size + 1;
    for (int p = 0; p < pilot_count; p++)
      burst_k[slot][p] = pilot_index[p];
    burst_n[slot] = pilot_count;
    burst_ready[slot] = ready;
    burst_win[slot] = id;
    burst_epoch[slot] = fft_epoch;
    burst_first_mask[slot] = 0;
    burst_last_mask[slot] = 0;
    burst_raise_mask[slot] = 0;
    burst_lone_mask[slot] = 0;
    for (int m = 0; m < mod_count; m++)
      if (mod_win[m] == id) begin
        burst_first_mask[slot] |= mod_first[m];
        burst_last_mask[slot] |= mod_last[m];
        burst_raise_mask[slot] |= mod_raise[m];
        burst_lone_mask[slot] |= mod_lone[m];
      end
    -> state_changed;
    return slot;
  endfunction

  // Made-up pilots of window id, queued at its start
  function automatic void synthetic_window(int id);
    int slot;
    int latency;
    latency = synth_latency_low;
    if (synth_latency_high > synth_latency_low)
      latency = rng_range(2, synth_latency_low, synth_latency_high);
    // pairs of windows end their bursts on either clk_half phase of the quarter slot
    if (synth_alternate)
      latency = latency + (id / 2) % 2;
    slot = burst_open(id, half_edges + latency);
    if (slot < 0)
      return;
    for (int p = 0; p < pilot_count; p++) begin
      real turns;
      turns = real'(hash_int(pilot_index[p] * 7 + 3) % 65536) / 65536.0 + real'(id) * synth_step +
              real'(id) * synth_slope * real'(pilot_index[p] - carrier_centre) / real'(carrier_max);
      for (int b = 0; b < 4; b++) begin
        real level;
        real angle;
        level = (synth_alternate && id % 2 == 1) ? synth_weak_level[b] : synth_level[b];
        angle = 2.0 * PI * (turns + 0.1 * real'(b));
        burst_i[slot][b][p] = sat12(level * $cos(angle));
        burst_q[slot][b][p] = sat12(level * $sin(angle));
      end
    end
    win_done = id + 1;
  endfunction

  // 128 more pilots in one window, on carriers outside the pilot set whose indices add up to a
  // multiple of 2^16, so that the symbol's count differs from the one before by 128 while its
  // checksum does not
  int count_win = -1;

  function automatic void add_count_pilots(int slot);
    int free_k [2048];
    int pick [128];
    int free_n;
    longint need;
    int merged_k [256];
    int merged_i [4][256];
    int merged_q [4][256];
    int n;
    int e;
    free_n = 0;
    for (int k = 1; k < pilot_last && free_n < 2048; k++)
      if (!is_pilot[k]) begin
        free_k[free_n] = k;
        free_n++;
      end
    need = 65536;
    for (int j = 0; j < 128; j++) begin
      pick[j] = j;
      need = need - free_k[j];
    end
    // move the picks up, the last one first, until the sum is exactly 2^16
    for (int j = 127; j >= 0 && need > 0; j--) begin
      int top;
      top = j == 127 ? free_n - 1 : pick[j + 1] - 1;
      while (pick[j] < top && free_k[pick[j] + 1] - free_k[pick[j]] <= need) begin
        need = need - (free_k[pick[j] + 1] - free_k[pick[j]]);
        pick[j]++;
      end
    end
    if (need != 0)
      `FAIL("bench: no 128 free carriers add up to 2^16")
    n = 0;
    e = 0;
    for (int p = 0; p < burst_n[slot]; p++) begin
      while (e < 128 && free_k[pick[e]] < burst_k[slot][p]) begin
        merged_k[n] = free_k[pick[e]];
        for (int b = 0; b < 4; b++) begin
          merged_i[b][n] = 300;
          merged_q[b][n] = -200;
        end
        n++;
        e++;
      end
      merged_k[n] = burst_k[slot][p];
      for (int b = 0; b < 4; b++) begin
        merged_i[b][n] = burst_i[slot][b][p];
        merged_q[b][n] = burst_q[slot][b][p];
      end
      n++;
    end
    for (int p = 0; p < n; p++) begin
      burst_k[slot][p] = merged_k[p];
      for (int b = 0; b < 4; b++) begin
        burst_i[slot][b][p] = merged_i[b][p];
        burst_q[slot][b][p] = merged_q[b][p];
      end
    end
    burst_n[slot] = n;
  endfunction

  // Samples from the FFT port of every branch, a moment after a clk_half edge. The window counter
  // starts a window with the first output after reset and every 2(N + G) outputs after, or
  // 2(N + G + d) after a move. In the drain after a reset those starts stay off the port, so they
  // are counted here from the period. No frame in the drain is complete, so none of them moves.
  function automatic void fft_sample(longint at_edge);
    bit valid;
    bit start;
    bit hidden;
    bit top_start;
    valid = fft_valid[0];
    start = fft_start[0];
    for (int b = 0; b < 4; b++) begin
      if ($isunknown(fft_valid[b]) || $isunknown(fft_start[b]))
        `FAIL($sformatf("fft%0d_valid or fft%0d_start unknown", b, b))
      if (fft_valid[b] !== valid || fft_start[b] !== start)
        `FAIL($sformatf("branch %0d: fft_valid/fft_start differ from branch 0 in the same clk_half cycle", b))
    end
    if (!valid) begin
      if (start)
        `FAIL("fft_start without fft_valid")
      return;
    end
    if (!half_running(at_edge))
      `FAIL("fft_valid while the half domain is in reset")
    if (half_edges - last_valid_half < 2)
      `FAIL("fft_valid in two consecutive clk_half cycles")
    last_valid_half = half_edges;
    dp_output(at_edge);
    out_count = out_count + 1;
    for (int b = 0; b < 4; b++)
      outputs_per_branch[b] = outputs_per_branch[b] + 1;
    hidden = draining();
    top_start = next_start_out > 0 && out_count == next_start_out;
    if (start && hidden)
      `FAIL($sformatf("fft_start %0d clk_half cycles after the half domain left reset, inside the drain of %0d", half_edges -
                      half_at_release, DRAIN_HALF_CYCLES))
    if (start && !hidden && drain_start_pending) begin
      drain_start_pending = 1'b0;
      if (next_start_out > 0 && !top_start)
        `FAIL($sformatf("the first window start after the drain came %0d outputs after the last start in the drain, the window counter gives %0d",
                        out_count - last_start_out, next_start_out - last_start_out))
    end
    if (hidden && top_start) begin
      window_start(at_edge, 1'b1);
    end else if (start && !hidden) begin
      window_start(at_edge, 1'b0);
    end else if (hidden && next_start_out > 0 && out_count > next_start_out) begin
      `FAIL("bench: a window start in the drain was passed")
      next_start_out = -1;
    end
    if (window_seen) begin
      if ((out_position & 1) == 0) begin
        bit flagged [4];
        bit flags_known;
        int value_i [4];
        int value_q [4];
        dp_flags(flagged, flags_known);
        for (int b = 0; b < 4; b++) begin
          value_i[b] = int'(signed'(fft_i[b]));
          value_q[b] = int'(signed'(fft_q[b]));
        end
        if (correlators_held())
          cp_restart();
        pk_sample(out_position == 0, top_count - 1, value_i, value_q, flagged, flags_known);
        if (mode_trial_window >= 0)
          mode_trial_record(value_i, value_q, flagged, flags_known);
        if (out_position == 0) begin
          if (pk_pred_known[top_count % PK_RING])
            next_start_out = last_start_out + window_nominal + 2 * pk_pred_move[top_count % PK_RING];
          else
            next_start_out = -1;
        end
        for (int b = 0; b < 4; b++) begin
          kept_re[b][int'(kept_count) & (KEPT_BUF - 1)] = real'(signed'(fft_i[b]));
          kept_im[b][int'(kept_count) & (KEPT_BUF - 1)] = real'(signed'(fft_q[b]));
        end
        kept_count = kept_count + 1;
        while (pend_size > 0 && pend_start[pend_head] + ch_n <= kept_count) begin
          fft_window_done(pend_start[pend_head], pend_id[pend_head]);
          pend_head = (pend_head + 1) % 16;
          pend_size = pend_size - 1;
        end
      end
      out_position = out_position + 1;
    end
  endfunction

  // A MODE write whose request may meet a window start. The model keeps the old mode at the first
  // start after the request, with its state and the window's kept samples. The period of that
  // window then shows which start the block used, and the model takes the write there, replaying
  // the window if it was the first.
  localparam int REPLAY = 8448;
  bit mode_trial_open = 1'b0;
  bit mode_trial_raised = 1'b0;
  int mode_trial_value = 0;
  int mode_trial_window = -1;
  int mode_trial_outcome = -1;
  bit mode_trial_moved = 1'b0;
  int replay_count = 0;
  int replay_i [4][REPLAY];
  int replay_q [4][REPLAY];
  bit replay_flag [4][REPLAY];
  bit replay_known [REPLAY];

  // model state at that start
  int saved_shadow_mode;
  int saved_shadow_pilot;
  longint saved_cp_written;
  int saved_cp_fill;
  int saved_cp_sum_i [4];
  int saved_cp_sum_q [4];
  bit saved_cp_known;
  bit saved_in_frame;
  int saved_position;
  bit saved_complete;
  bit saved_have_best;
  bit saved_frame_known;
  int saved_best_metric;
  int saved_best_position;
  int saved_best_i;
  int saved_best_q;
  bit saved_placed;
  bit saved_have_previous;
  int saved_previous;
  bit saved_after_move;
  int saved_offset;
  int saved_angle;
  int saved_moves;
  longint saved_ref;
  bit saved_ref_known;
  int saved_offset_before;
  int saved_angle_before;
  bit saved_placed_before;
  longint saved_frame_end_edge;
  longint saved_frames_known;
  bit saved_pred_known [PK_RING];
  int saved_pred_move [PK_RING];
  bit saved_bank_valid [4][2];
  int saved_queue_head [4];
  int saved_queue_size [4];
  bit saved_overflow [4];
  bit saved_holds_head [4];
  longint mode_trial_start_edge = 0;

  function automatic void mode_trial_save(bit moved);
    mode_trial_window = top_count;
    mode_trial_start_edge = start_edge_last;
    mode_trial_moved = moved;
    replay_count = 0;
    saved_shadow_mode = shadow_mode;
    saved_shadow_pilot = shadow_pilot;
    saved_cp_written = cp_written;
    saved_cp_fill = cp_fill;
    saved_cp_sum_i = cp_sum_i;
    saved_cp_sum_q = cp_sum_q;
    saved_cp_known = cp_known;
    saved_in_frame = pk_in_frame;
    saved_position = pk_position;
    saved_complete = pk_complete;
    saved_have_best = pk_have_best;
    saved_frame_known = pk_frame_known;
    saved_best_metric = pk_best_metric;
    saved_best_position = pk_best_position;
    saved_best_i = pk_best_i;
    saved_best_q = pk_best_q;
    saved_placed = pk_placed;
    saved_have_previous = pk_have_previous;
    saved_previous = pk_previous;
    saved_after_move = pk_after_move;
    saved_offset = pk_offset;
    saved_angle = pk_angle;
    saved_moves = pk_moves;
    saved_ref = pk_ref;
    saved_ref_known = pk_ref_known;
    saved_offset_before = pk_offset_before;
    saved_angle_before = pk_angle_before;
    saved_placed_before = pk_placed_before;
    saved_frame_end_edge = pk_frame_end_edge;
    saved_frames_known = pk_frames_known;
    saved_pred_known = pk_pred_known;
    saved_pred_move = pk_pred_move;
    saved_bank_valid = pu_bank_valid;
    saved_queue_head = pu_queue_head;
    saved_queue_size = pu_queue_size;
    saved_overflow = pu_overflow;
    saved_holds_head = pu_holds_head;
  endfunction

  function automatic void mode_trial_restore();
    shadow_mode = saved_shadow_mode;
    shadow_pilot = saved_shadow_pilot;
    cp_written = saved_cp_written;
    cp_fill = saved_cp_fill;
    cp_sum_i = saved_cp_sum_i;
    cp_sum_q = saved_cp_sum_q;
    cp_known = saved_cp_known;
    pk_in_frame = saved_in_frame;
    pk_position = saved_position;
    pk_complete = saved_complete;
    pk_have_best = saved_have_best;
    pk_frame_known = saved_frame_known;
    pk_best_metric = saved_best_metric;
    pk_best_position = saved_best_position;
    pk_best_i = saved_best_i;
    pk_best_q = saved_best_q;
    pk_placed = saved_placed;
    pk_have_previous = saved_have_previous;
    pk_previous = saved_previous;
    pk_after_move = saved_after_move;
    pk_offset = saved_offset;
    pk_angle = saved_angle;
    pk_moves = saved_moves;
    pk_ref = saved_ref;
    pk_ref_known = saved_ref_known;
    pk_offset_before = saved_offset_before;
    pk_angle_before = saved_angle_before;
    pk_placed_before = saved_placed_before;
    pk_frame_end_edge = saved_frame_end_edge;
    pk_frames_known = saved_frames_known;
    pk_pred_known = saved_pred_known;
    pk_pred_move = saved_pred_move;
    pu_bank_valid = saved_bank_valid;
    pu_queue_head = saved_queue_head;
    pu_queue_size = saved_queue_size;
    pu_overflow = saved_overflow;
    pu_holds_head = saved_holds_head;
  endfunction

  function automatic void mode_trial_record(int value_i [4], int value_q [4], bit flagged [4], bit known);
    if (replay_count == REPLAY) begin
      `FAIL("bench: window too long to replay")
      return;
    end
    for (int b = 0; b < 4; b++) begin
      replay_i[b][replay_count] = value_i[b];
      replay_q[b][replay_count] = value_q[b];
      replay_flag[b][replay_count] = flagged[b];
    end
    replay_known[replay_count] = known;
    replay_count++;
  endfunction

  // At the start after the one that the request met
  function automatic void mode_trial_resolve();
    int period;
    int old_period;
    int new_period;
    period = int'(out_count - last_start_out);
    old_period = next_start_out > 0 ? int'(next_start_out - last_start_out) : -1;
    new_period = 2 * (mode_useful(mode_trial_value) + mode_guard(mode_trial_value));
    if (period == new_period && period != old_period) begin
      mode_trial_outcome = 0;
      mode_trial_restore();
      reg_mode = mode_trial_value;
      model_window_start(mode_trial_moved, 1'b1);
      for (int k = 0; k < replay_count; k++) begin
        int value_i [4];
        int value_q [4];
        bit flagged [4];
        for (int b = 0; b < 4; b++) begin
          value_i[b] = replay_i[b][k];
          value_q[b] = replay_q[b][k];
          flagged[b] = replay_flag[b][k];
        end
        pk_sample(k == 0, mode_trial_window, value_i, value_q, flagged, replay_known[k]);
      end
      window_nominal = new_period;
    end else if (period == old_period && period != new_period) begin
      mode_trial_outcome = 1;
      reg_mode = mode_trial_value;
    end else begin
      `FAIL($sformatf("the window started with the MODE write's request lasted %0d outputs, neither %0d of the old mode nor %0d of the new one%s",
                      period, old_period, new_period, model_context))
      mode_trial_outcome = -1;
      reg_mode = mode_trial_value;
    end
    mode_trial_window = -1;
    mode_trial_open = 1'b0;
    mode_trial_raised = 1'b0;
    -> state_changed;
  endfunction

  // The FFT model's own rule: a window's last pilot before the fourth following window start
  function automatic void fft_latency_check();
    for (int k = 0; k < burst_size; k++) begin
      int slot;
      slot = (burst_head + k) % BURSTS;
      if (burst_epoch[slot] == fft_epoch && burst_win[slot] <= win_count - 4)
        `FAIL($sformatf("bench: the pilots of window %0d are not all sent at the fourth following window start", burst_win[slot]))
    end
  endfunction

  // One window start of the window counter; a hidden one is in the drain and opens no FFT window
  function automatic void window_start(longint at_edge, bit hidden);
    int slot;
    bit moved;
    int period;
    int d;
    moved = 1'b0;
    d = 0;
    slot = win_count % WIN_RING;
    if (mode_trial_window >= 0)
      mode_trial_resolve();
    if (window_seen) begin
      period = int'(out_count - last_start_out);
      if (period % 2 != 0)
        `FAIL($sformatf("window period of %0d outputs is odd", period))
      if (period != window_nominal) begin
        moved = 1'b1;
        d = period / 2 - window_nominal / 2;
        if (hidden) begin
          `FAIL($sformatf("bench: the peak search model moved window start %0d in the drain by %0d samples", top_count, d))
        end else begin
          moves_seen++;
          last_move_d = d;
          last_move_win = win_count;
          if (moves_seen == 1)
            first_move_win = win_count;
          move_sum = move_sum + d;
        end
      end
    end
    if (est_trace)
      $display("start %0d at core edge %0d: output %0d, %s, period %0d against %0d, prediction %0d", top_count, at_edge, out_count,
               hidden ? "in the drain" : "on the FFT port", window_seen ? int'(out_count - last_start_out) : 0, window_nominal,
               next_start_out);
    if (!hidden) begin
      pk_check_start(top_count, moved, d);
      fft_latency_check();
    end
    last_start_out = out_count;
    start_edge_last = at_edge;
    start_slot_last = ch_slot;
    window_seen = 1'b1;
    out_position = 0;
    if (mode_trial_raised && mode_trial_window < 0 && !hidden)
      mode_trial_save(moved);
    model_window_start(moved, !hidden);
    window_nominal = 2 * (mode_useful(shadow_mode) + mode_guard(shadow_mode));
    top_count++;
    if (!hidden) begin
      win_d[slot] = d;
      win_moved[slot] = moved;
      win_start_edge[slot] = at_edge;
      win_start_slot[slot] = ch_slot;
      win_start_tx[slot] = slot_time(ch_slot);
      win_measured[slot] = 1'b0;
      if (fft_pilots_off)
        win_done = win_count + 1;
      else if (fft_synthetic)
        synthetic_window(win_count);
      else if (pend_size == 16)
        `FAIL("bench: too many open FFT windows")
      else begin
        pend_start[(pend_head + pend_size) % 16] = kept_count;
        pend_id[(pend_head + pend_size) % 16] = win_count;
        pend_size = pend_size + 1;
      end
      win_count = win_count + 1;
    end
    -> state_changed;
  endfunction

  // Two pilots of a chosen window whose steps lie 2 to 4 inside half a turn from the reference
  // step, one on either side, so that an error of 4 or more in the reference moves one of them by
  // a whole turn. The pilot unit's model gives the previous phase of the same ordinal and the
  // symbol's reference step, and the CORDIC model picks the value along the ray of the target.
  // The vectoring CORDIC returns only odd phases (its angles add up to an odd number), and about
  // a fifth of those from no input at all. With an odd reference step the target is odd and must
  // be met exactly, so each side starts at its own ordinal and moves on to the next pilot until
  // a value is found.
  int craft_win [2] = '{-1, -1};
  int craft_pilots [2] = '{-1, -1};
  int craft_done [4];
  int craft_done_win [4] = '{-1, -1, -1, -1};
  longint crafted_pilots = 0;

  function automatic bit craft_value(longint target, output int value_i, output int value_q);
    real angle;
    angle = 2.0 * PI * real'(target & 16'hFFFF) / 65536.0;
    for (int radius = 900; radius < 1000; radius++) begin
      int base_i;
      int base_q;
      base_i = $rtoi(radius * $cos(angle) + ($cos(angle) >= 0.0 ? 0.5 : -0.5));
      base_q = $rtoi(radius * $sin(angle) + ($sin(angle) >= 0.0 ? 0.5 : -0.5));
      for (int di = -1; di <= 1; di++)
        for (int dq = -1; dq <= 1; dq++) begin
          int phase;
          int magnitude;
          longint miss;
          cordic_vector(base_i + di, base_q + dq, phase, magnitude);
          miss = sext(longint'(phase) - target, 16);
          if (miss >= -1 && miss <= 1) begin
            value_i = base_i + di;
            value_q = base_q + dq;
            return 1'b1;
          end
        end
    end
    return 1'b0;
  endfunction

  function automatic void craft_pilot(int b, int w, int o);
    int side;
    int other;
    longint target;
    int value_i;
    int value_q;
    if (w != craft_win[0] && w != craft_win[1])
      return;
    if (craft_done_win[b] != w) begin
      craft_done_win[b] = w;
      craft_done[b] = 0;
    end
    side = -1;
    if (!craft_done[b][0] && o >= craft_pilots[0])
      side = 0;
    else if (craft_done[b][0] && !craft_done[b][1] && o >= craft_pilots[1])
      side = 1;
    other = pu_cur[b] ^ 1;
    if (side < 0 || !pu_open[b] || !pu_ref_known[b] || o >= pu_reached[b][other])
      return;
    target = longint'(pu_bank[b][other][o]) + pu_ref[b] + (side == 0 ? 32768 - 3 : -32768 + 3);
    if (!craft_value(target, value_i, value_q))
      return;
    drv_i[b] = value_i;
    drv_q[b] = value_q;
    craft_done[b][side] = 1'b1;
    crafted_pilots++;
    if (b == 0)
      $display("window %0d: pilot %0d placed just inside half a turn %s the reference step %0d", w, o,
               side == 0 ? "above" : "below", pu_ref[b]);
  endfunction

  // Pilot pins for the next clk_half cycle
  function automatic void pilot_drive();
    bit emit;
    for (int b = 0; b < 4; b++)
      drv_valid[b] = 1'b0;
    if (!fft_garbage && !stream_active && stream_slots > 0 && !burst_active && lone_mask == 0 && pil_idle >= fft_gap) begin
      stream_active = 1'b1;
      stream_slot = 0;
      stream_pos = 0;
      stream_edge0 = half_rise_edge;
      stream_t0 = $realtime - period_ns / 2.0;
      -> state_changed;
    end
    if (!fft_garbage && stream_slots == 0 && !burst_active && burst_size > 0 && burst_ready[burst_head] <= half_edges &&
        pil_idle >= fft_gap) begin
      burst_active = 1'b1;
      burst_pos = 0;
      burst_go_edge = half_rise_edge;
      -> state_changed;
    end
    if (fft_garbage) begin
      for (int b = 0; b < 4; b++) begin
        drv_valid[b] = 1'b1;
        drv_index[b] = pilot_last;
        drv_i[b] = 700;
        drv_q[b] = -300;
      end
    end else if (stream_active) begin
      for (int b = 0; b < 4; b++) begin
        int n;
        n = 1 + (stream_sent[b] + b) % 4;
        if (stream_takes_part(b, stream_slot) && !pilots_stopped[b] && stream_pos >= 4 - n && stream_pos < 4) begin
          drv_valid[b] = 1'b1;
          drv_index[b] = pilot_index[pilot_count - 4 + stream_pos];
          drv_i[b] = 1900 - 300 * stream_pos;
          drv_q[b] = -600 + 200 * b;
          if (stream_pos == 3)
            stream_sent[b]++;
        end
      end
      stream_pos++;
      if (stream_pos == STREAM_SLOT) begin
        stream_pos = 0;
        stream_slot++;
        if (stream_slot == stream_slots) begin
          stream_active = 1'b0;
          stream_slots = 0;
          pil_idle = STREAM_SLOT - 4;
          -> state_changed;
        end
      end
    end else if (burst_active) begin
      emit = 1'b1;
      if (fft_gap_prob > 0.0 && burst_pos > 0 && rng_uniform(2) < fft_gap_prob)
        emit = 1'b0;
      if (emit) begin
        bit last_pos;
        last_pos = burst_pos == burst_n[burst_head] - 1;
        // modified pilots follow the windows named when the burst begins, which a run may choose
        // after the window's start
        if (burst_pos == 0) begin
          burst_first_mask[burst_head] = 0;
          burst_last_mask[burst_head] = 0;
          burst_raise_mask[burst_head] = 0;
          burst_lone_mask[burst_head] = 0;
          for (int m = 0; m < mod_count; m++)
            if (mod_win[m] == burst_win[burst_head]) begin
              burst_first_mask[burst_head] |= mod_first[m];
              burst_last_mask[burst_head] |= mod_last[m];
              burst_raise_mask[burst_head] |= mod_raise[m];
              burst_lone_mask[burst_head] |= mod_lone[m];
            end
        end
        if (burst_win[burst_head] == stop_window && burst_pos == burst_n[burst_head] / 2)
          pilots_stopped = pilots_stopped | stop_branches;
        for (int b = 0; b < 4; b++) begin
          bit drop;
          drop = (burst_pos == 0 && burst_first_mask[burst_head][b]) ||
                 (last_pos && burst_last_mask[burst_head][b]) || burst_lone_mask[burst_head][b] || pilots_stopped[b];
          drv_window = burst_win[burst_head];
          drv_epoch = burst_epoch[burst_head];
          if (!drop) begin
            drv_valid[b] = 1'b1;
            drv_index[b] = burst_k[burst_head][burst_pos];
            drv_i[b] = burst_i[burst_head][b][burst_pos];
            drv_q[b] = burst_q[burst_head][b][burst_pos];
            if (last_pos && burst_raise_mask[burst_head][b])
              drv_index[b] = pilot_last + 1;
            craft_pilot(b, burst_win[burst_head], burst_pos);
          end
        end
        if (last_pos) begin
          lone_mask = burst_lone_mask[burst_head];
          lone_index = burst_k[burst_head][burst_pos];
          lone_window = burst_win[burst_head];
        end
        burst_pos = burst_pos + 1;
        if (burst_pos == burst_n[burst_head]) begin
          burst_active = 1'b0;
          burst_head = (burst_head + 1) % BURSTS;
          burst_size = burst_size - 1;
          pil_idle = 0;
          bursts_sent = bursts_sent + 1;
          -> state_changed;
        end
      end
    end else begin
      pil_idle = pil_idle + 1;
      // a strong value, so that the lone pilot's power alone passes POWER_MIN
      if (lone_mask != 0 && pil_idle == 3) begin
        for (int b = 0; b < 4; b++)
          if (lone_mask[b] && !pilots_stopped[b]) begin
            drv_valid[b] = 1'b1;
            drv_index[b] = lone_index;
            drv_i[b] = 1900;
            drv_q[b] = -600;
          end
        drv_window = lone_window;
        lone_mask = 0;
        lone_sent++;
        pil_idle = 0;
        -> state_changed;
      end
    end
    for (int b = 0; b < 4; b++) begin
      pil_valid[b] = drv_valid[b];
      pil_index[b] = 13'(drv_valid[b] ? drv_index[b] : 0);
      pil_i[b] = 12'(drv_valid[b] ? drv_i[b] : 0);
      pil_q[b] = 12'(drv_valid[b] ? drv_q[b] : 0);
    end
  endfunction

  // Capture of the previous cycle's pilots at this edge, as the block sees them
  function automatic void pilot_capture(longint at_edge);
    bit any;
    any = 1'b0;
    for (int b = 0; b < 4; b++)
      any = any | drv_valid[b];
    if (!any || !half_running(at_edge) || draining() || fft_garbage)
      return;
    capture_window = drv_window;
    capture_epoch = drv_epoch;
    model_capture(at_edge, drv_valid, drv_index, drv_i, drv_q);
    last_burst_end_edge = at_edge;
  endfunction
