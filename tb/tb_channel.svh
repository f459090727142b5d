// COFDM-like channel: random QPSK carriers with continual pilots, an oversampled inverse FFT per
// symbol with its cyclic prefix, resampled to the front-end rate with a sampling-clock offset,
// then a carrier offset, a complex gain and noise per branch.

  localparam int OVERSAMPLE = 4;
  localparam int CH_BUF = 1 << 17;
  localparam int MAX_FFT = 32768;

  // pilot set of the run, shared with the FFT model
  int pilot_count = 45;
  int pilot_index [256];
  int pilot_sign [256];
  int pilot_k0 = 1704;
  int pilot_last = 1704;
  int carrier_max = 1704;
  int carrier_centre = 852;
  bit is_pilot [8192];

  // channel settings
  int ch_n = 2048;
  int ch_g = 64;
  int ch_next_g = 64;
  real ch_ratio = 2.0 / 7.0;
  real ch_ppm = 0.0;
  real ch_freq_hz = 0.0;
  real ch_freq_turns = 0.0;
  real ch_toff = 8.0;
  real ch_rms = 400.0;
  real ch_noise = 20.0;
  real ch_gain_re [4];
  real ch_gain_im [4];
  bit ch_valid [4];
  bit ch_square = 1'b0;
  real ch_amp = 1.0;
  // independent random samples in place of the symbols, up to ch_random_range in each component
  bit ch_random = 1'b0;
  int ch_random_range = 300;

  // generated signal
  real ch_buf_re [CH_BUF];
  real ch_buf_im [CH_BUF];
  longint ch_gen_end = 0;
  longint ch_symbols = 0;
  longint ch_sym_start [16];
  int ch_sym_len [16];
  longint ch_slot = 0;
  real ch_phase = 0.0;
  int ch_out_i [4];
  int ch_out_q [4];
  longint ch_valid_slots [4];

  real noise_table [4096];
  bit noise_ready = 1'b0;
  real rot_re = 1.0;
  real rot_im = 0.0;
  real rot_step_re = 1.0;
  real rot_step_im = 0.0;
  int rot_count = 0;

  real ifft_re [MAX_FFT];
  real ifft_im [MAX_FFT];
  real tw_re [MAX_FFT / 2];
  real tw_im [MAX_FFT / 2];
  int tw_size = 0;

  // Pilot set: count carriers spread over 0..carrier_max with both ends included, jittered by a
  // hash so that the spacing is irregular, each with a fixed sign.
  function automatic void make_pilots(int count, int kmax, int salt);
    longint sum;
    int spacing;
    int jitter;
    pilot_count = count;
    carrier_max = kmax;
    carrier_centre = kmax / 2;
    spacing = kmax / (count - 1);
    sum = 0;
    for (int k = 0; k < 8192; k++)
      is_pilot[k] = 1'b0;
    for (int p = 0; p < count; p++) begin
      int k;
      k = (p * kmax + (count - 1) / 2) / (count - 1);
      if (p != 0 && p != count - 1) begin
        jitter = hash_int(p * 7919 + salt) % (2 * (spacing / 4) + 1) - spacing / 4;
        k = k + jitter;
      end
      pilot_index[p] = k;
      pilot_sign[p] = (hash_int(k * 104729 + salt) & 1) ? 1 : -1;
      is_pilot[k] = 1'b1;
      sum = sum + k;
    end
    pilot_last = pilot_index[count - 1];
    pilot_k0 = int'((2 * sum + count / 2) / count);
  endfunction

  function automatic void channel_setup(int n, int g, real freq_hz, real ppm);
    real power;
    ch_n = n;
    ch_g = g;
    ch_next_g = g;
    ch_ppm = ppm;
    ch_ratio = (2.0 / 7.0) / (1.0 + ppm * 1.0e-6);
    ch_freq_hz = freq_hz;
    ch_freq_turns = freq_hz / (32.0e6 * (1.0 + ppm * 1.0e-6));
    rot_step_re = $cos(2.0 * PI * ch_freq_turns);
    rot_step_im = $sin(2.0 * PI * ch_freq_turns);
    if (!noise_ready) begin
      for (int k = 0; k < 4096; k++)
        noise_table[k] = rng_gauss(1);
      noise_ready = 1'b1;
    end
    power = real'(carrier_max + 1 - pilot_count) + real'(pilot_count) * 16.0 / 9.0;
    ch_amp = ch_rms * $sqrt(2.0) / $sqrt(power);
    for (int b = 0; b < 4; b++) begin
      ch_gain_re[b] = 1.0;
      ch_gain_im[b] = 0.0;
      ch_valid[b] = 1'b1;
      ch_valid_slots[b] = 0;
    end
  endfunction

  function automatic void set_branch_gain(int b, real magnitude, real angle);
    ch_gain_re[b] = magnitude * $cos(angle);
    ch_gain_im[b] = magnitude * $sin(angle);
  endfunction

  // frequency word and rate offset that the loops must reach
  function automatic real expected_freq_word();
    return ch_freq_turns * 4294967296.0;
  endfunction

  function automatic real expected_rate_offset();
    return 4294967296.0 * (4.0 / 7.0) / (1.0 + ch_ppm * 1.0e-6) - real'(R_NOM);
  endfunction

  function automatic void make_twiddles(int m);
    if (tw_size != m) begin
      for (int k = 0; k < m / 2; k++) begin
        tw_re[k] = $cos(2.0 * PI * real'(k) / real'(m));
        tw_im[k] = $sin(2.0 * PI * real'(k) / real'(m));
      end
      tw_size = m;
    end
  endfunction

  function automatic void inverse_fft(int m);
    int j;
    int k;
    real tr;
    real ti;
    make_twiddles(m);
    j = 0;
    for (int i = 0; i < m - 1; i++) begin
      if (i < j) begin
        tr = ifft_re[i];
        ti = ifft_im[i];
        ifft_re[i] = ifft_re[j];
        ifft_im[i] = ifft_im[j];
        ifft_re[j] = tr;
        ifft_im[j] = ti;
      end
      k = m >> 1;
      while (k <= j) begin
        j = j - k;
        k = k >> 1;
      end
      j = j + k;
    end
    for (int len = 2; len <= m; len = len << 1) begin
      int half;
      int step;
      half = len >> 1;
      step = m / len;
      for (int i = 0; i < m; i = i + len) begin
        for (int h = 0; h < half; h++) begin
          real wr;
          real wi;
          real xr;
          real xi;
          int a;
          int c;
          wr = tw_re[h * step];
          wi = tw_im[h * step];
          a = i + h;
          c = a + half;
          xr = ifft_re[c] * wr - ifft_im[c] * wi;
          xi = ifft_re[c] * wi + ifft_im[c] * wr;
          ifft_re[c] = ifft_re[a] - xr;
          ifft_im[c] = ifft_im[a] - xi;
          ifft_re[a] = ifft_re[a] + xr;
          ifft_im[a] = ifft_im[a] + xi;
        end
      end
    end
  endfunction

  // One symbol at the oversampled rate, guard first
  function automatic void generate_symbol();
    int m;
    int len;
    int p;
    m = OVERSAMPLE * ch_n;
    ch_g = ch_next_g;
    for (int i = 0; i < m; i++) begin
      ifft_re[i] = 0.0;
      ifft_im[i] = 0.0;
    end
    p = 0;
    for (int k = 0; k <= carrier_max; k++) begin
      int bin;
      bin = (k - carrier_centre + m) % m;
      if (p < pilot_count && pilot_index[p] == k) begin
        ifft_re[bin] = real'(pilot_sign[p]) * 4.0 / 3.0;
        ifft_im[bin] = 0.0;
        p++;
      end else begin
        longint unsigned r;
        r = rng_next(0);
        ifft_re[bin] = r[40] ? 0.70710678 : -0.70710678;
        ifft_im[bin] = r[41] ? 0.70710678 : -0.70710678;
      end
    end
    inverse_fft(m);
    len = OVERSAMPLE * (ch_n + ch_g);
    for (int i = 0; i < len; i++) begin
      int src;
      int a;
      src = (i - OVERSAMPLE * ch_g + m) & (m - 1);
      a = int'(ch_gen_end + i) & (CH_BUF - 1);
      ch_buf_re[a] = ch_amp * ifft_re[src];
      ch_buf_im[a] = ch_amp * ifft_im[src];
    end
    ch_sym_start[int'(ch_symbols % 16)] = ch_gen_end;
    ch_sym_len[int'(ch_symbols % 16)] = len;
    ch_symbols = ch_symbols + 1;
    ch_gen_end = ch_gen_end + len;
  endfunction

  // Start of the first generated symbol at or after tx time tau (OFDM samples)
  function automatic real symbol_start_after(real tau);
    longint target;
    target = longint'($floor(tau * OVERSAMPLE));
    while (ch_gen_end < target + 4 * OVERSAMPLE * (ch_n + ch_g))
      generate_symbol();
    for (longint s = (ch_symbols > 12 ? ch_symbols - 12 : 0); s < ch_symbols; s++)
      if (ch_sym_start[int'(s % 16)] >= target)
        return real'(ch_sym_start[int'(s % 16)]) / OVERSAMPLE;
    return -1.0;
  endfunction

  function automatic real slot_time(longint slot);
    return real'(slot) * ch_ratio + ch_toff;
  endfunction

  // Front-end sample of every branch for the next slot, cubic Lagrange between oversampled points
  function automatic void channel_next();
    real tau;
    real u;
    real x;
    real w [4];
    real sr;
    real si;
    real c;
    real s;
    real rr;
    real ri;
    longint i0;
    tau = slot_time(ch_slot);
    u = tau * OVERSAMPLE;
    i0 = longint'($floor(u));
    x = u - real'(i0);
    while (i0 + 3 > ch_gen_end)
      generate_symbol();
    w[0] = -x * (x - 1.0) * (x - 2.0) / 6.0;
    w[1] = (x + 1.0) * (x - 1.0) * (x - 2.0) / 2.0;
    w[2] = -(x + 1.0) * x * (x - 2.0) / 2.0;
    w[3] = (x + 1.0) * x * (x - 1.0) / 6.0;
    sr = 0.0;
    si = 0.0;
    for (int k = 0; k < 4; k++) begin
      int a;
      a = int'(i0 - 1 + k) & (CH_BUF - 1);
      sr = sr + w[k] * ch_buf_re[a];
      si = si + w[k] * ch_buf_im[a];
    end
    // carrier offset as a rotating phasor, set again from the phase now and then
    if (rot_count == 0) begin
      rot_re = $cos(2.0 * PI * ch_phase);
      rot_im = $sin(2.0 * PI * ch_phase);
      rot_count = 1024;
    end
    rot_count--;
    c = rot_re;
    s = rot_im;
    rr = sr * c - si * s;
    ri = sr * s + si * c;
    for (int b = 0; b < 4; b++) begin
      real yr;
      real yi;
      longint unsigned r;
      r = rng_next(1);
      yr = ch_gain_re[b] * rr - ch_gain_im[b] * ri + ch_noise * noise_table[r[11:0]];
      yi = ch_gain_re[b] * ri + ch_gain_im[b] * rr + ch_noise * noise_table[r[23:12]];
      ch_out_i[b] = sat12(yr);
      ch_out_q[b] = sat12(yi);
    end
    rot_re = c * rot_step_re - s * rot_step_im;
    rot_im = c * rot_step_im + s * rot_step_re;
    ch_phase = ch_phase + ch_freq_turns;
    ch_phase = ch_phase - $floor(ch_phase);
    ch_slot = ch_slot + 1;
  endfunction

  // Front-end port: one sample per clk_qtr cycle, driven a moment after the edge. With
  // offer_in_reset the front ends run on through a reset of the quarter domain and offer
  // full-scale samples until it ends, which the input stage must drop.
  bit offer_in_reset = 1'b0;

  function automatic bit fe_dropped();
    return !rst_n || !first_aligned_seen || core_edge < first_aligned_edge + 16;
  endfunction

  function automatic void fe_reset_drive();
    for (int b = 0; b < 4; b++) begin
      fe_valid[b] = 1'b1;
      fe_i[b] = 12'sd2047;
      fe_q[b] = -12'sd2048;
    end
  endfunction

  function automatic void random_next();
    for (int b = 0; b < 4; b++) begin
      ch_out_i[b] = rng_range(1, -ch_random_range, ch_random_range);
      ch_out_q[b] = rng_range(1, -ch_random_range, ch_random_range);
    end
    ch_slot = ch_slot + 1;
  endfunction

  function automatic void channel_drive();
    if (ch_random)
      random_next();
    else
      channel_next();
    // the front ends start six quarter cycles after the first aligned edge, unless they run on
    // through the reset
    for (int b = 0; b < 4; b++) begin
      if (ch_square || (offer_in_reset && fe_dropped())) begin
        ch_out_i[b] = ch_slot[0] ? 2047 : -2048;
        ch_out_q[b] = ch_slot[0] ? -2048 : 2047;
      end
      fe_valid[b] = ch_valid[b] && first_aligned_seen && core_edge >= first_aligned_edge + 24;
      if (offer_in_reset)
        fe_valid[b] = ch_valid[b];
      fe_i[b] = 12'(ch_out_i[b]);
      fe_q[b] = 12'(ch_out_q[b]);
      if (fe_valid[b])
        ch_valid_slots[b] = ch_valid_slots[b] + 1;
      dp_input(b, fe_valid[b], ch_out_i[b], ch_out_q[b]);
    end
  endfunction
