// Divide-by-2 and divide-by-4 clocks at the root of clk_core.
// The state (h, q) steps through (1,1), (0,1), (1,0), (0,0) and leaves (0,0) only on an aligned
// edge: the edge that samples sync_pulse high, or the fourth edge after the last aligned one. A sync
// that finds the divider out of phase therefore stretches the low phase and never shortens a cycle,
// and after reset both clocks stay low until the first sync. Kit buffers drive the divided clocks,
// and in shift mode a clock mux behind each buffer passes clk_core.
module clock_divider (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       sync_pulse,
    input  logic       scan_mode,
    output logic       clk_half,
    output logic       clk_qtr,
    output logic [1:0] state,
    output logic       resync
);

    logic       half_state;
    logic       quarter_state;
    logic [1:0] align_count;
    logic       locked;
    logic       aligned_edge;
    logic       advance;
    logic       half_buffered;
    logic       quarter_buffered;

    // Aligned edge and stepping
    assign aligned_edge = sync_pulse | (locked & (align_count == 2'd3));
    assign advance = half_state | quarter_state | aligned_edge;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            half_state <= 1'b0;
            quarter_state <= 1'b0;
        end else if (advance) begin
            half_state <= ~half_state;
            quarter_state <= quarter_state ^ ~half_state;
        end
    end

    // Edges since the last aligned one
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            align_count <= 2'd0;
            locked <= 1'b0;
        end else begin
            if (aligned_edge) begin
                align_count <= 2'd0;
            end else begin
                align_count <= align_count + 2'd1;
            end
            if (sync_pulse) begin
                locked <= 1'b1;
            end
        end
    end

    assign state = {half_state, quarter_state};
    assign resync = sync_pulse & (half_state | quarter_state);

    // Clock buffers carry the generated clocks; the muxes bypass the divider in shift mode
    sg13g2_buf_8 u_half_buf (
        .A (half_state),
        .X (half_buffered)
    );

    sg13g2_buf_8 u_qtr_buf (
        .A (quarter_state),
        .X (quarter_buffered)
    );

    sg13g2_mux2_1 u_half_mux (
        .A0 (half_buffered),
        .A1 (clk_core),
        .S  (scan_mode),
        .X  (clk_half)
    );

    sg13g2_mux2_1 u_qtr_mux (
        .A0 (quarter_buffered),
        .A1 (clk_core),
        .S  (scan_mode),
        .X  (clk_qtr)
    );

endmodule
