// Derotator and FFT output stage unit test against the specification's arithmetic, and against
// the model's vectors with +vectors=FILE
`timescale 1ns / 1ps

module derotator_tb;

  int slots = 6000;

  // Clock and divider, with phase 3 stretched now and then
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_half_n = 1'b1;
  logic running = 1'b0;
  logic half_state = 1'b0;
  logic quarter_state = 1'b0;
  int   stretch_left = 0;
  int   stretch_share = 8;
  int   stretches = 0;
  logic [1:0] phase;
  logic [1:0] phase_before = 2'd3;
  int   slot = -1;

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

  logic clk_half;
  logic clk_qtr;

  assign clk_half = half_state;
  assign clk_qtr = quarter_state;

  always @(posedge clk_qtr)
    slot <= slot + 1;

  // Reference rotation
  function automatic longint limit12(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int arctangent(input int iteration);
    int table_values [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    return table_values[iteration];
  endfunction

  int largest = 0;

  task automatic rotate(input longint sample_i, input longint sample_q, input longint mu,
                        input longint nco_phase, input longint freq,
                        output longint rotated_i, output longint rotated_q);
    longint theta;
    longint angle;
    longint x;
    longint y;
    longint z;
    longint x_next;
    theta = (nco_phase - ((mu * freq) >>> 16)) & 16'hffff;
    angle = (-theta) & 16'hffff;
    case (angle >> 14)
      0: begin
        x = 4 * sample_i;
        y = 4 * sample_q;
      end
      1: begin
        x = -4 * sample_q;
        y = 4 * sample_i;
      end
      2: begin
        x = -4 * sample_i;
        y = -4 * sample_q;
      end
      default: begin
        x = 4 * sample_q;
        y = -4 * sample_i;
      end
    endcase
    z = angle & 16'h3fff;
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - arctangent(i);
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + arctangent(i);
      end
      x = x_next;
      if (x > largest || -x > largest)
        largest = int'(x < 0 ? -x : x);
      if (y > largest || -y > largest)
        largest = int'(y < 0 ? -y : y);
    end
    rotated_i = limit12((x * 2487 + 8192) >>> 14);
    rotated_q = limit12((y * 2487 + 8192) >>> 14);
  endtask

  // Stimulus in the Farrow's output timing: in_valid in the first phase 3 cycle of a slot, the
  // fields held until the next sample
  logic               in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic [11:0]        in_mu = '0;
  logic [15:0]        in_phase = '0;
  logic signed [15:0] in_freq = '0;
  logic               in_keep = 1'b0;
  logic               in_start = 1'b0;
  logic               in_flag = 1'b0;

  typedef struct {
    int     slot;
    longint out_i;
    longint out_q;
    logic   keep;
    logic   start;
    logic   flag;
  } expected_t;

  expected_t expected [$];
  int        errors = 0;
  int        inputs = 0;
  int        outputs = 0;
  int        captures = 0;

  function automatic logic signed [11:0] draw_sample();
    case ($urandom_range(3))
      0: return ($urandom_range(1) == 1) ? 12'sd2047 : -12'sd2048;
      1: return 12'($urandom_range(64) - 32);
      default: return 12'($urandom);
    endcase
  endfunction

  // Model vectors: one output a line
  int vector_file = 0;
  int vector_lines = 0;

  task automatic read_vector(output logic present, output int values [7]);
    string line;
    int    length;
    present = 1'b0;
    length = 1;
    while (!present && length > 0) begin
      length = $fgets(line, vector_file);
      if (length > 0 && line[0] != "#")
        present = $sscanf(line, "%d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                          values[4], values[5], values[6]) == 7;
    end
  endtask

  always @(posedge clk_core) begin
    expected_t entry;
    logic      present;
    int        values [7];
    in_valid <= 1'b0;
    if (running && slot < slots && inputs < (vector_file != 0 ? vector_lines : slots)
        && phase == 2'd2 && $urandom_range(6) < 4) begin
      logic signed [11:0] sample_i;
      logic signed [11:0] sample_q;
      logic [11:0]        mu;
      logic [15:0]        nco_phase;
      logic signed [15:0] freq;
      sample_i = draw_sample();
      sample_q = draw_sample();
      mu = ($urandom_range(7) == 0) ? 12'($urandom_range(1) * 4095) : 12'($urandom);
      nco_phase = ($urandom_range(7) == 0) ? 16'($urandom_range(3) * 16384) : 16'($urandom);
      freq = ($urandom_range(7) == 0) ? (($urandom_range(1) == 1) ? 16'sh7fff : -16'sh8000) : 16'($urandom);
      entry.slot = slot;
      entry.keep = 1'($urandom);
      entry.start = $urandom_range(7) == 0;
      entry.flag = $urandom_range(7) == 0;
      if (vector_file != 0) begin
        read_vector(present, values);
        if (!present)
          $fatal(1, "DEROTATOR FAIL: the vectors end early");
        sample_i = 12'(values[0]);
        sample_q = 12'(values[1]);
        nco_phase = 16'(values[2]);
        mu = 12'(values[3]);
        freq = 16'(values[4]);
      end
      rotate(longint'(sample_i), longint'(sample_q), longint'(mu), longint'(nco_phase), longint'(freq),
             entry.out_i, entry.out_q);
      if (vector_file != 0) begin
        if (entry.out_i != values[5] || entry.out_q != values[6]) begin
          $display("vector %0d: the vector gives %0d %0d, the arithmetic %0d %0d", inputs, values[5], values[6],
                   entry.out_i, entry.out_q);
          errors++;
        end
        entry.out_i = values[5];
        entry.out_q = values[6];
      end
      expected.push_back(entry);
      inputs++;
      in_valid <= 1'b1;
      in_i <= sample_i;
      in_q <= sample_q;
      in_mu <= mu;
      in_phase <= nco_phase;
      in_freq <= freq;
      in_keep <= entry.keep;
      in_start <= entry.start;
      in_flag <= entry.flag;
    end
  end

  // Units under test
  logic               out_valid;
  logic signed [11:0] out_i;
  logic signed [11:0] out_q;
  logic               out_keep;
  logic               out_start;
  logic               out_flag;

  derotator u_derotator (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .phase      (phase),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_mu      (in_mu),
    .in_phase   (in_phase),
    .in_freq    (in_freq),
    .in_keep    (in_keep),
    .in_start   (in_start),
    .in_flag    (in_flag),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_keep   (out_keep),
    .out_start  (out_start),
    .out_flag   (out_flag)
  );

  logic               fft_valid;
  logic signed [11:0] fft_i;
  logic signed [11:0] fft_q;
  logic               fft_start;

  fft_output u_fft_output (
    .clk_half   (clk_half),
    .rst_half_n (rst_half_n),
    .in_valid   (out_valid),
    .in_i       (out_i),
    .in_q       (out_q),
    .in_start   (out_start),
    .fft_valid  (fft_valid),
    .fft_i      (fft_i),
    .fft_q      (fft_q),
    .fft_start  (fft_start)
  );

  // The derotator's output: raised on the edge that ends phase 2 of the second slot after the
  // sample's own, held through phases 3 and 0, and unchanged on every clk_half edge
  expected_t current;
  logic      out_valid_before = 1'b0;

  always @(negedge clk_core) begin
    out_valid_before <= out_valid;
    if (out_valid && !out_valid_before) begin
      if (expected.size() == 0) begin
        $display("output without a sample at slot %0d", slot);
        errors++;
      end else begin
        current = expected.pop_front();
        outputs++;
        if (phase != 2'd3 || phase_before != 2'd2 || slot != current.slot + 2) begin
          $display("output of slot %0d at slot %0d phase %0d", current.slot, slot, phase);
          errors++;
        end
        if (longint'(out_i) != current.out_i || longint'(out_q) != current.out_q
            || out_keep != current.keep || out_start != current.start || out_flag != current.flag) begin
          $display("slot %0d: got %0d %0d keep %0d start %0d flag %0d, expected %0d %0d keep %0d start %0d flag %0d",
                   current.slot, out_i, out_q, out_keep, out_start, out_flag,
                   current.out_i, current.out_q, current.keep, current.start, current.flag);
          errors++;
        end
      end
    end
    if (out_valid && phase != 2'd3 && phase != 2'd0) begin
      $display("out_valid high in phase %0d at slot %0d", phase, slot);
      errors++;
    end
  end

  // The FFT port: one clk_half cycle per output, with the derotator's sample
  always @(negedge clk_half) begin
    if (fft_start && !fft_valid) begin
      $display("fft_start without fft_valid at slot %0d", slot);
      errors++;
    end
    if (fft_valid) begin
      captures++;
      if (captures != outputs || longint'(fft_i) != current.out_i || longint'(fft_q) != current.out_q
          || fft_start != current.start) begin
        $display("FFT port at slot %0d: capture %0d of %0d outputs, %0d %0d start %0d", slot,
                 captures, outputs, fft_i, fft_q, fft_start);
        errors++;
      end
    end
  end

  // Reset, run and report
  initial begin
    string vector_name;
    logic  present;
    int    values [7];
    if (!$value$plusargs("stretch_share=%d", stretch_share))
      stretch_share = 8;
    if ($value$plusargs("vectors=%s", vector_name)) begin
      vector_file = $fopen(vector_name, "r");
      if (vector_file == 0)
        $fatal(1, "DEROTATOR FAIL: cannot open %s", vector_name);
      read_vector(present, values);
      while (present) begin
        vector_lines++;
        read_vector(present, values);
      end
      $fclose(vector_file);
      vector_file = $fopen(vector_name, "r");
      slots = vector_lines * 7 / 4 + 200;
    end
    #1;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    repeat (3) @(posedge clk_core);
    running = 1'b1;
    wait (slot == slots + 4);
    if (inputs != outputs || outputs < slots / 2 || captures != outputs
        || (vector_file != 0 && inputs != vector_lines)) begin
      $display("%0d samples in, %0d out, %0d taken by the FFT port", inputs, outputs, captures);
      errors++;
    end
    if (stretch_share < 100 && stretches < slots / (2 * stretch_share)) begin
      $display("only %0d stretched slots", stretches);
      errors++;
    end
    if (largest >= 65536) begin
      $display("a rotation value of %0d does not fit 17 bits", largest);
      errors++;
    end
    if (errors == 0)
      $display("DEROTATOR PASS: %0d outputs, %0d stretched slots, largest rotation value %0d%s",
               outputs, stretches, largest, vector_file != 0 ? ", model vectors" : "");
    else
      $fatal(1, "DEROTATOR FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "DEROTATOR FAIL: watchdog");
  end

endmodule
