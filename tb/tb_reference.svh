// Reference step run: pilots placed on the unwrap boundary against two chosen reference steps

  // The pilot unit takes u = t + 65536 floor((ref - t + 32768) / 65536). Every pilot phase is odd
  // (the vectoring CORDIC's angles add up to an odd number), so t = f - f' is even and bit 0 of
  // ref never moves the boundary. The step ref - 32768 - ref[0] is unwrapped up a turn and falls
  // back for any smaller reference, and the step two above it goes up a turn for any reference
  // two or more higher, so a pilot of each kind shows every bit from 1 to 17 that has the other
  // value in ref.
  //
  // A window takes the reference of the frame that ended one window before its start. No frame
  // before window 1's is complete after the reset drain, so windows 1 and 2 keep the reference 0,
  // bits 1 to 17 all zeros, and window 1's pilot takes the step -32766 and shows them stuck at 1.
  // With DC at the front ends, no noise and no carrier offset, every correlator term is |r|^2, so
  // S = 64 times the sum of the branches' |r|^2. Halfway through window 0 branch 3 drops from
  // |r|^2 = 4 to 2, and frame 2, the first that sees only the new level, gives S = 896, the angle
  // -1 and the reference -2, bits 1 to 17 all ones. Window 4 carries it, and its pilot takes the
  // step 32766 and shows them stuck at 0. Window 3 carries a mixed reference, and windows 2 and 3
  // keep the placed phase.

  localparam int REFERENCE_ORDINAL = 5;
  localparam int ZEROS_WINDOW = 1;
  localparam int ONES_WINDOW = 4;
  int reference_level_i [4] = '{512, 0, -512, 512};
  int reference_level_q [4] = '{0, 512, 0, 0};
  longint reference_planned [5] = '{0, 0, 0, 0, -2};
  int reference_phase = 0;
  int reference_placed [5] = '{0, 0, 0, 0, 0};

  // A 12-bit value whose CORDIC phase is exactly the given one, searched along its ray. About a
  // fifth of the odd phases have none.
  function automatic bit reference_value(int phase, output int value_i, output int value_q);
    real angle;
    angle = 2.0 * PI * real'(phase) / 65536.0;
    for (int radius = 900; radius < 1100; radius++) begin
      int base_i;
      int base_q;
      base_i = $rtoi(radius * $cos(angle) + ($cos(angle) >= 0.0 ? 0.5 : -0.5));
      base_q = $rtoi(radius * $sin(angle) + ($sin(angle) >= 0.0 ? 0.5 : -0.5));
      for (int di = -1; di <= 1; di++)
        for (int dq = -1; dq <= 1; dq++) begin
          int found;
          int magnitude;
          cordic_vector(base_i + di, base_q + dq, found, magnitude);
          if (found == phase) begin
            value_i = base_i + di;
            value_q = base_q + dq;
            return 1'b1;
          end
        end
    end
    return 1'b0;
  endfunction

  // Placed pilot of windows 0 to 3, over the value that pilot_drive has just put on the pins
  function automatic void reference_place();
    int w;
    int o;
    w = drv_window;
    o = REFERENCE_ORDINAL;
    if (w < 0 || w > ONES_WINDOW)
      return;
    for (int b = 0; b < 4; b++) begin
      int other;
      int phase;
      int value_i;
      int value_q;
      longint step;
      if (!drv_valid[b] || drv_index[b] != pilot_index[o])
        continue;
      other = pu_cur[b] ^ 1;
      step = 0;
      if (w == 0) begin
        phase = reference_phase;
      end else begin
        if (!pu_open[b] || !pu_ref_known[b] || !pu_bank_known[b][other][o]) begin
          `FAIL($sformatf("bench: window %0d, branch %0d: no known reference step or previous phase for the placed pilot", w, b))
          continue;
        end
        if ((w == ZEROS_WINDOW || w == ONES_WINDOW) && pu_ref[b] != reference_planned[w])
          `FAIL($sformatf("bench: window %0d takes the reference step %0d, not the planned %0d", w, pu_ref[b],
                          reference_planned[w]))
        if (w == ZEROS_WINDOW)
          step = pu_ref[b] - 32768 - (pu_ref[b] & 1) + 2;
        else if (w == ONES_WINDOW)
          step = pu_ref[b] - 32768 - (pu_ref[b] & 1);
        phase = int'((longint'(pu_bank[b][other][o]) + step) & 16'hFFFF);
      end
      if (!reference_value(phase, value_i, value_q)) begin
        `FAIL($sformatf("bench: window %0d, branch %0d: no pilot value has the phase %0d", w, b, phase))
        continue;
      end
      drv_i[b] = value_i;
      drv_q[b] = value_q;
      pil_i[b] = 12'(value_i);
      pil_q[b] = 12'(value_q);
      reference_placed[w]++;
      if (b == 0 && (w == ZEROS_WINDOW || w == ONES_WINDOW))
        $display("window %0d: pilot %0d (carrier %0d) placed with the step %0d against the reference step %0d", w, o,
                 pilot_index[o], sext(step, 16), pu_ref[b]);
    end
  endfunction

  // Each pilot burst, one clk_half cycle at a time. The wait past the falling edge lets the clock
  // process drive the pins first.
  task automatic reference_follow();
    forever begin
      while (!burst_active)
        @(state_changed);
      while (burst_active) begin
        @(negedge clk_core);
        #(0.1);
        if (half_rise_edge == core_edge)
          reference_place();
      end
    end
  endtask

  // The update of a window with placed pilots must be taken and its estimate words checked
  task automatic reference_update(int w);
    longint words;
    words = model_checked_words;
    while (last_combined_window < w)
      @(state_changed);
    if (last_combined_window != w || last_combined_skip)
      `FAIL($sformatf("bench: the update of window %0d, with its placed pilots, was skipped", w))
    while (cmb_size > 0)
      @(state_changed);
    if (model_checked_words == words)
      `FAIL($sformatf("bench: the estimate words of window %0d were not checked against the reports", w))
  endtask

  task automatic test_reference();
    int value;
    int value_i;
    int value_q;

    // 2K, G = N/32, DC at every front end
    run_fft_mode = 0;
    run_guard = 0;
    make_pilots(45, 1704, 17);
    channel_setup(2048, 64, 0.0, 0.0);
    ch_noise = 0.0;
    for (int a = 0; a < CH_BUF; a++) begin
      ch_buf_re[a] = 1.0;
      ch_buf_im[a] = 0.0;
    end
    ch_gen_end = 64'sd1 <<< 60;
    for (int b = 0; b < 4; b++) begin
      ch_gain_re[b] = real'(reference_level_i[b]);
      ch_gain_im[b] = real'(reference_level_q[b]);
    end
    $display("run reference: 2K, G = N/32, 45 pilots, K0 %0d, last %0d, DC at the front ends without noise", pilot_k0,
             pilot_last);

    // both loops, window held
    run_ctrl = 7;

    // start phase of the placed pilot, reachable together with 32770 above it
    reference_phase = 6553;
    while (!(reference_value(reference_phase, value_i, value_q) &&
             reference_value((reference_phase + 32770) & 16'hFFFF, value_i, value_q)))
      reference_phase = (reference_phase + 2) & 16'hFFFF;

    fork
      reference_follow();
    join_none
    bring_up(4, 2);

    // Branch 3 drops halfway through window 0. Frame 2, the first of the new level, decides
    // shortly after window 3 starts.
    fork
      begin
        while (win_count < 1)
          @(state_changed);
        #(0.5 * symbol_ns());
        ch_gain_re[3] = 256.0;
        ch_gain_im[3] = 256.0;
        while (win_count < 4)
          @(state_changed);
        core_cycles(400);
        reg_read(ADDR_CP_ANGLE, value);
        if (value != 32'hFFFF || pk_angle != -1)
          `FAIL($sformatf("bench: CP_ANGLE reads %0d and the peak search gives %0d after frame 2, whose DC levels give -1",
                          $signed(value[15:0]), pk_angle))
      end
      begin
        reference_update(ZEROS_WINDOW);
        reference_update(ONES_WINDOW);
      end
    join

    for (int w = 0; w <= ONES_WINDOW; w++)
      if (reference_placed[w] != 4)
        `FAIL($sformatf("bench: window %0d has %0d placed pilots, 4 expected", w, reference_placed[w]))
  endtask
