// FFT window placement from the four correlator metrics.
// Each kept sample gets a magnitude metric summed over the branches, and the first largest one of
// a frame (mark to mark) is kept with its index and its complex sum. A frame in which every sample
// is full in all branches is complete; at its end the index becomes a wrapped offset from the
// expected peak, the sum goes through the CORDIC for the combined CP angle and the reference step,
// and the hysteresis rule decides on a move.
module peak_search (
    input  logic               clk_core,
    input  logic               rst_core_n,
    input  logic [3:0]         cp_valid,
    input  logic [79:0]        cp_i_all,
    input  logic [79:0]        cp_q_all,
    input  logic [3:0]         cp_full,
    input  logic [3:0]         cp_mark,
    input  logic [1:0]         fft_mode,
    input  logic [1:0]         guard,
    input  logic [11:0]        backoff,
    input  logic               hold_window,
    input  logic               mode_changed,
    output logic               move_req,
    output logic signed [13:0] move_d,
    output logic signed [17:0] ref_step,
    output logic        [15:0] cp_angle,
    output logic        [15:0] frame_d,
    output logic               window_set
);

    localparam int BRANCHES = 4;
    localparam int INDEX_WIDTH = 15;

    // Landing registers. The metric streams cross up to 1.5 mm from the partitions, so they
    // are registered as they arrive, without an enable, and the arithmetic starts after them.
    logic [BRANCHES-1:0] landed_valid;
    logic [BRANCHES-1:0] landed_full;
    logic [BRANCHES-1:0] landed_mark;
    logic signed [19:0]  landed_i [BRANCHES];
    logic signed [19:0]  landed_q [BRANCHES];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            landed_valid <= '0;
        end else begin
            landed_valid <= cp_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        landed_full <= cp_full;
        landed_mark <= cp_mark;
        for (int b = 0; b < BRANCHES; b++) begin
            landed_i[b] <= cp_i_all[20*b +: 20];
            landed_q[b] <= cp_q_all[20*b +: 20];
        end
    end

    // The partitions hold their metric outputs from one valid to the next, and kept samples are
    // at least eight core cycles apart, so one metric unit takes the branches in turn straight
    // from the landing registers. A branch is first picked into a register next to the unit, so
    // that the wire from the landing registers and the arithmetic fall in different cycles.
    logic                sample_mark;
    logic                sample_full;
    logic [BRANCHES-1:0] turn;
    logic [BRANCHES-1:0] added;
    logic                total_valid;
    logic signed [19:0]  picked_i;
    logic signed [19:0]  picked_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            turn <= '0;
            added <= '0;
            total_valid <= 1'b0;
        end else begin
            turn <= {turn[BRANCHES-2:0], |landed_valid};
            added <= turn;
            total_valid <= added[BRANCHES-1];
        end
    end

    always_ff @(posedge clk_core) begin
        if (|landed_valid) begin
            sample_mark <= |(landed_valid & landed_mark);
            sample_full <= &landed_full;
            picked_i <= landed_i[0];
            picked_q <= landed_q[0];
        end
        for (int b = 1; b < BRANCHES; b++) begin
            if (turn[b-1]) begin
                picked_i <= landed_i[b];
                picked_q <= landed_q[b];
            end
        end
    end

    // Branch metric and the complex sum
    logic [19:0] turn_metric;

    always_comb begin
        logic [19:0] magnitude_i;
        logic [19:0] magnitude_q;
        magnitude_i = picked_i[19] ? 20'(-picked_i) : 20'(picked_i);
        magnitude_q = picked_q[19] ? 20'(-picked_q) : 20'(picked_q);
        if (magnitude_i > magnitude_q) begin
            turn_metric = magnitude_i + (magnitude_q >> 1);
        end else begin
            turn_metric = magnitude_q + (magnitude_i >> 1);
        end
    end

    logic [19:0]        branch_metric;
    logic [21:0]        total_metric;
    logic signed [21:0] total_i;
    logic signed [21:0] total_q;

    always_ff @(posedge clk_core) begin
        if (|turn) begin
            branch_metric <= turn_metric;
            total_i <= (turn[0] ? 22'sd0 : total_i) + 22'(picked_i);
            total_q <= (turn[0] ? 22'sd0 : total_q) + 22'(picked_q);
        end
        if (|added) begin
            total_metric <= (added[0] ? 22'd0 : total_metric) + 22'(branch_metric);
        end
    end

    // Frame: the first largest metric, and whether every sample is full in all branches
    logic                   in_frame;
    logic                   complete;
    logic                   discard;
    logic [INDEX_WIDTH-1:0] index;
    logic [21:0]            best_metric;
    logic [INDEX_WIDTH-1:0] best_index;
    logic signed [21:0]     best_i;
    logic signed [21:0]     best_q;
    logic                   frame_end;
    logic                   frame_closed;
    logic [INDEX_WIDTH-1:0] closed_index;
    logic signed [21:0]     closed_i;
    logic signed [21:0]     closed_q;

    // A mode change discards the frame that is open, since its samples and its end belong to
    // different modes; the next mark starts a clean frame.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_frame <= 1'b0;
            complete <= 1'b0;
            discard <= 1'b0;
            index <= '0;
            frame_end <= 1'b0;
            frame_closed <= 1'b0;
        end else begin
            frame_end <= 1'b0;
            frame_closed <= 1'b0;
            if (total_valid && sample_mark) begin
                frame_end <= in_frame && !discard && !mode_changed;
                frame_closed <= in_frame && complete && !discard && !mode_changed;
                in_frame <= 1'b1;
                complete <= sample_full;
                discard <= 1'b0;
                index <= INDEX_WIDTH'(1);
            end else begin
                if (total_valid && in_frame) begin
                    complete <= complete && sample_full;
                    if (index != {INDEX_WIDTH{1'b1}}) begin
                        index <= index + INDEX_WIDTH'(1);
                    end
                end
                if (mode_changed) begin
                    discard <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (total_valid && sample_mark) begin
            closed_index <= best_index;
            closed_i <= best_i;
            closed_q <= best_q;
            best_metric <= total_metric;
            best_index <= '0;
            best_i <= total_i;
            best_q <= total_q;
        end else if (total_valid && in_frame && total_metric > best_metric) begin
            best_metric <= total_metric;
            best_index <= index;
            best_i <= total_i;
            best_q <= total_q;
        end
    end

    // Frame end: the offset before wrapping
    logic [13:0] useful_length;
    logic [11:0] guard_length;
    logic [13:0] symbol_length;
    logic [17:0] offset_start;

    always_comb begin
        case (fft_mode)
            2'd0:    useful_length = 14'd2048;
            2'd1:    useful_length = 14'd4096;
            default: useful_length = 14'd8192;
        endcase
    end

    assign guard_length = 12'(useful_length >> (3'd5 - 3'(guard)));
    assign symbol_length = useful_length + 14'(guard_length);

    // Offset d = j - (N - 1) - BACKOFF, wrapped into [-G, N). Adding G and 4 (N + G) makes the
    // value positive, and five conditional subtractions of 16, 8, 4, 2 and 1 times (N + G)
    // reduce it below N + G, since a frame is shorter than 2N + G samples.
    assign offset_start = 18'(closed_index) - 18'(useful_length) + 18'd1 - 18'(backoff)
                        + 18'(guard_length) + (18'(symbol_length) << 2);

    logic        finish_active;
    logic        cordic_start;
    logic [17:0] offset;
    logic [2:0]  reduce_step;
    logic        offset_ready;
    logic        angle_ready;
    logic [15:0] angle;

    // Scale the sum into 12 bits for the CORDIC
    function automatic logic [4:0] bit_length(input logic [21:0] value);
        logic [4:0] length;
        length = 5'd0;
        for (int i = 0; i < 22; i++) begin
            if (value[i]) begin
                length = 5'(i + 1);
            end
        end
        return length;
    endfunction

    logic [21:0]        closed_magnitude_i;
    logic [21:0]        closed_magnitude_q;
    logic [4:0]         angle_length;
    logic [3:0]         angle_shift;
    logic [3:0]         scale_shift;
    logic signed [21:0] shifted_i;
    logic signed [21:0] shifted_q;
    logic signed [11:0] cordic_x;
    logic signed [11:0] cordic_y;

    assign closed_magnitude_i = closed_i[21] ? 22'(-closed_i) : 22'(closed_i);
    assign closed_magnitude_q = closed_q[21] ? 22'(-closed_q) : 22'(closed_q);
    assign angle_length = bit_length(closed_magnitude_i | closed_magnitude_q);
    assign angle_shift = (angle_length > 5'd11) ? 4'(angle_length - 5'd11) : 4'd0;
    assign shifted_i = closed_i >>> scale_shift;
    assign shifted_q = closed_q >>> scale_shift;

    always_ff @(posedge clk_core) begin
        if (frame_closed) begin
            scale_shift <= angle_shift;
        end
        if (cordic_start) begin
            cordic_x <= 12'(shifted_i);
            cordic_y <= 12'(shifted_q);
        end
    end

    // Combined CP angle
    logic        cordic_valid_in;
    logic        cordic_valid_out;
    logic [15:0] cordic_phase;
    logic [7:0]  cordic_magnitude;

    cordic_vector #(
        .ITERATIONS_PER_STAGE (2)
    ) u_cordic (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .valid_in  (cordic_valid_in),
        .x_in      (cordic_x),
        .y_in      (cordic_y),
        .valid_out (cordic_valid_out),
        .phase     (cordic_phase),
        .magnitude (cordic_magnitude)
    );

    // Offset reduction, one subtraction a cycle
    logic [17:0] reduce_by;
    logic        decide;

    assign reduce_by = 18'(symbol_length) << reduce_step;
    assign decide = finish_active && offset_ready && angle_ready;

    // A mode change also cancels a frame that is being finished, from the cycle after its mark
    // to its decision, since that frame belongs to the old mode.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            finish_active <= 1'b0;
            cordic_start <= 1'b0;
            cordic_valid_in <= 1'b0;
            reduce_step <= 3'd0;
            offset_ready <= 1'b0;
            angle_ready <= 1'b0;
        end else begin
            cordic_start <= frame_closed;
            cordic_valid_in <= cordic_start;
            if (mode_changed) begin
                finish_active <= 1'b0;
            end else if (frame_closed) begin
                finish_active <= 1'b1;
                reduce_step <= 3'd4;
                offset_ready <= 1'b0;
                angle_ready <= 1'b0;
            end else if (decide) begin
                finish_active <= 1'b0;
            end else if (finish_active) begin
                if (cordic_valid_out) begin
                    angle_ready <= 1'b1;
                end
                if (!offset_ready) begin
                    if (reduce_step == 3'd0) begin
                        offset_ready <= 1'b1;
                    end else begin
                        reduce_step <= reduce_step - 3'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (frame_closed) begin
            offset <= offset_start;
        end else if (finish_active && !offset_ready && offset >= reduce_by) begin
            offset <= offset - reduce_by;
        end
        if (cordic_valid_out) begin
            angle <= cordic_phase;
        end
    end

    // Decision. The first deciding frame after reset or a mode change places the window; later
    // ones move it when this and the previous deciding offset are both at least 2 in size and of
    // one sign. The frame after a move measures the old placement again, so it decides nothing
    // and a move leaves no previous offset.
    logic               finish_deciding;
    logic               after_move;
    logic signed [13:0] previous_d;
    logic signed [13:0] offset_final;
    logic               offset_large;
    logic               previous_large;
    logic               moving;
    logic signed [15:0] angle_signed;

    assign offset_final = 14'($signed(offset) - $signed(18'(guard_length)));
    assign offset_large = offset_final > 14'sd1 || offset_final < -14'sd1;
    assign previous_large = previous_d > 14'sd1 || previous_d < -14'sd1;
    assign angle_signed = $signed(angle);

    always_comb begin
        if (!finish_deciding || hold_window) begin
            moving = 1'b0;
        end else if (!window_set) begin
            moving = offset_final != 14'sd0;
        end else begin
            moving = offset_large && previous_large && offset_final[13] == previous_d[13];
        end
    end

    always_ff @(posedge clk_core) begin
        if (frame_closed) begin
            finish_deciding <= !after_move;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            move_req <= 1'b0;
            move_d <= '0;
            ref_step <= '0;
            cp_angle <= '0;
            frame_d <= '0;
            window_set <= 1'b0;
            after_move <= 1'b0;
            previous_d <= '0;
        end else begin
            move_req <= 1'b0;
            if (mode_changed) begin
                window_set <= 1'b0;
                after_move <= 1'b0;
                previous_d <= '0;
            end else begin
                if (frame_end) begin
                    after_move <= 1'b0;
                end
                if (decide) begin
                    ref_step <= 18'(angle_signed) + 18'(angle_signed >>> (3'd5 - 3'(guard)));
                    cp_angle <= angle;
                    frame_d <= 16'(offset_final);
                    if (finish_deciding) begin
                        previous_d <= moving ? 14'sd0 : offset_final;
                    end
                    if (finish_deciding && !hold_window) begin
                        window_set <= 1'b1;
                    end
                    if (moving) begin
                        move_req <= 1'b1;
                        move_d <= offset_final;
                        after_move <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
