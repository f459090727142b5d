// Truncating division of the two weighted pilot sums by the total weight.
// A negative numerator N is divided as its complement ~N = |N| - 1, so no magnitude adder is
// needed: the quotient magnitude is then floor(~N / W) plus one when the final remainder is
// W - 1, and that correction is left to the loops. Seven radix-4 iterations follow the load,
// three digits a cycle for the slope and two for the phase, with 3W held so that each digit is
// one parallel compare. Every iteration hands its digits on to the loops as they appear.
module mean_divider (
    input  logic               clk_core,
    input  logic               rst_core_n,
    input  logic               scan_en,
    input  logic               load,
    input  logic signed [35:0] phase_numerator,
    input  logic signed [50:0] slope_numerator,
    input  logic        [9:0]  divisor,
    output logic               digit_valid,
    output logic               digit_first,
    output logic               digit_last,
    output logic        [3:0]  phase_digits,
    output logic        [5:0]  slope_digits,
    output logic               phase_negative,
    output logic               slope_negative,
    output logic               phase_correction,
    output logic               slope_correction
);

    localparam int ITERATIONS = 7;

    // Digit selection against W, 2W and 3W
    function automatic logic [11:0] radix4_step(
        input logic [9:0]  remainder,
        input logic [1:0]  bits,
        input logic [9:0]  single,
        input logic [11:0] triple
    );
        logic [11:0] trial;
        logic [12:0] minus_single;
        logic [12:0] minus_double;
        logic [12:0] minus_triple;
        logic [11:0] result;
        trial = {remainder, bits};
        minus_single = {1'b0, trial} - {3'b000, single};
        minus_double = {1'b0, trial} - {2'b00, single, 1'b0};
        minus_triple = {1'b0, trial} - {1'b0, triple};
        if (!minus_triple[12]) begin
            result = {2'd3, minus_triple[9:0]};
        end else if (!minus_double[12]) begin
            result = {2'd2, minus_double[9:0]};
        end else if (!minus_single[12]) begin
            result = {2'd1, minus_single[9:0]};
        end else begin
            result = {2'd0, trial[9:0]};
        end
        return result;
    endfunction

    // Iteration count
    logic [2:0] remaining;
    logic       busy;

    assign busy = remaining != 3'd0;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            remaining <= 3'd0;
            digit_valid <= 1'b0;
            digit_first <= 1'b0;
            digit_last <= 1'b0;
        end else begin
            if (load) begin
                remaining <= 3'(ITERATIONS);
            end else if (busy) begin
                remaining <= remaining - 3'd1;
            end
            digit_valid <= busy;
            digit_first <= remaining == 3'(ITERATIONS);
            digit_last <= remaining == 3'd1;
        end
    end

    // Working registers
    logic        divider_clk;
    logic        first;
    logic [9:0]  single;
    logic [11:0] triple;
    logic [9:0]  phase_remainder;
    logic [27:0] phase_bits;
    logic [9:0]  slope_remainder;
    logic [41:0] slope_bits;
    logic [9:0]  phase_remainder_next;
    logic [27:0] phase_bits_next;
    logic [9:0]  slope_remainder_next;
    logic [41:0] slope_bits_next;

    clock_gate u_divider_gate (
        .clk         (clk_core),
        .enable      (load || busy),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    // One iteration. Dividend bits leave at the top as quotient digits enter at the bottom; the
    // dividend is complemented as it is consumed, the first remainder at the first iteration.
    always_comb begin
        logic [11:0] step;
        logic [1:0]  bits;
        phase_remainder_next = phase_remainder ^ {10{first && phase_negative}};
        phase_bits_next = phase_bits;
        for (int k = 0; k < 2; k++) begin
            bits = phase_bits_next[27:26] ^ {2{phase_negative}};
            step = radix4_step(phase_remainder_next, bits, single, triple);
            phase_remainder_next = step[9:0];
            phase_bits_next = {phase_bits_next[25:0], step[11:10]};
        end
        slope_remainder_next = slope_remainder ^ {10{first && slope_negative}};
        slope_bits_next = slope_bits;
        for (int k = 0; k < 3; k++) begin
            bits = slope_bits_next[41:40] ^ {2{slope_negative}};
            step = radix4_step(slope_remainder_next, bits, single, triple);
            slope_remainder_next = step[9:0];
            slope_bits_next = {slope_bits_next[39:0], step[11:10]};
        end
    end

    // The quotients fit in 28 and 42 bits because each is a weighted mean, so the top bits of
    // each numerator start as a remainder below the divisor. The complement of a zero-extended
    // remainder would set its upper bits, so those are loaded as ones for a negative numerator.
    always_ff @(posedge divider_clk) begin
        if (load) begin
            first <= 1'b1;
            single <= divisor;
            triple <= {1'b0, divisor, 1'b0} + {2'b00, divisor};
            phase_remainder <= {{3{phase_numerator[35]}}, phase_numerator[34:28]};
            phase_bits <= phase_numerator[27:0];
            phase_negative <= phase_numerator[35];
            slope_remainder <= {{2{slope_numerator[50]}}, slope_numerator[49:42]};
            slope_bits <= slope_numerator[41:0];
            slope_negative <= slope_numerator[50];
        end else begin
            first <= 1'b0;
            phase_remainder <= phase_remainder_next;
            phase_bits <= phase_bits_next;
            slope_remainder <= slope_remainder_next;
            slope_bits <= slope_bits_next;
        end
    end

    // Outputs: the newest digits, and the correction once the last ones are in
    assign phase_digits = phase_bits[3:0];
    assign slope_digits = slope_bits[5:0];
    assign phase_correction = phase_negative && phase_remainder + 10'd1 == single;
    assign slope_correction = slope_negative && slope_remainder + 10'd1 == single;

endmodule
