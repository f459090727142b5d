// Accumulators, window counter and broadcast against per-slot vectors of the reference model
`timescale 1ns / 1ps

module slot_vectors_tb;

  localparam int SLOTS_MAX = 400000;

  logic clk_qtr = 1'b0;
  logic rst_n = 1'b1;

  always #15.625 clk_qtr = !clk_qtr;

  // Crossing registers, driven here one slot ahead as clk_core would load them
  logic [31:0] freq_cross = 32'd0;
  logic [31:0] rate_cross = 32'd0;
  logic        move_valid = 1'b0;
  logic [13:0] move_distance = 14'd0;
  logic [1:0]  mode_fft_mode = 2'd0;
  logic [1:0]  mode_guard = 2'd0;

  // Design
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

  slot_accumulators u_accumulators (
    .clk_qtr     (clk_qtr),
    .rst_n       (rst_n),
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
    .rst_n             (rst_n),
    .output_next       (output_next),
    .move_valid        (move_valid),
    .move_distance     (move_distance),
    .mode_fft_mode     (mode_fft_mode),
    .mode_guard        (mode_guard),
    .mode_cp_shift     (3'd4),
    .mode_k0           (14'd1704),
    .mode_last_index   (13'd1704),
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
    .rst_n       (rst_n),
    .output_here (output_here),
    .position    (position),
    .nco_phase   (nco_phase),
    .freq_word   (freq_word),
    .start_flag  (start_flag),
    .keep_flag   (keep_flag),
    .move_flag   (move_flag),
    .ref_cross   (18'd0),
    .ctl_strobe  (ctl_strobe),
    .ctl_mu      (ctl_mu),
    .ctl_phase   (ctl_phase),
    .ctl_freq    (ctl_freq),
    .ctl_keep    (ctl_keep),
    .ctl_start   (ctl_start),
    .ctl_move    (ctl_move),
    .ctl_ref     (ctl_ref)
  );

  // Vectors
  logic [31:0] freq [SLOTS_MAX];
  logic [31:0] rate [SLOTS_MAX];
  int          fft_mode [SLOTS_MAX];
  int          guard [SLOTS_MAX];
  int          moved [SLOTS_MAX];
  int          distance [SLOTS_MAX];
  int          strobe [SLOTS_MAX];
  int          mu [SLOTS_MAX];
  int          phase [SLOTS_MAX];
  int          word [SLOTS_MAX];
  int          keep [SLOTS_MAX];
  int          start [SLOTS_MAX];
  int          move [SLOTS_MAX];
  int          slots = 0;

  task automatic read_vectors();
    string       path;
    string       line;
    int          file;
    logic [31:0] field [13];
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while (slots < SLOTS_MAX && $fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d", field[0], field[1], field[2], field[3],
                  field[4], field[5], field[6], field[7], field[8], field[9], field[10], field[11],
                  field[12]) == 13) begin
        freq[slots] = field[0];
        rate[slots] = field[1];
        fft_mode[slots] = field[2];
        guard[slots] = field[3];
        moved[slots] = field[4];
        distance[slots] = field[5];
        strobe[slots] = field[6];
        mu[slots] = field[7];
        phase[slots] = field[8];
        word[slots] = field[9];
        keep[slots] = field[10];
        start[slots] = field[11];
        move[slots] = field[12];
        slots++;
      end
    end
    $fclose(file);
  endtask

  // Slot k steps on edge k after the reset. The accumulators use the word captured on the edge
  // before, and a move taken on edge k - 1 applies after the output of slot k; so the crossing
  // registers carry slot k + 2 after edge k, the mode slot k + 1, and the launch registers show
  // slot k - 1.
  task automatic drive(input int index);
    freq_cross = freq[index + 2];
    rate_cross = rate[index + 2];
    move_valid = moved[index + 2][0];
    move_distance = 14'(distance[index + 2]);
    mode_fft_mode = 2'(fft_mode[index + 1]);
    mode_guard = 2'(guard[index + 1]);
  endtask

  int errors = 0;
  int outputs = 0;
  int starts = 0;
  int moves = 0;

  initial begin
    int k;
    read_vectors();
    if (slots < 1000)
      $fatal(1, "only %0d slots read", slots);
    #1;
    rst_n = 1'b0;
    #100;
    @(negedge clk_qtr);
    drive(-1);
    rst_n = 1'b1;
    for (int edge_index = 0; edge_index < slots - 3; edge_index++) begin
      @(posedge clk_qtr);
      #1;
      drive(edge_index);
      if (edge_index >= 1) begin
        k = edge_index - 1;
        outputs += strobe[k];
        starts += start[k];
        moves += move[k];
        if (ctl_strobe !== strobe[k][0] || (strobe[k] != 0 && ctl_mu !== 12'(mu[k])) || ctl_phase !== 16'(phase[k])
            || ctl_freq !== 16'(word[k]) || ctl_keep !== keep[k][0] || ctl_start !== start[k][0]
            || ctl_move !== move[k][0]) begin
          errors++;
          if (errors < 10)
            $error("slot %0d: ctl %b %0d %0d %0d %b%b%b, model %0d %0d %0d %0d %0d%0d%0d", k, ctl_strobe, ctl_mu,
                   ctl_phase, ctl_freq, ctl_keep, ctl_start, ctl_move, strobe[k], mu[k], phase[k], word[k],
                   keep[k], start[k], move[k]);
        end
      end
    end
    $display("slots %0d, outputs %0d, window starts %0d, moved windows %0d, mismatches %0d", slots - 4, outputs,
             starts, moves, errors);
    if (starts < 10 || moves < 5)
      $error("the vectors hold too few windows or moves");
    if (errors == 0)
      $display("PASS slot_vectors_tb");
    else
      $display("FAIL slot_vectors_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $error("watchdog");
    $finish;
  end

endmodule
