// Cyclic-prefix correlator: moving sum over G of r(n) conj(r(n - N)) on 4-bit samples.
// Kept samples are quantized and shifted, eight at a time, into a write buffer whose word goes to
// a 12,288-slot circular delay line in three 512x64 SRAMs. Once a word is written, the words that
// the three delayed streams (n - N, n - G, n - N - G) need two groups later are fetched into
// staging registers, and they move to shift registers at the group boundary. The fill count adds
// a term only from n = N and removes it only from n = N + G, so the sum is exact after any clear.
module cp_correlator (
    input  logic        clk_half,
    input  logic        rst_half_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    input  logic        in_keep,
    input  logic        in_start,
    input  logic        in_flag,
    input  logic [1:0]  shadow_fft_mode,
    input  logic [1:0]  shadow_guard,
    input  logic [2:0]  shadow_cp_shift,
    input  logic        clear,
    output logic        cp_valid,
    output logic [19:0] cp_i,
    output logic [19:0] cp_q,
    output logic        cp_full,
    output logic        cp_mark
);

    localparam logic [13:0] LAST_SLOT = 14'd12287;
    localparam logic [13:0] FILL_LIMIT = 14'd16383;
    localparam int STREAMS = 3;

    // Capture from the core domain
    // The derotator's output registers change only on edges where clk_half does not rise, so
    // these load on every edge with no select logic in the crossing.
    logic        valid_capture;
    logic [11:0] i_capture;
    logic [11:0] q_capture;
    logic        keep_capture;
    logic        start_capture;
    logic        flag_capture;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            valid_capture <= 1'b0;
        end else begin
            valid_capture <= in_valid;
        end
    end

    always_ff @(posedge clk_half) begin
        i_capture <= in_i;
        q_capture <= in_q;
        keep_capture <= in_keep;
        start_capture <= in_start;
        flag_capture <= in_flag;
    end

    // Kept sample, waiting one cycle for the shadow to load at a window start
    logic        take_hold;
    logic        take_hold_load;
    logic        hold_clk;
    logic [11:0] i_hold;
    logic [11:0] q_hold;
    logic        start_hold;
    logic        flag_hold;

    assign take_hold_load = valid_capture && keep_capture;

    clock_gate u_hold_gate (
        .clk         (clk_half),
        .enable      (take_hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            take_hold <= 1'b0;
        end else begin
            take_hold <= take_hold_load;
        end
    end

    always_ff @(posedge hold_clk) begin
        i_hold <= i_capture;
        q_hold <= q_capture;
        start_hold <= start_capture;
        flag_hold <= flag_capture;
    end

    // Mode lengths, in samples and in eight-sample groups
    logic [13:0] useful_length;
    logic [13:0] guard_length;
    logic [13:0] symbol_length;
    logic [10:0] useful_groups;
    logic [10:0] guard_groups;
    logic [10:0] symbol_groups;

    always_comb begin
        case (shadow_fft_mode)
            2'd0:    useful_length = 14'd2048;
            2'd1:    useful_length = 14'd4096;
            default: useful_length = 14'd8192;
        endcase
    end

    assign guard_length = useful_length >> (3'd5 - 3'(shadow_guard));
    assign symbol_length = useful_length + guard_length;
    assign useful_groups = useful_length[13:3];
    assign guard_groups = guard_length[13:3];
    assign symbol_groups = symbol_length[13:3];

    // Quantizer
    function automatic logic [3:0] quantize(input logic [11:0] value, input logic [2:0] cp_shift);
        logic [3:0]         shift;
        logic signed [12:0] rounded;
        logic signed [12:0] shifted;
        shift = 4'd4 + 4'(cp_shift);
        rounded = 13'(signed'(value)) + (13'sd1 <<< (shift - 4'd1));
        shifted = rounded >>> shift;
        if (shifted > 13'sd7) begin
            return 4'd7;
        end else if (shifted < -13'sd8) begin
            return 4'b1000;
        end else begin
            return shifted[3:0];
        end
    endfunction

    logic [7:0] sample_quantized;

    assign sample_quantized = flag_hold ? 8'd0 : {quantize(i_hold, shadow_cp_shift), quantize(q_hold, shadow_cp_shift)};

    // Fill count and delay-line slot
    logic [13:0] fill_count;
    logic [13:0] sample_number;
    logic [13:0] fill_start;
    logic [13:0] slot;
    logic        group_complete;

    assign fill_start = clear ? 14'd0 : fill_count;
    assign sample_number = fill_start;
    assign group_complete = take_hold && (slot[2:0] == 3'd7);

    // The count changes only with a kept sample, so a clear held over several cycles, as through
    // the reset drain, numbers the last sample taken under it 0 and the next one 1.
    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            fill_count <= 14'd0;
            slot <= 14'd0;
        end else if (take_hold) begin
            fill_count <= (fill_start == FILL_LIMIT) ? FILL_LIMIT : fill_start + 14'd1;
            slot <= (slot == LAST_SLOT) ? 14'd0 : slot + 14'd1;
        end
    end

    // Newest sample enters the top byte, so a full word holds slot 8g + k in byte k
    logic [63:0] write_buffer;
    logic        buffer_clk;

    clock_gate u_buffer_gate (
        .clk         (clk_half),
        .enable      (take_hold),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        write_buffer <= {sample_quantized, write_buffer[63:8]};
    end

    // Term enables for the sample now in the write buffer's top byte
    logic take_term;
    logic add_term;
    logic subtract_term;
    logic full_term;
    logic start_term;
    logic clear_term;
    logic last_in_group;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            take_term <= 1'b0;
            add_term <= 1'b0;
            subtract_term <= 1'b0;
            full_term <= 1'b0;
            start_term <= 1'b0;
            clear_term <= 1'b0;
            last_in_group <= 1'b0;
        end else begin
            take_term <= take_hold;
            add_term <= sample_number >= useful_length;
            subtract_term <= sample_number >= symbol_length;
            full_term <= sample_number >= symbol_length - 14'd1;
            start_term <= start_hold;
            clear_term <= clear;
            last_in_group <= slot[2:0] == 3'd7;
        end
    end

    // Delay-line access sequence: write the finished group, then fetch the three stream words
    // for the group after next
    logic [2:0]  sequence_step;
    logic [10:0] fetch_base;
    logic [11:0] fetch_offset;
    logic [11:0] fetch_difference;
    logic [10:0] fetch_group;
    logic        command_valid;
    logic        command_write;
    logic [10:0] command_group;
    logic [1:0]  command_stream;

    always_comb begin
        case (sequence_step)
            3'd1:    fetch_offset = {1'b0, useful_groups};
            3'd2:    fetch_offset = {1'b0, guard_groups};
            default: fetch_offset = {1'b0, symbol_groups};
        endcase
    end

    assign fetch_difference = {1'b0, fetch_base} + 12'd2 - fetch_offset;
    assign fetch_group = fetch_difference[11] ? 11'(fetch_difference + 12'd1536) : fetch_difference[10:0];

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            sequence_step <= 3'd0;
            fetch_base <= 11'd0;
            command_valid <= 1'b0;
            command_write <= 1'b0;
            command_group <= 11'd0;
            command_stream <= 2'd0;
        end else begin
            if (group_complete) begin
                sequence_step <= 3'd1;
                fetch_base <= slot[13:3];
                command_valid <= 1'b1;
                command_write <= 1'b1;
                command_group <= slot[13:3];
            end else if (sequence_step != 3'd0) begin
                sequence_step <= (sequence_step == 3'd3) ? 3'd0 : sequence_step + 3'd1;
                command_valid <= 1'b1;
                command_write <= 1'b0;
                command_group <= fetch_group;
                command_stream <= 2'(sequence_step - 3'd1);
            end else begin
                command_valid <= 1'b0;
                command_write <= 1'b0;
            end
        end
    end

    // Delay-line SRAMs, each with its read data registered before any logic
    logic        read_tag_valid;
    logic [1:0]  read_tag_sram;
    logic [1:0]  read_tag_stream;
    logic        stage_tag_valid;
    logic [1:0]  stage_tag_sram;
    logic [1:0]  stage_tag_stream;

    for (genvar k = 0; k < STREAMS; k++) begin : g_sram
        logic        sram_enable;
        logic [63:0] rdata;
        logic [63:0] data;
        logic        data_load;
        logic        data_clk;

        assign sram_enable = command_valid && (command_group[10:9] == 2'(k));
        assign data_load = read_tag_valid && (read_tag_sram == 2'(k));

        sram_512x64 u_sram (
            .clk    (clk_half),
            .enable (sram_enable),
            .write  (command_write),
            .addr   (command_group[8:0]),
            .wdata  (write_buffer),
            .wmask  ({64{1'b1}}),
            .rdata  (rdata)
        );

        clock_gate u_data_gate (
            .clk         (clk_half),
            .enable      (data_load),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data <= rdata;
        end
    end

    logic [63:0] staged_data;

    always_comb begin
        case (stage_tag_sram)
            2'd0:    staged_data = g_sram[0].data;
            2'd1:    staged_data = g_sram[1].data;
            default: staged_data = g_sram[2].data;
        endcase
    end

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            read_tag_valid <= 1'b0;
            read_tag_sram <= 2'd0;
            read_tag_stream <= 2'd0;
            stage_tag_valid <= 1'b0;
            stage_tag_sram <= 2'd0;
            stage_tag_stream <= 2'd0;
        end else begin
            read_tag_valid <= command_valid && !command_write;
            read_tag_sram <= command_group[10:9];
            read_tag_stream <= command_stream;
            stage_tag_valid <= read_tag_valid;
            stage_tag_sram <= read_tag_sram;
            stage_tag_stream <= read_tag_stream;
        end
    end

    // Stream words: staged for the next group, shifted one sample a step in the present one
    logic stream_clk;

    clock_gate u_stream_gate (
        .clk         (clk_half),
        .enable      (take_term),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        logic        next_load;
        logic        next_clk;
        logic [63:0] next_word;
        logic [63:0] word;

        assign next_load = stage_tag_valid && (stage_tag_stream == 2'(s));

        clock_gate u_next_gate (
            .clk         (clk_half),
            .enable      (next_load),
            .test_enable (scan_en),
            .gated_clk   (next_clk)
        );

        always_ff @(posedge next_clk) begin
            next_word <= staged_data;
        end

        always_ff @(posedge stream_clk) begin
            word <= last_in_group ? next_word : {8'd0, word[63:8]};
        end
    end

    // Products r(n) conj(r(n - N)) and r(n - G) conj(r(n - N - G))
    logic signed [3:0] now_i;
    logic signed [3:0] now_q;
    logic signed [3:0] useful_i;
    logic signed [3:0] useful_q;
    logic signed [3:0] guard_i;
    logic signed [3:0] guard_q;
    logic signed [3:0] symbol_i;
    logic signed [3:0] symbol_q;
    logic signed [8:0] added_i;
    logic signed [8:0] added_q;
    logic signed [8:0] removed_i;
    logic signed [8:0] removed_q;
    logic signed [9:0] term_i;
    logic signed [9:0] term_q;

    assign now_i = write_buffer[63:60];
    assign now_q = write_buffer[59:56];
    assign useful_i = g_stream[0].word[7:4];
    assign useful_q = g_stream[0].word[3:0];
    assign guard_i = g_stream[1].word[7:4];
    assign guard_q = g_stream[1].word[3:0];
    assign symbol_i = g_stream[2].word[7:4];
    assign symbol_q = g_stream[2].word[3:0];

    logic signed [7:0] product_ac;
    logic signed [7:0] product_bd;
    logic signed [7:0] product_bc;
    logic signed [7:0] product_ad;
    logic signed [7:0] product_eg;
    logic signed [7:0] product_fh;
    logic signed [7:0] product_fg;
    logic signed [7:0] product_eh;

    assign product_ac = now_i * useful_i;
    assign product_bd = now_q * useful_q;
    assign product_bc = now_q * useful_i;
    assign product_ad = now_i * useful_q;
    assign product_eg = guard_i * symbol_i;
    assign product_fh = guard_q * symbol_q;
    assign product_fg = guard_q * symbol_i;
    assign product_eh = guard_i * symbol_q;

    assign added_i = 9'(product_ac) + 9'(product_bd);
    assign added_q = 9'(product_bc) - 9'(product_ad);
    assign removed_i = 9'(product_eg) + 9'(product_fh);
    assign removed_q = 9'(product_fg) - 9'(product_eh);

    logic signed [9:0] term_next_i;
    logic signed [9:0] term_next_q;

    assign term_next_i = (add_term ? 10'(added_i) : 10'sd0) - (subtract_term ? 10'(removed_i) : 10'sd0);
    assign term_next_q = (add_term ? 10'(added_q) : 10'sd0) - (subtract_term ? 10'(removed_q) : 10'sd0);

    logic take_sum;
    logic full_sum;
    logic start_sum;
    logic clear_sum;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            take_sum <= 1'b0;
            clear_sum <= 1'b0;
        end else begin
            take_sum <= take_term;
            clear_sum <= clear_term;
        end
    end

    always_ff @(posedge stream_clk) begin
        term_i <= term_next_i;
        term_q <= term_next_q;
        full_sum <= full_term;
        start_sum <= start_term;
    end

    // Moving sum, which is also the metric output
    logic sum_load;
    logic sum_clk;

    assign sum_load = take_sum || clear_sum;

    clock_gate u_sum_gate (
        .clk         (clk_half),
        .enable      (sum_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            cp_valid <= 1'b0;
        end else begin
            cp_valid <= take_sum;
        end
    end

    always_ff @(posedge sum_clk or negedge rst_half_n) begin
        if (!rst_half_n) begin
            cp_i <= 20'd0;
            cp_q <= 20'd0;
            cp_full <= 1'b0;
            cp_mark <= 1'b0;
        end else begin
            cp_i <= (clear_sum ? 20'd0 : cp_i) + (take_sum ? 20'(term_i) : 20'd0);
            cp_q <= (clear_sum ? 20'd0 : cp_q) + (take_sum ? 20'(term_q) : 20'd0);
            cp_full <= take_sum && full_sum;
            cp_mark <= take_sum && start_sum;
        end
    end

endmodule
