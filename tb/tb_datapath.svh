// Bit-exact model of the resampler and derotator: every FFT sample while NCO_FREQ and RATE_OFFSET
// are known in every slot, that is from the first aligned edge until a host write or a loop update
// changes either of them.

  localparam int FARROW_TAPS = 8;
  localparam int DP_SLOTS = 64;
  localparam int DP_QUEUE = 64;
  localparam int DEROTATE_ANGLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // Slots are counted from the first aligned edge A0. The quarter resets leave on A4, so the
  // accumulators take their first step on A5 with the reset value of the words captured from
  // clk_core, and the launch and capture registers bring that step to the partitions on A7,
  // with the input stage's sample of the same slot.
  localparam int DP_FIRST_STEP = 5;
  localparam int DP_CAPTURE = 2;

  bit dp_armed = 1'b0;
  bit dp_valid = 1'b0;
  longint dp_q0 = 0;
  longint dp_f = 0;
  longint dp_r = 0;
  longint dp_cap_f = 0;
  longint dp_cap_r = 0;
  longint unsigned dp_pos = 0;
  longint unsigned dp_phase = 0;
  int dp_x_i [4][DP_SLOTS];
  int dp_x_q [4][DP_SLOTS];
  bit dp_x_flag [4][DP_SLOTS];
  longint dp_slot_half [DP_SLOTS];

  // slots strobed while the model is exact, on their way to the FFT port
  longint dp_slot [DP_QUEUE];
  int dp_mu [DP_QUEUE];
  int dp_theta [DP_QUEUE];
  int dp_head = 0;
  int dp_size = 0;
  longint dp_checked = 0;
  int dp_coeff [4][FARROW_TAPS];

  initial
    for (int order = 0; order < 4; order++)
      for (int k = 0; k < FARROW_TAPS; k++)
        dp_coeff[order][k] = farrow_c(FARROW_TAPS, order, k);
  int dp_errors = 0;
  longint dp_latency = -1;
  // resampled outputs that the accumulator has made since reset, checked or not
  longint dp_outputs = 0;

  function automatic void dp_reset();
    dp_armed = 1'b0;
    dp_valid = 1'b0;
    dp_head = 0;
    dp_size = 0;
    dp_outputs = 0;
  endfunction

  // A write of NCO_FREQ, RATE_OFFSET or STEP_RANGE, or an update that moves a loop, ends the check
  function automatic void dp_invalidate();
    dp_valid = 1'b0;
  endfunction

  function automatic int sat_bits(longint value, int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high)
      return int'(high);
    if (value < -high - 1)
      return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int clip(int value, int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // One clk_qtr edge: the accumulators' step on the way to the partitions
  function automatic void dp_step();
    int m;
    longint unsigned sum;
    int mu;
    int phase16;
    int freq16;
    int theta;
    if (!rst_n) begin
      dp_reset();
      return;
    end
    if (!dp_armed) begin
      if (!first_aligned_seen || qtr_rise_edge != first_aligned_edge)
        return;
      dp_armed = 1'b1;
      dp_valid = loop_f_known && loop_r_known;
      dp_q0 = qtr_edges;
      dp_f = loop_f;
      dp_r = loop_r;
      dp_cap_f = 0;
      dp_cap_r = 0;
      dp_pos = 0;
      dp_phase = 0;
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < DP_SLOTS; s++) begin
          dp_x_i[b][s] = 0;
          dp_x_q[b][s] = 0;
          dp_x_flag[b][s] = 1'b1;
        end
    end
    m = int'(qtr_edges - dp_q0);
    dp_slot_half[m & (DP_SLOTS - 1)] = half_edges;
    if (m < DP_FIRST_STEP)
      return;

    // {carry, pos} = pos + R, phase = phase + F, with the words captured in the slot before
    sum = dp_pos + longint'(R_NOM) + longint'(dp_cap_r);
    sum = sum & 64'h1_FFFF_FFFF;
    dp_pos = sum & 64'hFFFF_FFFF;
    dp_phase = (dp_phase + longint'(dp_cap_f)) & 64'hFFFF_FFFF;
    freq16 = sat_bits(dp_cap_f >>> 12, 16);
    dp_cap_f = dp_f;
    dp_cap_r = dp_r;
    if (sum[32])
      dp_outputs++;
    if (sum[32] && dp_valid) begin
      mu = int'((dp_pos >> 20) * 7) >> 2;
      if (mu > 4095)
        mu = 4095;
      phase16 = int'(dp_phase >> 16);
      // theta = ctl_phase - ((ctl_mu x ctl_freq) >>> 16), modulo a turn
      theta = (phase16 - ((mu * freq16) >>> 16)) & 16'hFFFF;
      if (dp_size == DP_QUEUE) begin
        `FAIL("bench: datapath queue overflow")
        return;
      end
      dp_slot[(dp_head + dp_size) & (DP_QUEUE - 1)] = m + DP_CAPTURE;
      dp_mu[(dp_head + dp_size) & (DP_QUEUE - 1)] = mu;
      dp_theta[(dp_head + dp_size) & (DP_QUEUE - 1)] = theta;
      dp_size++;
    end
  endfunction

  // Core edge of the accumulator step that makes output number index, counted from 1 after
  // reset, while R stays as the model has it; -1 while R is not known
  function automatic longint dp_output_edge(longint index);
    longint unsigned pos;
    longint made;
    longint step_r;
    longint at_edge;
    if (!dp_armed || !dp_valid)
      return -1;
    pos = dp_pos;
    made = dp_outputs;
    step_r = dp_cap_r;
    at_edge = qtr_rise_edge;
    while (made < index) begin
      longint unsigned sum;
      sum = (pos + longint'(R_NOM) + longint'(step_r)) & 64'h1_FFFF_FFFF;
      pos = sum & 64'hFFFF_FFFF;
      if (sum[32])
        made++;
      step_r = dp_r;
      at_edge = at_edge + 4;
    end
    return at_edge;
  endfunction

  // The front-end sample that the input stage takes on the next clk_qtr edge
  function automatic void dp_input(int b, bit valid, int value_i, int value_q);
    int s;
    if (!dp_armed)
      return;
    s = int'(qtr_edges - dp_q0 + 1) & (DP_SLOTS - 1);
    dp_x_i[b][s] = valid ? value_i : 0;
    dp_x_q[b][s] = valid ? value_q : 0;
    dp_x_flag[b][s] = !valid;
  endfunction

  // Whether the FFT sample leaving now had a slot without valid in its Farrow window, which
  // the correlator takes as zero. The slot is the one that started the fixed latency before.
  function automatic void dp_flags(output bit flagged [4], output bit known);
    int m;
    longint half_then;
    known = 1'b0;
    for (int b = 0; b < 4; b++)
      flagged[b] = 1'b0;
    if (!dp_armed || dp_latency < 0)
      return;
    m = int'(qtr_edges - dp_q0);
    half_then = half_edges - dp_latency;
    for (int back = 0; back < 16 && m - back >= 0; back++)
      if (dp_slot_half[(m - back) & (DP_SLOTS - 1)] == half_then) begin
        known = 1'b1;
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < FARROW_TAPS; k++)
            if (m - back - k < DP_FIRST_STEP || dp_x_flag[b][(m - back - k) & (DP_SLOTS - 1)])
              flagged[b] = 1'b1;
        break;
      end
  endfunction

  // The sums stay within 32 bits: 12-bit samples against coefficients whose magnitudes add up to
  // less than 2^15, and a 16-bit value times a 12-bit mu.
  function automatic int farrow_output(int b, int slot, int mu, bit quadrature);
    int v [4];
    int x [FARROW_TAPS];
    int h;
    for (int k = 0; k < FARROW_TAPS; k++) begin
      x[k] = 0;
      if (slot - k >= DP_FIRST_STEP)
        x[k] = quadrature ? dp_x_q[b][(slot - k) & (DP_SLOTS - 1)] : dp_x_i[b][(slot - k) & (DP_SLOTS - 1)];
    end
    for (int order = 0; order < 4; order++) begin
      int acc;
      acc = 0;
      for (int k = 0; k < FARROW_TAPS; k++)
        acc = acc + dp_coeff[order][k] * x[k];
      v[order] = clip((acc + 2048) >>> 12, 14);
    end
    h = v[3];
    h = int'(shortint'(v[2] + ((h * mu) >>> 12)));
    h = int'(shortint'(v[1] + ((h * mu) >>> 12)));
    h = int'(shortint'(v[0] + ((h * mu) >>> 12)));
    return clip(h, 12);
  endfunction

  // Rotation by a = -theta: quarter turns, then 14 CORDIC iterations and the gain 2487 / 4096
  function automatic void derotate(int in_i, int in_q, int theta, output int out_i, output int out_q);
    int a;
    int x;
    int y;
    int z;
    a = (-theta) & 16'hFFFF;
    case (a >> 14)
      0: begin x = 4 * in_i; y = 4 * in_q; end
      1: begin x = -4 * in_q; y = 4 * in_i; end
      2: begin x = -4 * in_i; y = -4 * in_q; end
      default: begin x = 4 * in_q; y = -4 * in_i; end
    endcase
    z = a & 16'h3FFF;
    for (int i = 0; i < 14; i++) begin
      int xn;
      if (z >= 0) begin
        xn = x - (y >>> i);
        y = y + (x >>> i);
        z = z - DEROTATE_ANGLE[i];
      end else begin
        xn = x + (y >>> i);
        y = y - (x >>> i);
        z = z + DEROTATE_ANGLE[i];
      end
      x = xn;
    end
    out_i = clip((x * 2487 + 8192) >>> 14, 12);
    out_q = clip((y * 2487 + 8192) >>> 14, 12);
  endfunction

  // One FFT sample of every branch against the model, while slots strobed in the known state are
  // on their way. Each of them also shows the fixed latency from its slot to the FFT port.
  function automatic void dp_output(longint at_edge);
    int slot;
    int mu;
    int theta;
    longint latency;
    if (!dp_armed)
      return;
    if (dp_size == 0) begin
      if (dp_valid)
        `FAIL("an FFT sample without a strobed slot before it")
      return;
    end
    slot = int'(dp_slot[dp_head]);
    mu = dp_mu[dp_head];
    theta = dp_theta[dp_head];
    dp_head = (dp_head + 1) & (DP_QUEUE - 1);
    dp_size--;
    latency = half_edges - dp_slot_half[slot & (DP_SLOTS - 1)];
    if (dp_latency < 0)
      dp_latency = latency;
    else if (latency != dp_latency)
      `FAIL($sformatf("FFT sample of slot %0d left %0d clk_half cycles after its slot, the first one after %0d", slot, latency,
                      dp_latency))
    for (int b = 0; b < 4; b++) begin
      int y_i;
      int y_q;
      int out_i;
      int out_q;
      y_i = farrow_output(b, slot, mu, 1'b0);
      y_q = farrow_output(b, slot, mu, 1'b1);
      derotate(y_i, y_q, theta, out_i, out_q);
      if (out_i != int'(signed'(fft_i[b])) || out_q != int'(signed'(fft_q[b]))) begin
        dp_errors++;
        if (dp_errors <= 5)
          `FAIL($sformatf("branch %0d, slot %0d (mu %0d, theta %0d): FFT sample (%0d, %0d), expected (%0d, %0d)", b, slot, mu,
                          theta, signed'(fft_i[b]), signed'(fft_q[b]), out_i, out_q))
      end
    end
    dp_checked++;
  endfunction
