// Estimate output: NCO_FREQ and then RATE_OFFSET on consecutive clk_qtr cycles after an update.
// A clk_core request is raised on the edge that ends the update cycle, or on the next one if that
// edge is aligned, and clk_qtr takes it on the following aligned edge. The request falls on the
// edge after it was taken, and the words are read straight from the loop registers.
module estimate_output (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_qtr,
    input  logic        rst_qtr_n,
    input  logic        scan_en,
    input  logic [1:0]  phase_now,
    input  logic [1:0]  phase_next,
    input  logic        update,
    input  logic [31:0] nco_freq,
    input  logic [31:0] rate_offset,
    output logic        est_valid,
    output logic [31:0] est_data
);

    logic        quiet_edge;
    logic        update_waiting;
    logic        request_set;
    logic        request_taken;
    logic        request;
    logic        second_word;
    logic        word_enable;
    logic        word_clk;
    logic        rate_clk;
    logic [31:0] rate_word;

    // Request on clk_core
    assign quiet_edge = (phase_next != 2'd0);
    assign request_set = quiet_edge & (update | update_waiting);
    assign request_taken = request & (phase_now == 2'd0);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            update_waiting <= 1'b0;
            request <= 1'b0;
        end else begin
            update_waiting <= ~quiet_edge & (update | update_waiting);
            request <= request_set | (request & ~request_taken);
        end
    end

    // Words on clk_qtr
    assign word_enable = request | second_word;

    always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
        if (!rst_qtr_n) begin
            est_valid <= 1'b0;
            second_word <= 1'b0;
        end else begin
            est_valid <= word_enable;
            second_word <= request;
        end
    end

    // The gates stay open during reset, so that the reset value also arrives on a clock edge
    clock_gate u_word_gate (
        .clk         (clk_qtr),
        .enable      (word_enable | ~rst_qtr_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_qtr_n) begin
        if (!rst_qtr_n) begin
            est_data <= 32'd0;
        end else if (request) begin
            est_data <= nco_freq;
        end else begin
            est_data <= rate_word;
        end
    end

    clock_gate u_rate_gate (
        .clk         (clk_qtr),
        .enable      (request | ~rst_qtr_n),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_qtr_n) begin
        if (!rst_qtr_n) begin
            rate_word <= 32'd0;
        end else begin
            rate_word <= rate_offset;
        end
    end

endmodule
