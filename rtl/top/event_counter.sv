// Wrapping 32-bit event counter, in halves with the carry taken one cycle later.
// A wrap of the low half sets a carry that steps the high half on the next edge, so that no adder
// is longer than 16 bits. The count is whole in every cycle but the one flagged by carrying, in
// which reads wait.
module event_counter (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        event_pulse,
    output logic [31:0] count,
    output logic        carrying
);

    logic [15:0] low_half;
    logic [15:0] high_half;
    logic        carry;
    logic        low_clk;
    logic        high_clk;

    // The gates stay open during reset, so that the reset value also arrives on a clock edge
    clock_gate u_low_gate (
        .clk         (clk_core),
        .enable      (event_pulse | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_half <= 16'd0;
        end else begin
            low_half <= low_half + 16'd1;
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            carry <= 1'b0;
        end else begin
            carry <= event_pulse & (low_half == 16'hFFFF);
        end
    end

    clock_gate u_high_gate (
        .clk         (clk_core),
        .enable      (carry | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_half <= 16'd0;
        end else begin
            high_half <= high_half + 16'd1;
        end
    end

    assign count = {high_half, low_half};
    assign carrying = carry;

endmodule
