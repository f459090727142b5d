// FFT window counter and the top's configuration shadow, on clk_qtr.
// The counter numbers the resampled outputs from 0 to 2(N + G) - 1; output 0 starts a window and
// even counts are OFDM-rate samples. A move by d samples makes the running window 2(N + G + d)
// outputs long once, and the window start that ends it carries the move flag. The shadow takes
// every conf field at each window start, and its clk_core copy drives the partitions' conf pins,
// so each branch loads at a start exactly the fields that the window and the peak search use.
module window_counter (
    input  logic        clk_qtr,
    input  logic        rst_n,
    input  logic        output_next,
    input  logic        move_valid,
    input  logic [13:0] move_distance,
    input  logic [1:0]  mode_fft_mode,
    input  logic [1:0]  mode_guard,
    input  logic [2:0]  mode_cp_shift,
    input  logic [13:0] mode_k0,
    input  logic [12:0] mode_last_index,
    output logic        start_flag,
    output logic        keep_flag,
    output logic        move_flag,
    output logic [1:0]  shadow_fft_mode,
    output logic [1:0]  shadow_guard,
    output logic [2:0]  shadow_cp_shift,
    output logic [13:0] shadow_k0,
    output logic [12:0] shadow_last_index,
    output logic        shadow_changed
);

    logic [15:0]        count;
    logic               move_arrived;
    logic signed [13:0] move_length;
    logic               move_active;
    logic               moved_window;
    logic [3:0]         shadow_previous;

    logic [1:0]         size_shift;
    logic [13:0]        useful_length;
    logic [13:0]        guard_length;
    logic signed [16:0] base_last;
    logic signed [16:0] move_span;
    logic signed [16:0] window_last;
    logic               window_end;
    logic               window_start;

    // N = 2048 << FFT_MODE (3 is taken as 8K), G = N >> (5 - GUARD)
    assign size_shift = (shadow_fft_mode == 2'd3) ? 2'd2 : shadow_fft_mode;
    assign useful_length = 14'd2048 << size_shift;
    assign guard_length = useful_length >> (3'd5 - {1'b0, shadow_guard});

    // Last count of the running window, 2(N + G + d) - 1 while a move applies
    assign base_last = $signed({2'b00, useful_length, 1'b0}) + $signed({2'b00, guard_length, 1'b0}) - 17'sd1;
    assign move_span = move_active ? $signed({{2{move_length[13]}}, move_length, 1'b0}) : 17'sd0;
    assign window_last = base_last + move_span;

    assign window_end = ($signed({1'b0, count}) >= window_last);
    assign window_start = (count == 16'd0);

    // Move requests
    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            move_arrived <= 1'b0;
            move_length <= 14'sd0;
        end else begin
            move_arrived <= move_valid;
            if (move_valid) begin
                move_length <= move_distance;
            end
        end
    end

    // Count the outputs
    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
            move_active <= 1'b0;
            moved_window <= 1'b0;
            start_flag <= 1'b0;
            keep_flag <= 1'b0;
            move_flag <= 1'b0;
        end else begin
            start_flag <= output_next & window_start;
            keep_flag <= output_next & ~count[0];
            move_flag <= output_next & window_start & moved_window;
            if (output_next && window_end) begin
                count <= 16'd0;
                moved_window <= move_active;
                move_active <= move_arrived;
            end else begin
                if (output_next) begin
                    count <= count + 16'd1;
                end
                move_active <= move_active | move_arrived;
            end
        end
    end

    // Configuration shadow, loaded at the window start. The fields come from clk_core registers
    // that change only on edges that start phase 1 or 3, so they are taken before any logic but
    // the load select. Reset values are the register file's.
    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            shadow_fft_mode <= 2'd0;
            shadow_guard <= 2'd0;
            shadow_cp_shift <= 3'd4;
            shadow_k0 <= 14'd1704;
            shadow_last_index <= 13'd1704;
        end else if (output_next && window_start) begin
            shadow_fft_mode <= mode_fft_mode;
            shadow_guard <= mode_guard;
            shadow_cp_shift <= mode_cp_shift;
            shadow_k0 <= mode_k0;
            shadow_last_index <= mode_last_index;
        end
    end

    // Mode change: FFT_MODE or GUARD, the fields that set the window's length
    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            shadow_previous <= 4'd0;
            shadow_changed <= 1'b0;
        end else begin
            shadow_previous <= {shadow_fft_mode, shadow_guard};
            shadow_changed <= (shadow_previous != {shadow_fft_mode, shadow_guard});
        end
    end

endmodule
