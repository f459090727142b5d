// Bit-exact model of the CP correlators and the peak search, fed with the kept FFT samples. It
// predicts every window move, the offset and angle of the last frame and the reference step that
// each window start hands to the pilot units.

  localparam int CP_LINE = 16384;
  localparam int PK_RING = 64;

  // correlators
  int cp_line_i [4][CP_LINE];
  int cp_line_q [4][CP_LINE];
  longint cp_written = 0;
  int cp_fill = 0;
  int cp_sum_i [4];
  int cp_sum_q [4];
  bit cp_known = 1'b1;

  // peak search
  bit pk_in_frame = 1'b0;
  int pk_position = 0;
  bit pk_complete = 1'b0;
  bit pk_have_best = 1'b0;
  bit pk_frame_known = 1'b1;
  int pk_best_metric = 0;
  int pk_best_position = 0;
  int pk_best_i = 0;
  int pk_best_q = 0;
  bit pk_placed = 1'b0;
  bit pk_have_previous = 1'b0;
  int pk_previous = 0;
  bit pk_after_move = 1'b0;
  int pk_offset = 0;
  int pk_angle = 0;
  int pk_moves = 0;
  longint pk_ref = 0;
  bit pk_ref_known = 1'b1;

  // values before the last frame end, which a read may still see while the decision is on its way
  int pk_offset_before = 0;
  int pk_angle_before = 0;
  bit pk_placed_before = 1'b0;
  longint pk_frame_end_edge = -1000;

  // what a failure of the window checks follows, when a test knows
  string model_context = "";

  // predicted move of each window start, and how many of them were compared
  bit pk_pred_known [PK_RING];
  int pk_pred_move [PK_RING];
  longint pk_moves_checked = 0;
  longint pk_frames_known = 0;

  function automatic void pk_reset();
    cp_fill = 0;
    for (int b = 0; b < 4; b++) begin
      cp_sum_i[b] = 0;
      cp_sum_q[b] = 0;
    end
    cp_known = 1'b1;
    pk_in_frame = 1'b0;
    pk_placed = 1'b0;
    pk_have_previous = 1'b0;
    pk_after_move = 1'b0;
    pk_offset = 0;
    pk_angle = 0;
    pk_moves = 0;
    pk_ref = 0;
    pk_ref_known = 1'b1;
    pk_offset_before = 0;
    pk_angle_before = 0;
    pk_placed_before = 1'b0;
    for (int w = 0; w < PK_RING; w++)
      pk_pred_known[w] = 1'b0;
  endfunction

  // A changed configuration field restarts the correlators at a window start: the sample that
  // carried it is n = 0
  function automatic void cp_restart();
    cp_fill = 0;
    for (int b = 0; b < 4; b++) begin
      cp_sum_i[b] = 0;
      cp_sum_q[b] = 0;
    end
    cp_known = 1'b1;
  endfunction

  // A changed FFT_MODE or GUARD: the frame that the start ends was measured in the old mode
  function automatic void pk_mode_change();
    cp_restart();
    pk_in_frame = 1'b0;
    pk_placed = 1'b0;
    pk_have_previous = 1'b0;
    pk_after_move = 1'b0;
  endfunction

  function automatic int cp_quantize(int value, int cp_shift);
    int s;
    int r;
    s = 4 + cp_shift;
    r = (value + (1 << (s - 1))) >>> s;
    if (r > 7)
      r = 7;
    if (r < -8)
      r = -8;
    return r;
  endfunction

  function automatic longint abs_l(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int pk_decide(int offset, bit hold);
    if (hold)
      return 0;
    if (!pk_placed) begin
      pk_placed = 1'b1;
      return offset;
    end
    if (!pk_have_previous || (pk_previous < 2 && pk_previous > -2) || (offset < 2 && offset > -2))
      return 0;
    return ((offset > 0) == (pk_previous > 0)) ? offset : 0;
  endfunction

  // The frame ends at the start of window w; a move acts on the period of window w, so window w + 1
  // starts moved
  function automatic void pk_end_frame(int w, int useful, int guard_code);
    bit after;
    int guard;
    int raw;
    int move;
    longint mx;
    int sh;
    int phase;
    int magnitude;
    int s_i;
    int s_q;
    guard = useful >> (5 - guard_code);
    after = pk_after_move;
    pk_after_move = 1'b0;
    pk_pred_known[(w + 1) % PK_RING] = pk_frame_known;
    pk_pred_move[(w + 1) % PK_RING] = 0;
    pk_offset_before = pk_offset;
    pk_angle_before = pk_angle;
    pk_placed_before = pk_placed;
    pk_frame_end_edge = core_edge;
    if (!pk_complete || !pk_have_best)
      return;
    if (!pk_frame_known) begin
      pk_ref_known = 1'b0;
      return;
    end
    pk_frames_known++;
    raw = pk_best_position - (useful - 1) - (reg_window & 32'hFFF);
    pk_offset = ((raw + guard) % (useful + guard) + (useful + guard)) % (useful + guard) - guard;
    mx = abs_l(longint'(pk_best_i)) > abs_l(longint'(pk_best_q)) ? abs_l(longint'(pk_best_i)) : abs_l(longint'(pk_best_q));
    sh = bit_length(longint'(mx)) - 11;
    if (sh < 0)
      sh = 0;
    s_i = pk_best_i >>> sh;
    s_q = pk_best_q >>> sh;
    cordic_vector(s_i, s_q, phase, magnitude);
    pk_angle = int'(sext(longint'(phase), 16));
    pk_ref = longint'(pk_angle) + (longint'(pk_angle) >>> (5 - guard_code));
    pk_ref_known = 1'b1;
    move = 0;
    if (!after) begin
      move = pk_decide(pk_offset, (reg_ctrl & 4) != 0);
      pk_previous = pk_offset;
      pk_have_previous = 1'b1;
    end
    if (move != 0) begin
      pk_moves++;
      pk_after_move = 1'b1;
      pk_have_previous = 1'b0;
    end
    pk_pred_move[(w + 1) % PK_RING] = move;
  endfunction

  // The correlator sums wrap at 20 bits, as the block's do
  function automatic int wrap20(int value);
    return ((value & 32'hF_FFFF) ^ 32'h8_0000) - 32'h8_0000;
  endfunction

  function automatic int abs_i(int value);
    return value < 0 ? -value : value;
  endfunction

  // One kept sample of every branch; mark is set for the sample of a window start w
  function automatic void pk_sample(bit mark, int w, int value_i [4], int value_q [4], bit flagged [4], bit flag_known);
    int useful;
    int guard;
    int cp_shift;
    bit full;
    int slot;
    int slot_back;
    int slot_guard;
    int slot_guard_back;
    useful = 2048 << (((shadow_mode & 3) == 3) ? 2 : (shadow_mode & 3));
    guard = useful >> (5 - ((shadow_mode >> 2) & 3));
    cp_shift = (shadow_mode >> 4) & 7;
    if (!flag_known)
      cp_known = 1'b0;
    // cp_written never falls below cp_fill, so every line index below is of a sample written
    slot = int'(cp_written) & (CP_LINE - 1);
    slot_back = (slot - useful) & (CP_LINE - 1);
    slot_guard = (slot - guard) & (CP_LINE - 1);
    slot_guard_back = (slot - guard - useful) & (CP_LINE - 1);
    for (int b = 0; b < 4; b++) begin
      int a;
      int bq;
      a = flagged[b] ? 0 : cp_quantize(value_i[b], cp_shift);
      bq = flagged[b] ? 0 : cp_quantize(value_q[b], cp_shift);
      cp_line_i[b][slot] = a;
      cp_line_q[b][slot] = bq;
      // p(n) = r(n) conj(r(n - N)), added from n = N on and taken off G samples later
      if (cp_fill >= useful) begin
        int c;
        int d;
        c = cp_line_i[b][slot_back];
        d = cp_line_q[b][slot_back];
        cp_sum_i[b] = cp_sum_i[b] + a * c + bq * d;
        cp_sum_q[b] = cp_sum_q[b] + bq * c - a * d;
      end
      if (cp_fill >= useful + guard) begin
        int e;
        int f;
        int c;
        int d;
        e = cp_line_i[b][slot_guard];
        f = cp_line_q[b][slot_guard];
        c = cp_line_i[b][slot_guard_back];
        d = cp_line_q[b][slot_guard_back];
        cp_sum_i[b] = cp_sum_i[b] - (e * c + f * d);
        cp_sum_q[b] = cp_sum_q[b] - (f * c - e * d);
      end
      cp_sum_i[b] = wrap20(cp_sum_i[b]);
      cp_sum_q[b] = wrap20(cp_sum_q[b]);
    end
    cp_written++;
    full = cp_fill >= useful + guard - 1;
    if (cp_fill < useful + guard)
      cp_fill++;

    if (mark) begin
      if (pk_in_frame) begin
        pk_end_frame(w, useful, (shadow_mode >> 2) & 3);
      end else begin
        pk_pred_known[(w + 1) % PK_RING] = 1'b1;
        pk_pred_move[(w + 1) % PK_RING] = 0;
      end
      pk_in_frame = 1'b1;
      pk_position = 0;
      pk_complete = 1'b1;
      pk_have_best = 1'b0;
      pk_frame_known = cp_known;
    end
    if (!pk_in_frame)
      return;
    if (!cp_known)
      pk_frame_known = 1'b0;
    if (!full)
      pk_complete = 1'b0;
    if (pk_complete) begin
      int metric;
      int sum_i;
      int sum_q;
      metric = 0;
      sum_i = 0;
      sum_q = 0;
      for (int b = 0; b < 4; b++) begin
        int high;
        int low;
        high = abs_i(cp_sum_i[b]);
        low = abs_i(cp_sum_q[b]);
        if (low > high) begin
          int t;
          t = high;
          high = low;
          low = t;
        end
        metric = metric + high + (low >> 1);
        sum_i = sum_i + cp_sum_i[b];
        sum_q = sum_q + cp_sum_q[b];
      end
      if (!pk_have_best || metric > pk_best_metric) begin
        pk_have_best = 1'b1;
        pk_best_metric = metric;
        pk_best_position = pk_position;
        pk_best_i = sum_i;
        pk_best_q = sum_q;
      end
    end
    pk_position++;
  endfunction

  // The move that window w was started with, against the prediction
  function automatic void pk_check_start(int w, bit moved, int d);
    if (w < 1 || !pk_pred_known[w % PK_RING])
      return;
    pk_pred_known[w % PK_RING] = 1'b0;
    pk_moves_checked++;
    if ((moved ? d : 0) != pk_pred_move[w % PK_RING])
      `FAIL($sformatf("window %0d started %s, the peak search of the frames before gives %0d%s", w,
                      moved ? $sformatf("moved by %0d samples", d) : "in place", pk_pred_move[w % PK_RING], model_context))
  endfunction

  // The offset in WINDOW_STAT, CP_ANGLE and STATUS.WINDOW_SET against the model. Within 300 core cycles of a frame
  // end the block may still show the values from before it. The three reads execute in turn, so a decision that
  // falls between two of them shows only in the later reads.
  task automatic check_peak(string what);
    int stat;
    int angle;
    int status;
    bit recent;
    int fresh;
    bit matched;
    if (!pk_ref_known)
      return;
    recent = core_edge - pk_frame_end_edge < 300;
    reg_read(ADDR_WINDOW_STAT, stat);
    reg_read(ADDR_CP_ANGLE, angle);
    reg_read(ADDR_STATUS, status);
    recent = recent || core_edge - pk_frame_end_edge < 300;
    if (est_trace)
      $display("%s: WINDOW_STAT offset %0d, CP_ANGLE %0d, WINDOW_SET %0d; model %0d, %0d, %0d", what, $signed(stat[15:0]),
               $signed(angle[15:0]), status[1], pk_offset, pk_angle, pk_placed);

    // reads from fresh on show the last frame, the ones before it the frame before
    fresh = 3;
    if (status[1] == pk_placed) begin
      fresh = 2;
      if (angle == (pk_angle & 16'hFFFF)) begin
        fresh = 1;
        if (stat[15:0] == 16'(pk_offset))
          fresh = 0;
      end
    end
    matched = fresh == 0 || recent;
    if (fresh > 0 && stat[15:0] != 16'(pk_offset_before))
      matched = 1'b0;
    if (fresh > 1 && angle != (pk_angle_before & 16'hFFFF))
      matched = 1'b0;
    if (fresh > 2 && status[1] != pk_placed_before)
      matched = 1'b0;
    if (!matched)
      `FAIL($sformatf("%s: WINDOW_STAT offset %0d, CP_ANGLE %0d and WINDOW_SET %0d, the peak search gives %0d, %0d and %0d%s",
                      what, $signed(stat[15:0]), $signed(angle[15:0]), status[1], pk_offset, pk_angle, pk_placed, model_context))
  endtask
