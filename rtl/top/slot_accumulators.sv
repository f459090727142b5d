// Resampling and NCO accumulators, one step per quarter slot on clk_qtr.
// The loop words are captured from their clk_core crossing registers, and the accumulators step with
// the values captured in the slot before. The slot holds an output when pos + R_NOM + RATE_OFFSET
// carries, and the scaled frequency word travels with the phase that it produced.
module slot_accumulators (
    input  logic        clk_qtr,
    input  logic        rst_n,
    input  logic [31:0] freq_cross,
    input  logic [31:0] rate_cross,
    output logic        output_next,
    output logic        output_here,
    output logic [31:0] position,
    output logic [31:0] nco_phase,
    output logic [15:0] freq_word
);

    // round(2^32 x 4 / 7)
    localparam logic [31:0] R_NOM = 32'd2454267026;

    logic signed [31:0] freq_captured;
    logic [31:0]        rate_captured;
    logic [31:0]        step;
    logic [32:0]        position_sum;
    logic signed [19:0] freq_scaled;
    logic [15:0]        freq_saturated;

    // Capture from clk_core
    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            freq_captured <= 32'sd0;
            rate_captured <= 32'd0;
        end else begin
            freq_captured <= freq_cross;
            rate_captured <= rate_cross;
        end
    end

    // Resampling
    assign step = R_NOM + rate_captured;
    assign position_sum = {1'b0, position} + {1'b0, step};
    assign output_next = position_sum[32];

    // ctl_freq = sat16(F >>> 12)
    assign freq_scaled = freq_captured[31:12];

    always_comb begin
        if (freq_scaled > 20'sd32767) begin
            freq_saturated = 16'h7FFF;
        end else if (freq_scaled < -20'sd32768) begin
            freq_saturated = 16'h8000;
        end else begin
            freq_saturated = freq_scaled[15:0];
        end
    end

    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            position <= 32'd0;
            output_here <= 1'b0;
            nco_phase <= 32'd0;
            freq_word <= 16'd0;
        end else begin
            position <= position_sum[31:0];
            output_here <= position_sum[32];
            nco_phase <= nco_phase + freq_captured;
            freq_word <= freq_saturated;
        end
    end

endmodule
