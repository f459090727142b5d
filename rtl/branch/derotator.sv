// Derotator
//
// Each Farrow output is rotated by the negated NCO phase at its own instant, through a rotation
// CORDIC of 14 iterations. The sample and its angle are taken in the cycle of in_valid, and five
// stages then turn the sample by the angle's quadrant and run the iterations, three at most in a
// stage, loading in slot phases 0, 1, 2, 3 and the next 0. The gain correction loads the output
// registers on the edge that ends the following phase 2, and out_valid changes only on the edges
// that end phases 0 and 2, so a clk_half register takes every output exactly once.
module derotator (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_en,
  input  logic [1:0]         phase,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [11:0]        in_mu,
  input  logic [15:0]        in_phase,
  input  logic signed [15:0] in_freq,
  input  logic               in_keep,
  input  logic               in_start,
  input  logic               in_flag,
  output logic               out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic               out_keep,
  output logic               out_start,
  output logic               out_flag
);

  localparam int ITERATIONS = 14;

  function automatic int arctangent(input int iteration);
    case (iteration)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  localparam int STAGES = 5;

  // Number of iterations done by the end of each stage
  function automatic int stage_end(input int stage);
    case (stage)
      0: return 3;
      1: return 6;
      2: return 9;
      3: return 12;
      default: return 14;
    endcase
  endfunction

  // Signed width of the residual before an iteration. The residual starts in 0 to 16383, and an
  // iteration moves the part of its range at or above zero down by the arctangent and the part
  // below zero up by it.
  function automatic int residual_bits(input int iteration);
    int least;
    int most;
    int next_least;
    int next_most;
    int bits;
    least = 0;
    most = 16383;
    for (int i = 0; i < iteration; i++) begin
      next_least = (least > 0 ? least : 0) - arctangent(i);
      next_most = most - arctangent(i);
      if (most < 0) begin
        next_least = least + arctangent(i);
        next_most = most + arctangent(i);
      end else if (least < 0) begin
        if (least + arctangent(i) < next_least)
          next_least = least + arctangent(i);
        if (arctangent(i) - 1 > next_most)
          next_most = arctangent(i) - 1;
      end
      least = next_least;
      most = next_most;
    end
    bits = 1;
    while (most > (1 <<< (bits - 1)) - 1 || least < -(1 <<< (bits - 1)))
      bits++;
    return bits;
  endfunction

  // Angle, in the cycle of in_valid. The angle is -theta, with
  // theta = in_phase - ((in_mu in_freq) >>> 16), so one multiply-add gives it.
  logic signed [28:0] mu_freq;
  logic signed [31:0] angle_sum;
  logic [15:0]        angle;

  assign mu_freq = $signed({1'b0, in_mu}) * in_freq;
  assign angle_sum = 32'(mu_freq) - {in_phase, 16'd0};
  assign angle = angle_sum[31:16];

  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  logic signed [11:0] entry_i;
  logic signed [11:0] entry_q;
  logic [15:0]        entry_angle;
  logic [2:0]         entry_fields;

  always_ff @(posedge entry_clock or negedge rst_core_n)
    if (!rst_core_n) begin
      entry_i <= '0;
      entry_q <= '0;
      entry_angle <= '0;
      entry_fields <= '0;
    end else begin
      entry_i <= in_i;
      entry_q <= in_q;
      entry_angle <= angle;
      entry_fields <= {in_keep, in_start, in_flag};
    end

  // A taken sample waits for the next phase 0
  logic entry_valid;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      entry_valid <= 1'b0;
    else if (in_valid)
      entry_valid <= 1'b1;
    else if (phase == 2'd0)
      entry_valid <= 1'b0;

  // Iterations, each on as many residual bits as its range needs
  function automatic int stage_of(input int iteration);
    int stage;
    stage = 0;
    while (stage_end(stage) <= iteration)
      stage++;
    return stage;
  endfunction

  // Quadrant turn of the sample, times 4, ahead of the first iteration
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;
  logic signed [16:0] turned_x;
  logic signed [16:0] turned_y;

  assign scaled_i = 17'(entry_i) <<< 2;
  assign scaled_q = 17'(entry_q) <<< 2;

  always_comb
    case (entry_angle[15:14])
      2'd0: begin
        turned_x = scaled_i;
        turned_y = scaled_q;
      end
      2'd1: begin
        turned_x = -scaled_q;
        turned_y = scaled_i;
      end
      2'd2: begin
        turned_x = -scaled_i;
        turned_y = -scaled_q;
      end
      default: begin
        turned_x = scaled_q;
        turned_y = -scaled_i;
      end
    endcase

  for (genvar i = 0; i < ITERATIONS; i++) begin : iteration
    localparam int Z_BITS = residual_bits(i);
    localparam int NEXT_BITS = residual_bits(i + 1);

    logic signed [16:0]          x;
    logic signed [16:0]          y;
    logic signed [Z_BITS-1:0]    z;
    logic signed [16:0]          x_next;
    logic signed [16:0]          y_next;
    logic signed [NEXT_BITS-1:0] z_next;

    if (i == 0) begin : from_entry
      assign x = turned_x;
      assign y = turned_y;
      assign z = Z_BITS'({1'b0, entry_angle[13:0]});
    end else if (stage_of(i) != stage_of(i - 1)) begin : from_stage
      assign x = stage[stage_of(i) - 1].x;
      assign y = stage[stage_of(i) - 1].y;
      assign z = stage[stage_of(i) - 1].handover.z;
    end else begin : from_iteration
      assign x = iteration[i-1].x_next;
      assign y = iteration[i-1].y_next;
      assign z = iteration[i-1].z_next;
    end

    always_comb begin
      if (!z[Z_BITS-1]) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z_next = NEXT_BITS'(z - Z_BITS'(arctangent(i)));
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z_next = NEXT_BITS'(z + Z_BITS'(arctangent(i)));
      end
    end
  end

  // Stage s holds the iterations up to stage_end(s) and loads in slot phase s modulo 4
  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int LAST = stage_end(s) - 1;

    logic               previous_valid;
    logic [2:0]         previous_fields;
    logic               valid;
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic [2:0]         carried;

    if (s == 0) begin : from_entry
      assign previous_valid = entry_valid;
      assign previous_fields = entry_fields;
    end else begin : from_stage
      assign previous_valid = stage[s-1].valid;
      assign previous_fields = stage[s-1].carried;
    end

    logic load;
    logic stage_clock;

    assign load = phase == 2'(s % 4) && previous_valid;

    clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge rst_core_n)
      if (!rst_core_n) begin
        x <= '0;
        y <= '0;
        carried <= '0;
      end else begin
        x <= iteration[LAST].x_next;
        y <= iteration[LAST].y_next;
        carried <= previous_fields;
      end

    if (s < STAGES - 1) begin : handover
      logic signed [residual_bits(LAST + 1)-1:0] z;

      always_ff @(posedge stage_clock or negedge rst_core_n)
        if (!rst_core_n)
          z <= '0;
        else
          z <= iteration[LAST].z_next;
    end

    // A repeated phase 3 loads the same values again
    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n)
        valid <= 1'b0;
      else if (phase == 2'(s % 4))
        valid <= previous_valid;
  end

  // Gain correction by 2487/4096 and saturation, into the output registers
  logic signed [30:0] gained_i;
  logic signed [30:0] gained_q;
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic signed [11:0] limited_i;
  logic signed [11:0] limited_q;

  assign gained_i = stage[STAGES-1].x * 31'sd2487 + 31'sd8192;
  assign gained_q = stage[STAGES-1].y * 31'sd2487 + 31'sd8192;
  assign shifted_i = gained_i[30:14];
  assign shifted_q = gained_q[30:14];

  always_comb begin
    if (shifted_i > 2047)
      limited_i = 12'sd2047;
    else if (shifted_i < -2048)
      limited_i = -12'sd2048;
    else
      limited_i = shifted_i[11:0];
    if (shifted_q > 2047)
      limited_q = 12'sd2047;
    else if (shifted_q < -2048)
      limited_q = -12'sd2048;
    else
      limited_q = shifted_q[11:0];
  end

  logic output_load;
  logic output_clock;

  assign output_load = phase == 2'd2 && stage[STAGES-1].valid;

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_core_n)
    if (!rst_core_n) begin
      out_i <= '0;
      out_q <= '0;
      out_keep <= 1'b0;
      out_start <= 1'b0;
      out_flag <= 1'b0;
    end else begin
      out_i <= limited_i;
      out_q <= limited_q;
      {out_keep, out_start, out_flag} <= stage[STAGES-1].carried;
    end

  // Raised on the edge that ends phase 2 and dropped on the one that ends phase 0
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      out_valid <= 1'b0;
    else if (phase == 2'd2)
      out_valid <= stage[STAGES-1].valid;
    else if (phase == 2'd0)
      out_valid <= 1'b0;

endmodule
