// Proportional-integral loop with gains of the form M 2^-S and a symmetric clamp.
// The quotient magnitude arrives from the divider a few digits a cycle, and both gain products
// are accumulated as the digits come, so that the last digits, the divider's correction and the
// shifts take one cycle. The sign is applied after the shift as a complement and a carry, so that
// the shift still floors as it would on the signed product. The next cycle steps the integrator
// and the output, both clamped, unless the loop is disabled; a host write sets both and wins.
module loop_filter #(
    parameter int DIGIT_WIDTH = 4,
    parameter int PRODUCT_WIDTH = 33,
    parameter int VALUE_WIDTH = 29,
    parameter int LIMIT_WIDTH = 28
) (
    input  logic                          clk_core,
    input  logic                          rst_core_n,
    input  logic                          scan_en,
    input  logic                          digit_valid,
    input  logic                          digit_first,
    input  logic                          digit_last,
    input  logic        [DIGIT_WIDTH-1:0] digits,
    input  logic                          correction,
    input  logic                          error_negative,
    input  logic        [31:0]            gain,
    input  logic        [LIMIT_WIDTH-1:0] limit,
    input  logic                          loop_enable,
    input  logic                          host_write,
    input  logic        [31:0]            host_value,
    output logic signed [VALUE_WIDTH-1:0] value
);

    localparam int TERM_WIDTH = VALUE_WIDTH + 2;
    localparam int SUM_WIDTH = VALUE_WIDTH + 4;
    localparam int HOST_WIDTH = (SUM_WIDTH > 32) ? SUM_WIDTH : 32;

    // Gains, held from the first digit so that a write in mid-division cannot mix two settings
    logic       gain_clk;
    logic [7:0] proportional_mantissa;
    logic [4:0] proportional_shift;
    logic [7:0] integral_mantissa;
    logic [4:0] integral_shift;

    clock_gate u_gain_gate (
        .clk         (clk_core),
        .enable      (digit_first),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
        proportional_mantissa <= gain[7:0];
        proportional_shift <= gain[12:8];
        integral_mantissa <= gain[23:16];
        integral_shift <= gain[28:24];
    end

    // Products of the quotient and the mantissas, digit by digit
    logic [7:0]               proportional_now;
    logic [7:0]               integral_now;
    logic                     accumulate_clk;
    logic [PRODUCT_WIDTH-1:0] proportional_sum;
    logic [PRODUCT_WIDTH-1:0] integral_sum;
    logic [PRODUCT_WIDTH-1:0] proportional_next;
    logic [PRODUCT_WIDTH-1:0] integral_next;

    assign proportional_now = digit_first ? gain[7:0] : proportional_mantissa;
    assign integral_now = digit_first ? gain[23:16] : integral_mantissa;

    // The divider's correction is only defined once its last digits are in
    logic add_correction;

    assign add_correction = digit_last && correction;

    always_comb begin
        logic [PRODUCT_WIDTH-1:0] proportional_base;
        logic [PRODUCT_WIDTH-1:0] integral_base;
        proportional_base = digit_first ? '0 : proportional_sum << DIGIT_WIDTH;
        integral_base = digit_first ? '0 : integral_sum << DIGIT_WIDTH;
        proportional_next = proportional_base + PRODUCT_WIDTH'(digits) * PRODUCT_WIDTH'(proportional_now)
                          + (add_correction ? PRODUCT_WIDTH'(proportional_now) : '0);
        integral_next = integral_base + PRODUCT_WIDTH'(digits) * PRODUCT_WIDTH'(integral_now)
                      + (add_correction ? PRODUCT_WIDTH'(integral_now) : '0);
    end

    clock_gate u_accumulate_gate (
        .clk         (clk_core),
        .enable      (digit_valid && !digit_last),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        proportional_sum <= proportional_next;
        integral_sum <= integral_next;
    end

    // Shifts, with the dropped bits and an overrange test from masks of the shift alone. A
    // term beyond 2^VALUE_WIDTH drives every sum past the clamp, so it is held at that value.
    function automatic logic [TERM_WIDTH:0] scale(
        input logic [PRODUCT_WIDTH-1:0] product,
        input logic [4:0]               shift
    );
        logic [PRODUCT_WIDTH-1:0] shifted;
        logic [PRODUCT_WIDTH-1:0] dropped_mask;
        logic [PRODUCT_WIDTH-1:0] high_mask;
        logic [TERM_WIDTH-2:0]    magnitude;
        logic                     exact;
        shifted = product >> shift;
        dropped_mask = ~({PRODUCT_WIDTH{1'b1}} << shift);
        high_mask = {PRODUCT_WIDTH{1'b1}} << (VALUE_WIDTH + 32'(shift));
        exact = (product & dropped_mask) == '0;
        if ((product & high_mask) != '0) begin
            magnitude = (TERM_WIDTH-1)'(1) << VALUE_WIDTH;
        end else begin
            magnitude = shifted[TERM_WIDTH-2:0];
        end
        return {exact, 1'b0, magnitude};
    endfunction

    // For a negative error, floor(-P / 2^S) = ~(P >> S) + 1 when the shift drops only zeros,
    // and ~(P >> S) otherwise.
    logic [TERM_WIDTH:0]          proportional_scaled;
    logic [TERM_WIDTH:0]          integral_scaled;
    logic                         term_clk;
    logic                         apply;
    logic signed [TERM_WIDTH-1:0] proportional_term;
    logic signed [TERM_WIDTH-1:0] integral_term;
    logic                         proportional_carry;
    logic                         integral_carry;

    assign proportional_scaled = scale(proportional_next, proportional_shift);
    assign integral_scaled = scale(integral_next, integral_shift);

    clock_gate u_term_gate (
        .clk         (clk_core),
        .enable      (digit_last),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
        proportional_term <= $signed(proportional_scaled[TERM_WIDTH-1:0] ^ {TERM_WIDTH{error_negative}});
        integral_term <= $signed(integral_scaled[TERM_WIDTH-1:0] ^ {TERM_WIDTH{error_negative}});
        proportional_carry <= error_negative && proportional_scaled[TERM_WIDTH];
        integral_carry <= error_negative && integral_scaled[TERM_WIDTH];
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            apply <= 1'b0;
        end else begin
            apply <= digit_last;
        end
    end

    // Integrator and output step
    logic signed [SUM_WIDTH-1:0]   positive_limit;
    logic signed [SUM_WIDTH-1:0]   negative_limit;
    logic signed [VALUE_WIDTH-1:0] integral;
    logic signed [SUM_WIDTH-1:0]   integral_total;
    logic signed [SUM_WIDTH-1:0]   output_total;
    logic signed [SUM_WIDTH-1:0]   upper_total;
    logic signed [SUM_WIDTH-1:0]   lower_total;
    logic signed [SUM_WIDTH-1:0]   proportional_total;
    logic                          integral_high;
    logic                          integral_low;
    logic signed [VALUE_WIDTH-1:0] integral_step;
    logic signed [VALUE_WIDTH-1:0] value_step;
    logic signed [VALUE_WIDTH-1:0] host_clamped;

    function automatic logic signed [VALUE_WIDTH-1:0] clamp(
        input logic signed [HOST_WIDTH-1:0] sum,
        input logic signed [SUM_WIDTH-1:0]  upper
    );
        logic signed [HOST_WIDTH-1:0] result;
        if (sum > HOST_WIDTH'(upper)) begin
            result = HOST_WIDTH'(upper);
        end else if (sum < -HOST_WIDTH'(upper)) begin
            result = -HOST_WIDTH'(upper);
        end else begin
            result = sum;
        end
        return VALUE_WIDTH'(result);
    endfunction

    assign positive_limit = SUM_WIDTH'({1'b0, limit});
    assign negative_limit = -positive_limit;

    // The output adds the proportional term to the clamped integrator. The sums for the three
    // cases (integrator within the limits, at the upper and at the lower one) are formed side by
    // side, and the integrator's own clamp only selects among them.
    assign proportional_total = SUM_WIDTH'(proportional_term) + SUM_WIDTH'(proportional_carry);
    assign integral_total = SUM_WIDTH'(integral) + SUM_WIDTH'(integral_term) + SUM_WIDTH'(integral_carry);
    assign output_total = SUM_WIDTH'(integral) + SUM_WIDTH'(integral_term) + SUM_WIDTH'(integral_carry)
                        + proportional_total;
    assign upper_total = positive_limit + proportional_total;
    assign lower_total = negative_limit + proportional_total;
    assign integral_high = integral_total > positive_limit;
    assign integral_low = integral_total < negative_limit;
    assign integral_step = clamp(HOST_WIDTH'(integral_total), positive_limit);

    always_comb begin
        if (integral_high) begin
            value_step = clamp(HOST_WIDTH'(upper_total), positive_limit);
        end else if (integral_low) begin
            value_step = clamp(HOST_WIDTH'(lower_total), positive_limit);
        end else begin
            value_step = clamp(HOST_WIDTH'(output_total), positive_limit);
        end
    end

    assign host_clamped = clamp(HOST_WIDTH'($signed(host_value)), positive_limit);

    // State
    logic state_clk;

    clock_gate u_state_gate (
        .clk         (clk_core),
        .enable      (host_write || (apply && loop_enable)),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            integral <= '0;
            value <= '0;
        end else if (host_write) begin
            integral <= host_clamped;
            value <= host_clamped;
        end else begin
            integral <= integral_step;
            value <= value_step;
        end
    end

endmodule
