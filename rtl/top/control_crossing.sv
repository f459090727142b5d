// clk_core registers between the loops and peak search on one side and clk_qtr on the other.
// Registers that clk_qtr reads load only on edges that start phase 1, 2 or 3, and copies of clk_qtr
// registers load on the edge that starts phase 1, so every value crosses once with a full core
// period. A move request is held until the aligned edge on which the window counter takes it.
module control_crossing (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  phase_now,
    input  logic [1:0]  phase_next,
    input  logic [31:0] nco_freq,
    input  logic [31:0] rate_offset,
    input  logic [17:0] ref_step,
    input  logic        move_req,
    input  logic [13:0] move_d,
    input  logic [1:0]  shadow_fft_mode,
    input  logic [1:0]  shadow_guard,
    input  logic [2:0]  shadow_cp_shift,
    input  logic [13:0] shadow_k0,
    input  logic [12:0] shadow_last_index,
    input  logic        shadow_changed,
    input  logic        moved_start,
    output logic [31:0] freq_cross,
    output logic [31:0] rate_cross,
    output logic [17:0] ref_cross,
    output logic        move_valid,
    output logic [13:0] move_distance,
    output logic [1:0]  fft_mode,
    output logic [1:0]  guard,
    output logic [2:0]  cp_shift,
    output logic [13:0] k0,
    output logic [12:0] last_index,
    output logic        mode_changed,
    output logic        window_moved
);

    logic        quiet_edge;
    logic        sample_edge;
    logic        cross_clk;
    logic        move_waiting;
    logic [13:0] move_staged;
    logic        move_taken;
    logic        move_load;

    assign quiet_edge = (phase_next != 2'd0);
    assign sample_edge = (phase_next == 2'd1);

    // Loop and reference words, with the gate open during reset so that the reset value also
    // arrives on a clock edge
    clock_gate u_cross_gate (
        .clk         (clk_core),
        .enable      (quiet_edge | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cross_clk)
    );

    always_ff @(posedge cross_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_cross <= 32'd0;
            rate_cross <= 32'd0;
            ref_cross <= 18'd0;
        end else begin
            freq_cross <= nco_freq;
            rate_cross <= rate_offset;
            ref_cross <= ref_step;
        end
    end

    // Move request: staged on any edge, offered from a quiet edge, taken on the next aligned edge
    assign move_taken = move_valid & (phase_now == 2'd0);
    assign move_load = quiet_edge & move_waiting & (~move_valid | move_taken);

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            move_waiting <= 1'b0;
            move_staged <= 14'd0;
            move_valid <= 1'b0;
            move_distance <= 14'd0;
        end else begin
            if (move_req) begin
                move_waiting <= 1'b1;
                move_staged <= move_d;
            end else if (move_load) begin
                move_waiting <= 1'b0;
            end
            if (move_load) begin
                move_valid <= 1'b1;
                move_distance <= move_staged;
            end else if (move_taken) begin
                move_valid <= 1'b0;
            end
        end
    end

    // Copy of the window's configuration shadow for the peak search and the partitions' conf
    // pins, and the moved window starts
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            fft_mode <= 2'd0;
            guard <= 2'd0;
            cp_shift <= 3'd4;
            k0 <= 14'd1704;
            last_index <= 13'd1704;
            mode_changed <= 1'b0;
            window_moved <= 1'b0;
        end else begin
            if (sample_edge) begin
                fft_mode <= shadow_fft_mode;
                guard <= shadow_guard;
                cp_shift <= shadow_cp_shift;
                k0 <= shadow_k0;
                last_index <= shadow_last_index;
            end
            mode_changed <= sample_edge & shadow_changed;
            window_moved <= sample_edge & moved_start;
        end
    end

endmodule
