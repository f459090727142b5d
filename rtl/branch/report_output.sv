// Core-side output registers for the pilot report and the correlator metric.
// Both sources are clk_half registers. They are sampled one core period after a clk_half edge,
// that is on the edges that start slot phases 1 and 3, so every clk_half value is taken exactly
// once and each valid becomes a one-cycle pulse on clk_core.
module report_output (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic [1:0]  phase,
    input  logic        rep_valid,
    input  logic [25:0] rep_phase,
    input  logic [40:0] rep_slope,
    input  logic [23:0] rep_power,
    input  logic [7:0]  rep_count,
    input  logic [3:0]  rep_flags,
    input  logic        cp_valid,
    input  logic [19:0] cp_i,
    input  logic [19:0] cp_q,
    input  logic        cp_full,
    input  logic        cp_mark,
    output logic        rpt_valid,
    output logic [25:0] rpt_phase,
    output logic [40:0] rpt_slope,
    output logic [23:0] rpt_power,
    output logic [7:0]  rpt_count,
    output logic [3:0]  rpt_flags,
    output logic        rpt_cp_valid,
    output logic [19:0] rpt_cp_i,
    output logic [19:0] rpt_cp_q,
    output logic        rpt_cp_full,
    output logic        rpt_cp_mark
);

    // The present cycle is phase 0 or 2, so the next edge starts phase 1 or 3
    logic sample;
    logic report_load;
    logic metric_load;
    logic report_clk;
    logic metric_clk;

    assign sample = !phase[0];
    assign report_load = sample && rep_valid;
    assign metric_load = sample && cp_valid;

    clock_gate u_report_gate (
        .clk         (clk_core),
        .enable      (report_load),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    clock_gate u_metric_gate (
        .clk         (clk_core),
        .enable      (metric_load),
        .test_enable (scan_en),
        .gated_clk   (metric_clk)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rpt_valid <= 1'b0;
            rpt_cp_valid <= 1'b0;
        end else begin
            rpt_valid <= report_load;
            rpt_cp_valid <= metric_load;
        end
    end

    // Pilot report
    always_ff @(posedge report_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rpt_phase <= '0;
            rpt_slope <= '0;
            rpt_power <= '0;
            rpt_count <= '0;
            rpt_flags <= '0;
        end else begin
            rpt_phase <= rep_phase;
            rpt_slope <= rep_slope;
            rpt_power <= rep_power;
            rpt_count <= rep_count;
            rpt_flags <= rep_flags;
        end
    end

    // Correlator metric
    always_ff @(posedge metric_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rpt_cp_i <= '0;
            rpt_cp_q <= '0;
            rpt_cp_full <= 1'b0;
            rpt_cp_mark <= 1'b0;
        end else begin
            rpt_cp_i <= cp_i;
            rpt_cp_q <= cp_q;
            rpt_cp_full <= cp_full;
            rpt_cp_mark <= cp_mark;
        end
    end

endmodule
