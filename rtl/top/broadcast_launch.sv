// Launch registers of the control broadcast, on clk_qtr.
// Each slot's accumulator and window values load here one clk_qtr cycle after the accumulators
// stepped, and every partition captures them at its pins one cycle later. The interpolation point
// mu = min(4095, (pos[31:20] x 7) >> 2) uses 7/4 as 1/R at the nominal step.
module broadcast_launch (
    input  logic        clk_qtr,
    input  logic        rst_n,
    input  logic        output_here,
    input  logic [31:0] position,
    input  logic [31:0] nco_phase,
    input  logic [15:0] freq_word,
    input  logic        start_flag,
    input  logic        keep_flag,
    input  logic        move_flag,
    input  logic [17:0] ref_cross,
    output logic        ctl_strobe,
    output logic [11:0] ctl_mu,
    output logic [15:0] ctl_phase,
    output logic [15:0] ctl_freq,
    output logic        ctl_keep,
    output logic        ctl_start,
    output logic        ctl_move,
    output logic [17:0] ctl_ref
);

    logic [14:0] mu_product;
    logic [12:0] mu_scaled;
    logic [11:0] mu_limited;

    assign mu_product = {3'd0, position[31:20]} * 15'd7;
    assign mu_scaled = mu_product[14:2];
    assign mu_limited = mu_scaled[12] ? 12'd4095 : mu_scaled[11:0];

    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            ctl_strobe <= 1'b0;
            ctl_mu <= 12'd0;
            ctl_phase <= 16'd0;
            ctl_freq <= 16'd0;
            ctl_keep <= 1'b0;
            ctl_start <= 1'b0;
            ctl_move <= 1'b0;
            ctl_ref <= 18'd0;
        end else begin
            ctl_strobe <= output_here;
            ctl_mu <= mu_limited;
            ctl_phase <= nco_phase[31:16];
            ctl_freq <= freq_word;
            ctl_keep <= keep_flag;
            ctl_start <= start_flag;
            ctl_move <= move_flag;
            ctl_ref <= ref_cross;
        end
    end

endmodule
