// Farrow resampler unit test: every tap count against the specification's arithmetic, and
// against the model's vectors for one tap count with +vectors=FILE +taps=N
`timescale 1ns / 1ps

module farrow_tb;
  import farrow_coeffs_pkg::*;

  localparam int FIRST_TAPS = 4;
  localparam int LAST_TAPS = 10;
  int slots = 4000;

  // Clock and divider, with phase 3 stretched now and then
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_qtr_n = 1'b1;
  logic running = 1'b0;
  logic half_state = 1'b0;
  logic quarter_state = 1'b0;
  int   stretch_left = 0;
  int   stretch_share = 8;
  logic [1:0] phase;
  logic [1:0] phase_before = 2'd3;
  int   slot = -1;
  int   stretches = 0;

  always #3.90625 clk_core = !clk_core;

  always_ff @(posedge clk_core) begin
    if (!running || (!half_state && !quarter_state && stretch_left > 0)) begin
      if (running)
        stretch_left <= stretch_left - 1;
    end else begin
      case ({half_state, quarter_state})
        2'b00: {half_state, quarter_state} <= 2'b11;
        2'b11: {half_state, quarter_state} <= 2'b01;
        2'b01: {half_state, quarter_state} <= 2'b10;
        default: begin
          {half_state, quarter_state} <= 2'b00;
          if ($urandom_range(stretch_share - 1) == 0) begin
            stretch_left <= $urandom_range(3, 1);
            stretches <= stretches + 1;
          end
        end
      endcase
    end
    phase_before <= phase;
  end

  always_comb
    case ({half_state, quarter_state})
      2'b11: phase = 2'd0;
      2'b01: phase = 2'd1;
      2'b10: phase = 2'd2;
      default: phase = 2'd3;
    endcase

  logic clk_qtr;

  assign clk_qtr = quarter_state;

  // Front end and the broadcast capture registers, both on clk_qtr
  logic               fe_valid = 1'b1;
  logic signed [11:0] fe_i = '0;
  logic signed [11:0] fe_q = '0;
  logic               ctl_strobe = 1'b0;
  logic [11:0]        ctl_mu = '0;
  logic [15:0]        ctl_phase = '0;
  logic signed [15:0] ctl_freq = '0;
  logic               ctl_keep = 1'b0;
  logic               ctl_start = 1'b0;

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_flag;

  input_stage u_input_stage (
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_n),
    .fe_valid    (fe_valid),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .sample_flag (sample_flag)
  );

  // Reference window: the input stage's sample of every slot, newest first
  longint window_i [LAST_TAPS];
  longint window_q [LAST_TAPS];
  logic   window_flag [LAST_TAPS];
  int     amplitude = 2047;
  int     style = 0;
  real    tone = 0.0;

  function automatic longint limit(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint wrap16(input longint value);
    logic signed [15:0] low;
    low = value[15:0];
    return longint'(low);
  endfunction

  function automatic longint interpolate(input int taps, input logic quadrature, input longint mu);
    longint subfilter [4];
    longint total;
    longint horner;
    for (int m = 0; m < 4; m++) begin
      total = 2048;
      for (int k = 0; k < taps; k++)
        total += longint'(farrow_coeff(taps, m, k)) * (quadrature ? window_q[k] : window_i[k]);
      subfilter[m] = limit(total >>> 12, 14);
    end
    horner = subfilter[3];
    for (int m = 2; m >= 0; m--)
      horner = wrap16(subfilter[m] + ((horner * mu) >>> 12));
    return limit(horner, 12);
  endfunction

  typedef struct {
    int     slot;
    longint out_i;
    longint out_q;
    logic [11:0] mu;
    logic [15:0] phase;
    logic [15:0] freq;
    logic   keep;
    logic   start;
    logic   flag;
  } expected_t;

  // Outputs still to come, per tap count, in a ring of 16
  expected_t expected [LAST_TAPS + 1][16];
  int        pushed [LAST_TAPS + 1];
  int        outputs_seen [LAST_TAPS + 1];
  int        errors = 0;
  logic      pending_valid = 1'b1;
  longint    pending_i = 0;
  longint    pending_q = 0;

  // Model vectors: one quarter slot a line, read one slot ahead for the front-end sample
  int  vector_file = 0;
  int  vector_taps = 0;
  int  vector_strobe = 0;
  int  vector_mu = 0;
  int  vector_out_i = 0;
  int  vector_out_q = 0;
  int  vector_flag = 0;
  int  next_valid = 1;
  int  next_i = 0;
  int  next_q = 0;
  int  next_strobe = 0;
  int  next_mu = 0;
  int  next_out_i = 0;
  int  next_out_q = 0;
  int  next_flag = 0;
  logic next_present = 1'b0;

  task automatic read_vector();
    string line;
    int    subfilters [8];
    int    length;
    next_present = 1'b0;
    length = 1;
    while (!next_present && length > 0) begin
      length = $fgets(line, vector_file);
      if (length > 0 && line[0] != "#")
        next_present = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                               next_valid, next_i, next_q, next_strobe, next_mu, next_out_i, next_out_q,
                               next_flag, subfilters[0], subfilters[1], subfilters[2], subfilters[3],
                               subfilters[4], subfilters[5], subfilters[6], subfilters[7]) == 16;
    end
  endtask

  function automatic logic signed [11:0] draw_sample(input int index);
    real value;
    case (style)
      0: return 12'($urandom_range(2 * amplitude) - amplitude);
      1: return ($urandom_range(1) == 1) ? 12'sd2047 : -12'sd2048;
      default: begin
        value = amplitude * $cos(tone * index + (index % 2 == 1 ? 0.3 : 0.0));
        return 12'($rtoi(value));
      end
    endcase
  endfunction

  always @(posedge clk_qtr) begin
    expected_t entry;
    slot <= slot + 1;

    // the input stage takes the sample driven in the slot before
    for (int k = LAST_TAPS - 1; k > 0; k--) begin
      window_i[k] = window_i[k-1];
      window_q[k] = window_q[k-1];
      window_flag[k] = window_flag[k-1];
    end
    if (!rst_qtr_n) begin
      window_i[0] = 0;
      window_q[0] = 0;
      window_flag[0] = 1'b1;
    end else begin
      window_i[0] = pending_valid ? pending_i : 0;
      window_q[0] = pending_valid ? pending_q : 0;
      window_flag[0] = !pending_valid;
    end

    // this slot's broadcast word
    entry.slot = slot + 1;
    entry.mu = ($urandom_range(7) == 0) ? 12'($urandom_range(1) * 4095) : 12'($urandom);
    if (vector_file != 0)
      entry.mu = 12'(vector_mu);
    entry.phase = 16'($urandom);
    entry.freq = 16'($urandom);
    entry.keep = 1'($urandom);
    entry.start = ($urandom_range(15) == 0);
    ctl_strobe <= 1'b0;
    if (slot < slots && (vector_file != 0 ? vector_strobe == 1 : $urandom_range(6) < 4)) begin
      ctl_strobe <= 1'b1;
      for (int taps = FIRST_TAPS; taps <= LAST_TAPS; taps++) begin
        entry.out_i = interpolate(taps, 1'b0, longint'(entry.mu));
        entry.out_q = interpolate(taps, 1'b1, longint'(entry.mu));
        entry.flag = 1'b0;
        for (int k = 0; k < taps; k++)
          entry.flag |= window_flag[k];
        if (vector_file != 0 && taps == vector_taps) begin
          if (entry.out_i != vector_out_i || entry.out_q != vector_out_q || entry.flag != 1'(vector_flag)) begin
            $display("slot %0d: the vector gives %0d %0d flag %0d, the arithmetic %0d %0d flag %0d",
                     entry.slot, vector_out_i, vector_out_q, vector_flag, entry.out_i, entry.out_q, entry.flag);
            errors++;
          end
          entry.out_i = vector_out_i;
          entry.out_q = vector_out_q;
          entry.flag = 1'(vector_flag);
        end
        expected[taps][pushed[taps] % 16] = entry;
        pushed[taps]++;
      end
    end
    ctl_mu <= entry.mu;
    ctl_phase <= entry.phase;
    ctl_freq <= entry.freq;
    ctl_keep <= entry.keep;
    ctl_start <= entry.start;

    // the sample for the next slot
    if ($urandom_range(200) == 0) begin
      style = $urandom_range(2);
      amplitude = (style == 0 && $urandom_range(1) == 0) ? $urandom_range(300, 1) : 2047;
      tone = $urandom_range(750) / 1000.0;
    end
    pending_valid = $urandom_range(9) != 0;
    pending_i = longint'(draw_sample(2 * slot));
    pending_q = longint'(draw_sample(2 * slot + 1));
    if (vector_file != 0) begin
      vector_strobe = next_present ? next_strobe : 0;
      vector_mu = next_mu;
      vector_out_i = next_out_i;
      vector_out_q = next_out_q;
      vector_flag = next_flag;
      pending_valid = next_valid == 1;
      pending_i = longint'(next_i);
      pending_q = longint'(next_q);
      read_vector();
    end
    fe_valid <= pending_valid;
    fe_i <= 12'(pending_i);
    fe_q <= 12'(pending_q);
  end

  // Units under test and their checks
  for (genvar taps = FIRST_TAPS; taps <= LAST_TAPS; taps++) begin : unit
    logic               out_valid;
    logic signed [11:0] out_i;
    logic signed [11:0] out_q;
    logic [11:0]        out_mu;
    logic [15:0]        out_phase;
    logic signed [15:0] out_freq;
    logic               out_keep;
    logic               out_start;
    logic               out_flag;

    farrow #(
      .TAPS (taps)
    ) u_farrow (
      .clk_core    (clk_core),
      .rst_core_n  (rst_core_n),
      .scan_en     (1'b0),
      .phase       (phase),
      .sample_i    (sample_i),
      .sample_q    (sample_q),
      .sample_flag (sample_flag),
      .ctl_strobe  (ctl_strobe),
      .ctl_mu      (ctl_mu),
      .ctl_phase   (ctl_phase),
      .ctl_freq    (ctl_freq),
      .ctl_keep    (ctl_keep),
      .ctl_start   (ctl_start),
      .out_valid   (out_valid),
      .out_i       (out_i),
      .out_q       (out_q),
      .out_mu      (out_mu),
      .out_phase   (out_phase),
      .out_freq    (out_freq),
      .out_keep    (out_keep),
      .out_start   (out_start),
      .out_flag    (out_flag)
    );

    // An output leaves in the first phase 3 cycle of the slot after its own
    always @(negedge clk_core)
      if (out_valid) begin
        expected_t entry;
        if (outputs_seen[taps] == pushed[taps]) begin
          $display("taps %0d: output without a strobe at slot %0d", taps, slot);
          errors++;
        end else begin
          entry = expected[taps][outputs_seen[taps] % 16];
          outputs_seen[taps]++;
          if (phase != 2'd3 || phase_before != 2'd2 || slot != entry.slot + 1) begin
            $display("taps %0d: output of slot %0d at slot %0d phase %0d", taps, entry.slot, slot, phase);
            errors++;
          end
          if (longint'(out_i) != entry.out_i || longint'(out_q) != entry.out_q
              || out_mu != entry.mu || out_phase != entry.phase || out_freq != entry.freq
              || out_keep != entry.keep || out_start != entry.start || out_flag != entry.flag) begin
            $display("taps %0d slot %0d: got %0d %0d mu %0d phase %0d freq %0d keep %0d start %0d flag %0d, expected %0d %0d mu %0d phase %0d freq %0d keep %0d start %0d flag %0d",
                     taps, entry.slot, out_i, out_q, out_mu, out_phase, out_freq, out_keep, out_start, out_flag,
                     entry.out_i, entry.out_q, entry.mu, entry.phase, entry.freq, entry.keep, entry.start, entry.flag);
            errors++;
          end
        end
      end
  end

  // Reset, run and report
  initial begin
    string vector_name;
    int    lines;
    if (!$value$plusargs("stretch_share=%d", stretch_share))
      stretch_share = 8;
    if ($value$plusargs("vectors=%s", vector_name)) begin
      if (!$value$plusargs("taps=%d", vector_taps) || vector_taps < FIRST_TAPS || vector_taps > LAST_TAPS)
        $fatal(1, "FARROW FAIL: +vectors needs +taps from %0d to %0d", FIRST_TAPS, LAST_TAPS);
      vector_file = $fopen(vector_name, "r");
      if (vector_file == 0)
        $fatal(1, "FARROW FAIL: cannot open %s", vector_name);
      lines = 0;
      read_vector();
      while (next_present) begin
        lines++;
        read_vector();
      end
      $fclose(vector_file);
      slots = lines;
      vector_file = $fopen(vector_name, "r");
      read_vector();
      vector_strobe = next_strobe;
      vector_mu = next_mu;
      vector_out_i = next_out_i;
      vector_out_q = next_out_q;
      vector_flag = next_flag;
      pending_valid = next_valid == 1;
      pending_i = longint'(next_i);
      pending_q = longint'(next_q);
      fe_valid = pending_valid;
      fe_i = 12'(pending_i);
      fe_q = 12'(pending_q);
      read_vector();
    end
    for (int k = 0; k < LAST_TAPS; k++) begin
      window_i[k] = 0;
      window_q[k] = 0;
      window_flag[k] = 1'b0;
    end
    #1;
    rst_core_n = 1'b0;
    rst_qtr_n = 1'b0;
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_qtr_n = 1'b1;
    repeat (3) @(posedge clk_core);
    running = 1'b1;
    wait (slot == slots + 3);
    if (stretch_share < 100 && stretches < slots / (2 * stretch_share)) begin
      $display("only %0d stretched slots", stretches);
      errors++;
    end
    for (int taps = FIRST_TAPS; taps <= LAST_TAPS; taps++) begin
      if (pushed[taps] != outputs_seen[taps] || outputs_seen[taps] < slots / 2) begin
        $display("taps %0d: %0d outputs seen, %0d still expected", taps, outputs_seen[taps], pushed[taps] - outputs_seen[taps]);
        errors++;
      end
    end
    if (errors == 0)
      $display("FARROW PASS: %0d outputs per tap count, taps %0d to %0d, %0d stretched slots%s",
               outputs_seen[LAST_TAPS], FIRST_TAPS, LAST_TAPS, stretches,
               vector_file != 0 ? $sformatf(", model vectors at %0d taps", vector_taps) : "");
    else
      $fatal(1, "FARROW FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FARROW FAIL: watchdog");
  end

endmodule
