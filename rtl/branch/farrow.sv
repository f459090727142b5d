// Farrow resampler
//
// The window of TAPS input samples shifts once per quarter slot, on the edge that ends slot
// phase 0. In the four core cycles that follow, one multiply-add array computes the cubic
// sub-filters v3, v2, v1 and v0 in that order, the coefficient set following the slot phase, and
// a repeated phase 3 of a stretched slot is passed over. The sub-filters stream into a Horner
// stage with one multiplier per component, whose last step loads the output on the edge that
// starts phase 3 of the next slot.
module farrow
  import farrow_coeffs_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_en,
  input  logic [1:0]         phase,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_flag,
  input  logic               ctl_strobe,
  input  logic [11:0]        ctl_mu,
  input  logic [15:0]        ctl_phase,
  input  logic signed [15:0] ctl_freq,
  input  logic               ctl_keep,
  input  logic               ctl_start,
  output logic               out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic [11:0]        out_mu,
  output logic [15:0]        out_phase,
  output logic signed [15:0] out_freq,
  output logic               out_keep,
  output logic               out_start,
  output logic               out_flag
);

  // Signed width that holds every value from least to most
  function automatic int range_bits(input longint most, input longint least);
    int bits;
    bits = 1;
    while (most > (longint'(1) <<< (bits - 1)) - 1 || least < -(longint'(1) <<< (bits - 1)))
      bits++;
    return bits;
  endfunction

  // Extremes of one tap's product over the four coefficient sets
  function automatic longint product_most(input int k);
    longint most;
    longint coefficient;
    most = 0;
    for (int m = 0; m < 4; m++) begin
      coefficient = longint'(farrow_coeff(TAPS, m, k));
      if (2047 * coefficient > most)
        most = 2047 * coefficient;
      if (-2048 * coefficient > most)
        most = -2048 * coefficient;
    end
    return most;
  endfunction

  function automatic longint product_least(input int k);
    longint least;
    longint coefficient;
    least = 0;
    for (int m = 0; m < 4; m++) begin
      coefficient = longint'(farrow_coeff(TAPS, m, k));
      if (2047 * coefficient < least)
        least = 2047 * coefficient;
      if (-2048 * coefficient < least)
        least = -2048 * coefficient;
    end
    return least;
  endfunction

  function automatic int sum_bits();
    longint most;
    longint least;
    most = 2048;
    least = 2048;
    for (int k = 0; k < TAPS; k++) begin
      most += product_most(k);
      least += product_least(k);
    end
    return range_bits(most, least);
  endfunction

  // The sum keeps at least 26 bits so that the rounded value always has the 14 bits to saturate
  localparam int SUM_BITS = sum_bits() > 26 ? sum_bits() : 26;
  localparam int ROUNDED_BITS = SUM_BITS - 12;

  // Phase 3 runs once per slot for the array
  logic phase_was_two;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      phase_was_two <= 1'b0;
    else
      phase_was_two <= phase == 2'd2;

  logic shift;
  logic first_cycle;

  assign shift = phase == 2'd0;
  assign first_cycle = phase != 2'd3 || phase_was_two;

  // Window and slot control, loaded on the edge that ends phase 0
  logic window_clock;

  clock_gate u_window_gate (
    .clk         (clk_core),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  logic signed [11:0] window_i [TAPS];
  logic signed [11:0] window_q [TAPS];
  logic [TAPS-1:0]    window_flag;
  logic               slot_strobe;
  logic [11:0]        slot_mu;
  logic [15:0]        slot_phase;
  logic signed [15:0] slot_freq;
  logic               slot_keep;
  logic               slot_start;

  always_ff @(posedge window_clock or negedge rst_core_n)
    if (!rst_core_n) begin
      for (int k = 0; k < TAPS; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
      end
      window_flag <= '0;
      slot_strobe <= 1'b0;
      slot_mu <= '0;
      slot_phase <= '0;
      slot_freq <= '0;
      slot_keep <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      window_i[0] <= sample_i;
      window_q[0] <= sample_q;
      for (int k = 1; k < TAPS; k++) begin
        window_i[k] <= window_i[k-1];
        window_q[k] <= window_q[k-1];
      end
      window_flag <= {window_flag[TAPS-2:0], sample_flag};
      slot_strobe <= ctl_strobe;
      slot_mu <= ctl_mu;
      slot_phase <= ctl_phase;
      slot_freq <= ctl_freq;
      slot_keep <= ctl_keep;
      slot_start <= ctl_start;
    end

  // Multiply-add array, first stage: one product per tap. The sub-filter order (phase 1 gives
  // v3, phase 2 v2, phase 3 v1, phase 0 v0) is registered from the phase before, taking 0 to
  // follow 3; a repeated phase 3 computes nothing, so the guess never counts.
  logic       compute;
  logic [1:0] order;

  assign compute = slot_strobe && first_cycle;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      order <= '0;
    else
      order <= 2'd3 - phase;

  logic product_clock;

  clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (compute),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  logic signed [SUM_BITS-1:0] extended_i [TAPS];
  logic signed [SUM_BITS-1:0] extended_q [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : tap
    localparam int PRODUCT_BITS = range_bits(product_most(k), product_least(k));

    logic signed [13:0] coefficient;

    always_comb
      case (order)
        2'd0: coefficient = farrow_coeff(TAPS, 0, k);
        2'd1: coefficient = farrow_coeff(TAPS, 1, k);
        2'd2: coefficient = farrow_coeff(TAPS, 2, k);
        default: coefficient = farrow_coeff(TAPS, 3, k);
      endcase

    logic signed [25:0] full_i;
    logic signed [25:0] full_q;
    logic signed [PRODUCT_BITS-1:0] product_i;
    logic signed [PRODUCT_BITS-1:0] product_q;

    assign full_i = window_i[k] * coefficient;
    assign full_q = window_q[k] * coefficient;

    always_ff @(posedge product_clock or negedge rst_core_n)
      if (!rst_core_n) begin
        product_i <= '0;
        product_q <= '0;
      end else begin
        product_i <= full_i[PRODUCT_BITS-1:0];
        product_q <= full_q[PRODUCT_BITS-1:0];
      end

    assign extended_i[k] = SUM_BITS'(product_i);
    assign extended_q[k] = SUM_BITS'(product_q);
  end

  logic       product_valid;
  logic [1:0] product_order;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      product_valid <= 1'b0;
      product_order <= '0;
    end else begin
      product_valid <= compute;
      product_order <= order;
    end

  // Second stage: sum, round and saturate to the sub-filter value
  logic signed [SUM_BITS-1:0]     total_i;
  logic signed [SUM_BITS-1:0]     total_q;
  logic signed [ROUNDED_BITS-1:0] rounded_i;
  logic signed [ROUNDED_BITS-1:0] rounded_q;
  logic signed [13:0]             limited_i;
  logic signed [13:0]             limited_q;

  always_comb begin
    total_i = SUM_BITS'(2048);
    total_q = SUM_BITS'(2048);
    for (int k = 0; k < TAPS; k++) begin
      total_i += extended_i[k];
      total_q += extended_q[k];
    end
  end

  assign rounded_i = total_i[SUM_BITS-1:12];
  assign rounded_q = total_q[SUM_BITS-1:12];

  always_comb begin
    if (rounded_i > 8191)
      limited_i = 14'sd8191;
    else if (rounded_i < -8192)
      limited_i = -14'sd8192;
    else
      limited_i = rounded_i[13:0];
    if (rounded_q > 8191)
      limited_q = 14'sd8191;
    else if (rounded_q < -8192)
      limited_q = -14'sd8192;
    else
      limited_q = rounded_q[13:0];
  end

  logic subfilter_clock;

  clock_gate u_subfilter_gate (
    .clk         (clk_core),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (subfilter_clock)
  );

  logic signed [13:0] subfilter_i;
  logic signed [13:0] subfilter_q;
  logic [1:0]         subfilter_order;

  always_ff @(posedge subfilter_clock or negedge rst_core_n)
    if (!rst_core_n) begin
      subfilter_i <= '0;
      subfilter_q <= '0;
      subfilter_order <= '0;
    end else begin
      subfilter_i <= limited_i;
      subfilter_q <= limited_q;
      subfilter_order <= product_order;
    end

  logic subfilter_valid;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      subfilter_valid <= 1'b0;
    else
      subfilter_valid <= product_valid;

  // Horner evaluation: h3 = v3, then h = v + ((h mu) >>> 12) for v2, v1 and v0
  logic signed [15:0] horner_i;
  logic signed [15:0] horner_q;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [28:0] step_sum_i;
  logic signed [28:0] step_sum_q;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;

  // The first step multiplies by zero, which loads v3 alone
  assign operand_i = subfilter_order == 2'd3 ? 16'sd0 : horner_i;
  assign operand_q = subfilter_order == 2'd3 ? 16'sd0 : horner_q;

  assign step_sum_i = operand_i * $signed({1'b0, out_mu}) + (29'(subfilter_i) <<< 12);
  assign step_sum_q = operand_q * $signed({1'b0, out_mu}) + (29'(subfilter_q) <<< 12);
  assign step_i = step_sum_i[27:12];
  assign step_q = step_sum_q[27:12];

  logic horner_load;
  logic output_load;

  assign horner_load = subfilter_valid && subfilter_order != 2'd0;
  assign output_load = subfilter_valid && subfilter_order == 2'd0;

  logic horner_clock;

  clock_gate u_horner_gate (
    .clk         (clk_core),
    .enable      (horner_load),
    .test_enable (scan_en),
    .gated_clk   (horner_clock)
  );

  always_ff @(posedge horner_clock or negedge rst_core_n)
    if (!rst_core_n) begin
      horner_i <= '0;
      horner_q <= '0;
    end else begin
      horner_i <= step_i;
      horner_q <= step_q;
    end

  // Output sample, from the last Horner step
  logic signed [11:0] limited_step_i;
  logic signed [11:0] limited_step_q;

  always_comb begin
    if (step_i > 2047)
      limited_step_i = 12'sd2047;
    else if (step_i < -2048)
      limited_step_i = -12'sd2048;
    else
      limited_step_i = step_i[11:0];
    if (step_q > 2047)
      limited_step_q = 12'sd2047;
    else if (step_q < -2048)
      limited_step_q = -12'sd2048;
    else
      limited_step_q = step_q[11:0];
  end

  logic sample_clock;

  clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_core_n)
    if (!rst_core_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= limited_step_i;
      out_q <= limited_step_q;
    end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      out_valid <= 1'b0;
    else
      out_valid <= output_load;

  // Output fields, taken from the slot in its phase 3. out_mu also serves the Horner steps,
  // which end before the next slot with an output reaches its phase 3.
  logic field_load;
  logic field_clock;

  assign field_load = slot_strobe && phase == 2'd3;

  clock_gate u_field_gate (
    .clk         (clk_core),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock or negedge rst_core_n)
    if (!rst_core_n) begin
      out_mu <= '0;
      out_phase <= '0;
      out_freq <= '0;
      out_keep <= 1'b0;
      out_start <= 1'b0;
      out_flag <= 1'b0;
    end else begin
      out_mu <= slot_mu;
      out_phase <= slot_phase;
      out_freq <= slot_freq;
      out_keep <= slot_keep;
      out_start <= slot_start;
      out_flag <= |window_flag;
    end

endmodule
