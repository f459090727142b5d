// Branch report registers PILOT_COUNT and REPORTS.
// Each branch's report valid and pilot count land in registers beside its report pins: the count
// of the last report, and the reports since reset, wrapping. Both addresses read as zero in the
// register file's read value, so the fields are joined to it by an OR a bit, and the read data
// register takes the whole word from one core cycle.
module report_registers (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  rpt_valid,
    input  logic [31:0] rpt_count_all,
    input  logic [7:0]  held_address,
    input  logic [31:0] register_value,
    output logic [31:0] read_value
);

    localparam int BRANCHES = 4;
    localparam logic [7:0] ADDRESS_PILOT_COUNT = 8'h11;
    localparam logic [7:0] ADDRESS_REPORTS = 8'h12;

    logic [31:0] pilot_count;
    logic [31:0] report_count;
    logic [31:0] report_value;

    for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
        logic count_clk;
        logic total_clk;

        // One gate for each eight flip-flops, which is the fanout that the kit allows a clock
        // net. The gates stay open during reset, as the register file's do.
        clock_gate u_count_gate (
            .clk         (clk_core),
            .enable      (rpt_valid[b] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        clock_gate u_total_gate (
            .clk         (clk_core),
            .enable      (rpt_valid[b] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (total_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                pilot_count[8*b +: 8] <= 8'd0;
            end else begin
                pilot_count[8*b +: 8] <= rpt_count_all[8*b +: 8];
            end
        end

        always_ff @(posedge total_clk or negedge rst_n) begin
            if (!rst_n) begin
                report_count[8*b +: 8] <= 8'd0;
            end else begin
                report_count[8*b +: 8] <= report_count[8*b +: 8] + 8'd1;
            end
        end
    end

    // Read
    always_comb begin
        case (held_address)
            ADDRESS_PILOT_COUNT: report_value = pilot_count;
            ADDRESS_REPORTS: report_value = report_count;
            default: report_value = 32'd0;
        endcase
    end

    read_join u_read_join (
        .register_value (register_value),
        .report_value   (report_value),
        .read_value     (read_value)
    );

endmodule
