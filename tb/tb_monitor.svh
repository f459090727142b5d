// Output checks: estimate words, clock edges of the outputs, unknowns and quiet outputs in reset

  int est_run = 0;
  longint est_t1 = 0;
  longint est_word0 = 0;
  longint est_words_total = 0;

  function automatic void est_sample(longint at_edge);
    int pending;
    if (!checks_on)
      return;
    pending = cmb_size;
    if ($isunknown(est_valid))
      `FAIL("est_valid unknown")
    if (est_valid === 1'b1) begin
      est_words_total++;
      if (!half_running(at_edge))
        `FAIL("est_valid while the quarter domain is in reset")
      est_run++;
      if (est_run == 1) begin
        est_t1 = at_edge;
        est_word0 = longint'(signed'(est_data));
      end else if (est_run == 2) begin
        model_estimate(est_t1, est_word0, longint'(signed'(est_data)));
      end else begin
        `FAIL("est_valid high for more than two clk_qtr cycles")
      end
    end else begin
      if (est_run == 1)
        `FAIL("a single estimate word without its second")
      est_run = 0;
    end
    model_deadline(at_edge);
    if (cmb_size != pending || est_run == 1)
      -> state_changed;
  endfunction

  // Outputs may change only on the rising edges of their own clocks as the bench's divider has
  // them. Sampled at every falling edge of clk_core, a change means the rising edge just before
  // launched it.
  logic [103:0] fft_before = '0;
  logic [32:0] est_before = '0;
  logic ack_core_before = 1'b0;
  realtime fall_before_t = 0.0;
  longint edge_checked_changes = 0;

  function automatic void output_checks();
    logic [103:0] fft_now;
    logic [32:0] est_now;
    bit quiet;
    fft_now = {fft_valid[0], fft_start[0], fft_i[0], fft_q[0], fft_valid[1], fft_start[1], fft_i[1], fft_q[1],
               fft_valid[2], fft_start[2], fft_i[2], fft_q[2], fft_valid[3], fft_start[3], fft_i[3], fft_q[3]};
    est_now = {est_valid, est_data};
    quiet = checks_on && rst_n === 1'b1 && rst_fall_t < fall_before_t;
    if (quiet && fft_now !== fft_before) begin
      edge_checked_changes++;
      if (!(half_rose && half_rise_edge == core_edge))
        `FAIL("FFT sample outputs changed off a rising edge of clk_half")
    end
    if (quiet && est_now !== est_before) begin
      edge_checked_changes++;
      if (!(qtr_rose && qtr_rise_edge == core_edge))
        `FAIL("estimate outputs changed off a rising edge of clk_qtr")
    end
    if (checks_on && rst_cfg_n === 1'b1 && rst_cfg_fall_t < fall_before_t && cfg_ack !== ack_core_before &&
        cfg_rise_t < fall_before_t)
      `FAIL("cfg_ack changed off a rising edge of clk_cfg")
    fft_before = fft_now;
    est_before = est_now;
    ack_core_before = cfg_ack;
    fall_before_t = $realtime;
  endfunction

  // In reset the outputs stay low
  function automatic void reset_checks();
    if (checks_on && rst_n === 1'b0 && $realtime - rst_fall_t >= 1.0) begin
      for (int b = 0; b < 4; b++)
        if (fft_valid[b] !== 1'b0 || fft_start[b] !== 1'b0)
          `FAIL($sformatf("fft%0d_valid or fft%0d_start not low in reset", b, b))
      if (est_valid !== 1'b0)
        `FAIL("est_valid not low in reset")
    end
    if (checks_on && rst_cfg_n === 1'b0 && $realtime - rst_cfg_fall_t >= 1.0 && cfg_ack !== 1'b0)
      `FAIL("cfg_ack not low in the register port's reset")
  endfunction

  // Everything that follows a rising edge of clk_core, at the falling edge after it. The models
  // start with the checks, one core period into the first reset.
  function automatic void core_fall();
    if (checks_on && half_rose) begin
      pilot_capture(half_rise_edge);
      fft_sample(half_rise_edge);
      pilot_drive();
    end
    if (checks_on && qtr_rose) begin
      dp_step();
      est_sample(qtr_rise_edge);
      channel_drive();
    end
    output_checks();
    reset_checks();
    half_rose = 1'b0;
    qtr_rose = 1'b0;
  endfunction
