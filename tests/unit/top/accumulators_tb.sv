// Accumulators, window counter, broadcast and estimate output against the specification's formulas
`timescale 1ns / 1ps

module accumulators_tb;

  localparam logic [31:0] R_NOM = 32'd2454267026;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic div_sync = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #3.90625 clk_core = !clk_core;

  // Divider, slot phase and resets
  logic       rst_divider_n;
  logic [4:0] rst_core_n;
  logic [3:0] rst_half_n;
  logic [4:0] rst_qtr_n;
  logic       rst_cfg_sync_n;
  logic       sync_pulse;
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] divider_state;
  logic       resync;
  logic [7:0] slot_phase_branch;
  logic [1:0] phase_now;
  logic [1:0] phase_next;
  logic [1:0] phase_after_next;

  slot_phase_generator u_phase (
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

  clock_divider u_divider (
    .clk_core   (clk_core),
    .rst_n      (rst_divider_n),
    .sync_pulse (sync_pulse),
    .scan_mode  (scan_mode),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .state      (divider_state),
    .resync     (resync)
  );

  reset_control u_reset (
    .clk_core       (clk_core),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .clk_cfg        (1'b0),
    .rst_n          (rst_n),
    .rst_cfg_n      (1'b1),
    .scan_mode      (scan_mode),
    .rst_divider_n  (rst_divider_n),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .rst_cfg_sync_n (rst_cfg_sync_n)
  );

  // clk_core side, driven here as registers of the loops, peak search and register file
  logic [31:0] nco_freq = 32'd0;
  logic [31:0] rate_offset = 32'd0;
  logic        update = 1'b0;
  logic [17:0] ref_step = 18'd0;
  logic        move_req = 1'b0;
  logic [13:0] move_d = 14'd0;
  logic [1:0]  mode_fft_mode = 2'd0;
  logic [1:0]  mode_guard = 2'd0;
  logic [2:0]  mode_cp_shift = 3'd4;
  logic [13:0] mode_k0 = 14'd1704;
  logic [12:0] mode_last_index = 13'd1704;

  // Design
  logic [31:0] freq_cross;
  logic [31:0] rate_cross;
  logic [17:0] ref_cross;
  logic        move_valid;
  logic [13:0] move_distance;
  logic [1:0]  search_fft_mode;
  logic [1:0]  search_guard;
  logic        mode_changed;
  logic        window_moved;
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
  logic        ctl_strobe;
  logic [11:0] ctl_mu;
  logic [15:0] ctl_phase;
  logic [15:0] ctl_freq;
  logic        ctl_keep;
  logic        ctl_start;
  logic        ctl_move;
  logic [17:0] ctl_ref;
  logic        est_valid;
  logic [31:0] est_data;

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
    .shadow_fft_mode (shadow_fft_mode),
    .shadow_guard    (shadow_guard),
    .shadow_changed  (shadow_changed),
    .moved_start     (move_flag),
    .freq_cross      (freq_cross),
    .rate_cross      (rate_cross),
    .ref_cross       (ref_cross),
    .move_valid      (move_valid),
    .move_distance   (move_distance),
    .fft_mode        (search_fft_mode),
    .guard           (search_guard),
    .mode_changed    (mode_changed),
    .window_moved    (window_moved)
  );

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

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $error("%0t: %s", $realtime, what);
  endtask

  // Reference model of one quarter slot
  typedef struct {
    bit          strobe;
    logic [11:0] mu;
    logic [15:0] phase;
    logic [15:0] freq;
    bit          keep;
    bit          start;
    bit          move;
  } control_t;

  function automatic logic [15:0] sat16_shift(input logic [31:0] value);
    longint scaled;
    scaled = longint'($signed(value)) >>> 12;
    if (scaled > 32767)
      return 16'h7FFF;
    if (scaled < -32768)
      return 16'h8000;
    return 16'(scaled);
  endfunction

  function automatic int useful_of(input logic [1:0] fft_mode);
    return 2048 << ((fft_mode == 2'd3) ? 2 : fft_mode);
  endfunction

  function automatic int window_of(input logic [1:0] fft_mode, input logic [1:0] guard);
    return 2 * (useful_of(fft_mode) + (useful_of(fft_mode) >> (5 - guard)));
  endfunction

  // Model state
  longint unsigned model_position;
  longint unsigned model_phase;
  logic [31:0]     captured_freq;
  logic [31:0]     captured_rate;
  logic [31:0]     quiet_freq;
  logic [31:0]     quiet_rate;
  logic [17:0]     quiet_ref;
  int              count;
  logic [1:0]      conf_fft_mode;
  logic [1:0]      conf_guard;
  logic [2:0]      conf_cp_shift;
  logic [13:0]     conf_k0;
  logic [12:0]     conf_last_index;
  bit              moved_here;
  bit              moved_before;
  int              moved_by;
  bit              move_arrived;
  int              move_arrived_by;
  control_t        launched;
  bit              launched_valid;
  int              slots = 0;
  int              outputs = 0;
  int              windows = 0;
  int              moves_taken = 0;
  int              moves_flagged = 0;
  int              mode_changes = 0;
  int              stretch_syncs = 0;

  task automatic reset_model();
    model_position = 0;
    model_phase = 0;
    captured_freq = 0;
    captured_rate = 0;
    count = 0;
    conf_fft_mode = 0;
    conf_guard = 0;
    conf_cp_shift = 4;
    conf_k0 = 1704;
    conf_last_index = 1704;
    moved_here = 0;
    moved_before = 0;
    moved_by = 0;
    move_arrived = 0;
    launched_valid = 0;
  endtask

  function automatic control_t model_slot();
    control_t slot;
    longint unsigned total;
    int period;
    total = model_position + longint'(R_NOM) + longint'($signed(captured_rate));
    total = total & 64'h1_FFFF_FFFF;
    slot.strobe = total[32];
    model_position = total & 64'hFFFF_FFFF;
    slot.mu = ((model_position >> 20) * 7 >> 2) > 4095 ? 12'd4095 : 12'(((model_position >> 20) * 7) >> 2);
    model_phase = (model_phase + longint'(captured_freq)) & 64'hFFFF_FFFF;
    slot.phase = 16'(model_phase >> 16);
    slot.freq = sat16_shift(captured_freq);
    slot.keep = 0;
    slot.start = 0;
    slot.move = 0;
    if (slot.strobe) begin
      outputs++;
      slot.start = (count == 0);
      slot.keep = (count % 2 == 0);
      slot.move = slot.start && moved_before;
      if (slot.start) begin
        windows++;
        if (mode_fft_mode != conf_fft_mode || mode_guard != conf_guard)
          mode_changes++;
        conf_fft_mode = mode_fft_mode;
        conf_guard = mode_guard;
        conf_cp_shift = mode_cp_shift;
        conf_k0 = mode_k0;
        conf_last_index = mode_last_index;
      end
      period = window_of(conf_fft_mode, conf_guard) + (moved_here ? 2 * moved_by : 0);
      count++;
      if (count >= period) begin
        count = 0;
        moved_before = moved_here;
        moved_here = 0;
      end
    end
    // A move taken on the aligned edge before applies from the next output on
    if (move_arrived) begin
      moved_here = 1;
      moved_by = move_arrived_by;
      moves_taken++;
    end
    return slot;
  endfunction

  // Every core edge: the crossing registers load on edges that do not start phase 0, and the
  // quarter side steps on the aligned edges.
  always @(posedge clk_core) begin
    control_t slot;
    if (phase_next != 2'd0) begin
      quiet_freq = nco_freq;
      quiet_rate = rate_offset;
      quiet_ref = ref_step;
    end else if (!rst_qtr_n[4]) begin
      reset_model();
    end else begin
      slots++;
      // The launch registers take the previous slot, and the partitions one slot later. The reference
  // step is launched straight from its crossing register.
      if (launched_valid) begin
        checks++;
        #0.1;
        if (ctl_strobe !== launched.strobe || (launched.strobe && ctl_mu !== launched.mu)
            || ctl_phase !== launched.phase || ctl_freq !== launched.freq || ctl_keep !== launched.keep
            || ctl_start !== launched.start || ctl_move !== launched.move)
          fail($sformatf("slot %0d: ctl %b %0d %h %h %b%b%b, expected %b %0d %h %h %b%b%b", slots,
                         ctl_strobe, ctl_mu, ctl_phase, ctl_freq, ctl_keep, ctl_start, ctl_move,
                         launched.strobe, launched.mu, launched.phase, launched.freq, launched.keep,
                         launched.start, launched.move));
        if (ctl_ref !== quiet_ref)
          fail("ctl_ref is not the reference of the last quiet edge");
        // The partitions' configuration comes from the shadow that their window start loaded
        if (ctl_start && {shadow_fft_mode, shadow_guard, shadow_cp_shift, shadow_k0, shadow_last_index}
                         !== {conf_fft_mode, conf_guard, conf_cp_shift, conf_k0, conf_last_index})
          fail("the configuration shadow at a window start is not the mode in force");
        if (ctl_move)
          moves_flagged++;
      end else begin
        #0.1;
      end
      slot = model_slot();
      launched = slot;
      launched_valid = 1;
      move_arrived = u_window_counter.move_arrived;
      move_arrived_by = $signed(u_window_counter.move_length);
      captured_freq = quiet_freq;
      captured_rate = quiet_rate;
    end
  end

  // Move requests: each one is offered once, never changes on an aligned edge, and is taken whole
  int          moves_requested = 0;
  int          moves_offered = 0;
  logic [13:0] requested_d [$];

  always @(posedge clk_core) begin
    if (rst_core_n[4]) begin
      if (move_req) begin
        moves_requested++;
        requested_d.push_back(move_d);
      end
      if (phase_next == 2'd0 && move_valid) begin
        moves_offered++;
        if (requested_d.size() == 0)
          fail("a move was offered without a request");
        else if (move_distance !== requested_d.pop_front())
          fail("a move was offered with another distance");
      end
    end
  end

  logic move_valid_before;
  logic [31:0] cross_before;

  always @(posedge clk_core) begin
    move_valid_before <= move_valid;
    cross_before <= freq_cross ^ rate_cross ^ {14'd0, ref_cross};
  end

  always @(negedge clk_core)
    if (rst_core_n[4] && phase_now == 2'd0 && (move_valid !== move_valid_before
        || (freq_cross ^ rate_cross ^ {14'd0, ref_cross}) !== cross_before))
      fail("a register read by clk_qtr changed on an aligned edge");

  // Mode change pulse towards peak search, with its copy of the shadow, and the moved window starts
  // that WINDOW_STAT counts
  int mode_pulses = 0;
  int moved_pulses = 0;

  always @(posedge clk_core)
    if (rst_core_n[4] && window_moved)
      moved_pulses++;

  always @(posedge clk_core)
    if (rst_core_n[4] && mode_changed) begin
      mode_pulses++;
      if (search_fft_mode !== shadow_fft_mode || search_guard !== shadow_guard)
        fail("the peak search copy of the mode differs from the shadow");
    end

  // Estimates: F then RATE_OFFSET, the first in the clk_qtr cycle that starts on the first aligned
  // edge at least one core cycle after F changed
  int          estimates_expected = 0;
  int          estimates_seen = 0;
  bit          estimate_pending = 0;
  int          estimate_word = 0;
  logic [31:0] estimate_freq;
  logic [31:0] estimate_rate;
  realtime     change_time = 0.0;

  always @(posedge clk_core) begin
    if (phase_next == 2'd0 && rst_qtr_n[4]) begin
      #0.2;
      if (estimate_word == 1) begin
        checks++;
        if (est_valid !== 1'b1 || est_data !== estimate_rate)
          fail("second estimate word missing or wrong");
        estimate_word = 0;
        estimates_seen++;
      end else if (estimate_pending && $realtime - change_time > 4.0) begin
        checks++;
        if (est_valid !== 1'b1 || est_data !== estimate_freq)
          fail($sformatf("first estimate word missing or wrong, %0.3f ns after the change",
                       $realtime - change_time));
        estimate_pending = 0;
        estimate_word = 1;
      end else if (est_valid !== 1'b0) begin
        fail("estimate word without an update");
      end
    end
  end

  // Loop side: an update loads new words on the edge that ends its cycle. Inputs change a moment
  // after the edge, as register outputs do.
  task automatic loop_update(input bit with_pulse);
    logic [31:0] freq_value;
    logic [31:0] rate_value;
    freq_value = $signed($urandom) >>> $urandom_range(20, 4);
    rate_value = $signed($urandom) >>> $urandom_range(24, 9);
    if ($urandom_range(9) == 0)
      freq_value = $urandom_range(1) ? 32'h0800_0000 : 32'hF800_0000;
    if ($urandom_range(9) == 0)
      rate_value = $urandom_range(1) ? 32'h0080_0000 : 32'hFF80_0000;
    @(posedge clk_core);
    #0.2;
    update = with_pulse;
    @(posedge clk_core);
    #0.2;
    nco_freq = freq_value;
    rate_offset = rate_value;
    update = 1'b0;
    if (with_pulse) begin
      estimate_pending = 1;
      estimate_freq = freq_value;
      estimate_rate = rate_value;
      change_time = $realtime;
      estimates_expected++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_sync();
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  // Mode written as the register file does, on an edge that starts phase 1
  task automatic write_mode(input logic [1:0] fft_mode, input logic [1:0] guard);
    @(posedge clk_core);
    while (phase_next != 2'd1)
      @(posedge clk_core);
    #0.2;
    mode_fft_mode = fft_mode;
    mode_guard = guard;
  endtask

  // CP_SHIFT and PILOT alone, which change no window length and so are no mode change
  task automatic write_conf(input logic [2:0] cp_shift, input logic [13:0] k0, input logic [12:0] last_index);
    @(posedge clk_core);
    while (phase_next != 2'd1)
      @(posedge clk_core);
    #0.2;
    mode_cp_shift = cp_shift;
    mode_k0 = k0;
    mode_last_index = last_index;
  endtask

  // A move by d in [-G, N) some outputs into the running window, as peak search asks for it
  task automatic request_move(input bit longest);
    int useful;
    int guard_length;
    int distance;
    wait (ctl_start === 1'b1);
    useful = useful_of(conf_fft_mode);
    guard_length = useful >> (5 - conf_guard);
    repeat ($urandom_range(300, 40)) @(posedge ctl_strobe);
    distance = $urandom_range(1) ? $urandom_range(useful - 1) : -$urandom_range(guard_length, 1);
    if (longest)
      distance = useful - 1;
    @(posedge clk_core);
    #0.2;
    move_req = 1'b1;
    move_d = 14'(distance);
    @(posedge clk_core);
    #0.2;
    move_req = 1'b0;
  endtask

  // Background: loop updates, stray frequency changes on any edge, reference steps and syncs
  bit traffic = 0;

  initial begin
    forever begin
      core_cycles($urandom_range(400, 60));
      if (traffic) begin
        case ($urandom_range(5))
          0, 1, 2: loop_update(1'b1);
          3: loop_update(1'b0);
          4: begin
            @(posedge clk_core);
            #0.2;
            ref_step = $urandom;
          end
          default: begin
            pulse_sync();
            stretch_syncs++;
          end
        endcase
      end
    end
  end

  initial begin
    #1;
    rst_n = 1'b0;
    core_cycles(6);
    rst_n = 1'b1;
    core_cycles(5);
    pulse_sync();
    traffic = 1;

    // 2K windows with moves, then every guard in 2K and 4K, and one 8K window
    repeat (12)
      request_move(1'b0);
    write_conf(3'd5, 14'd1704, 13'd1704);
    request_move(1'b0);
    write_conf(3'd5, 14'd1696, 13'd1680);
    request_move(1'b0);
    write_mode(2'd0, 2'd2);
    request_move(1'b0);
    write_mode(2'd1, 2'd1);
    request_move(1'b0);
    write_mode(2'd0, 2'd3);
    request_move(1'b0);
    write_mode(2'd1, 2'd0);
    request_move(1'b0);
    write_mode(2'd3, 2'd0);
    wait (ctl_start === 1'b1);
    wait (ctl_start === 1'b0);
    write_mode(2'd2, 2'd3);
    wait (ctl_start === 1'b1);
    wait (ctl_start === 1'b0);
    request_move(1'b1);
    wait (ctl_start === 1'b1);
    write_mode(2'd0, 2'd0);
    repeat (3)
      request_move(1'b0);
    repeat (2) begin
      wait (ctl_start === 1'b1);
      wait (ctl_start === 1'b0);
    end
    traffic = 0;
    core_cycles(100);

    $display("checks %0d, slots %0d, outputs %0d, windows %0d, moves requested %0d taken %0d flagged %0d",
             checks, slots, outputs, windows, moves_requested, moves_taken, moves_flagged);
    $display("mode changes %0d, mode pulses %0d, estimates %0d of %0d, syncs during traffic %0d",
             mode_changes, mode_pulses, estimates_seen, estimates_expected, stretch_syncs);
    if (moves_offered != moves_requested || moves_taken != moves_requested)
      fail("a move was lost or doubled");
    if (mode_pulses != mode_changes || mode_changes < 7)
      fail("mode change pulses do not match the mode changes");
    if (estimates_seen != estimates_expected || estimates_expected < 20)
      fail("estimates missing");
    if (moves_flagged < moves_requested - 1)
      fail("moved windows were not flagged");
    if (moved_pulses != moves_flagged)
      fail($sformatf("%0d moved window pulses for %0d moved windows", moved_pulses, moves_flagged));
    if (errors == 0)
      $display("PASS accumulators_tb");
    else
      $display("FAIL accumulators_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #400ms;
    $error("watchdog");
    $finish;
  end

endmodule
