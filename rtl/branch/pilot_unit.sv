// Pilot unit: phase step of every continual pilot against the previous symbol, summed per symbol.
// Each pilot is numbered within its symbol as it arrives, and the CORDIC turns it into a phase and
// a magnitude while the same ordinal of the previous symbol is read from the other SRAM bank.
// Phases are written back two to a word through a short queue, because reads take priority. The
// unwrapped step u, the weighted step (2k - k0) u and the power m^2 are summed, and a symbol is
// reported when its last pilot arrives or when a pilot's index is not above the one before.
module pilot_unit (
    input  logic        clk_half,
    input  logic        rst_half_n,
    input  logic        scan_en,
    input  logic        pil_valid,
    input  logic [12:0] pil_index,
    input  logic [11:0] pil_i,
    input  logic [11:0] pil_q,
    input  logic        start_push,
    input  logic        start_move,
    input  logic [17:0] start_ref,
    input  logic [13:0] shadow_k0,
    input  logic [12:0] shadow_last_index,
    input  logic        clear,
    output logic        rep_valid,
    output logic [25:0] rep_phase,
    output logic [40:0] rep_slope,
    output logic [23:0] rep_power,
    output logic [7:0]  rep_count,
    output logic [3:0]  rep_flags
);

    // Five iterations a stage give three stages, and the SRAM read is issued so that its data
    // arrive with the CORDIC result. The side pipeline needs at least three stages for that.
    localparam int ITERATIONS_PER_STAGE = 5;
    localparam int CORDIC_LATENCY = (14 + ITERATIONS_PER_STAGE - 1) / ITERATIONS_PER_STAGE;
    localparam int REFERENCE_DEPTH = 5;
    localparam int WRITE_DEPTH = 4;

    // Port registers
    logic        pilot_valid;
    logic [12:0] pilot_index;
    logic [11:0] pilot_i;
    logic [11:0] pilot_q;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            pilot_valid <= 1'b0;
        end else begin
            pilot_valid <= pil_valid;
        end
    end

    always_ff @(posedge clk_half) begin
        pilot_index <= pil_index;
        pilot_i <= pil_i;
        pilot_q <= pil_q;
    end

    // CORDIC
    logic [15:0] cordic_phase;
    logic [7:0]  cordic_magnitude;

    cordic_vector #(.ITERATIONS_PER_STAGE(ITERATIONS_PER_STAGE)) u_cordic (
        .clk       (clk_half),
        .rst_n     (rst_half_n),
        .valid_in  (pilot_valid),
        .x_in      (pilot_i),
        .y_in      (pilot_q),
        .valid_out (),
        .phase     (cordic_phase),
        .magnitude (cordic_magnitude)
    );

    // Symbol bookkeeping state
    logic        symbol_open;
    logic [12:0] previous_index;
    logic [9:0]  ordinal_count;
    logic        bank;
    logic [1:0]  bank_valid;
    logic [7:0]  symbol_count;
    logic [15:0] symbol_checksum;
    logic        symbol_prefix_matched;
    logic [7:0]  complete_count;
    logic [15:0] complete_checksum;
    logic [15:0] previous_checksum;
    logic        symbol_has_entry;
    logic        symbol_moved;
    logic [17:0] symbol_ref;
    logic [9:0]  reached_count [2];

    // Reference queue
    logic [18:0] queue_entry [REFERENCE_DEPTH];
    logic [2:0]  queue_count;
    logic        queue_overflow;
    logic        queue_full_push;

    // Present pilot against the open symbol
    logic        close_before;
    logic        close_after;
    logic        start_new;
    logic [8:0]  ordinal;
    logic        pilot_bank;
    logic [7:0]  count_with_pilot;
    logic [15:0] checksum_with_pilot;
    logic        pop_before;
    logic        new_has_entry;
    logic [18:0] new_entry;
    logic        pilot_has_entry;
    logic        pilot_moved;
    logic [17:0] pilot_ref;

    assign close_before = pilot_valid && symbol_open && (pilot_index <= previous_index);
    assign close_after = pilot_valid && (pilot_index == shadow_last_index);
    assign start_new = !symbol_open || close_before;
    assign ordinal = start_new ? 9'd0 : ordinal_count[8:0];
    assign pilot_bank = bank ^ close_before;
    assign count_with_pilot = (start_new ? 8'd0 : symbol_count) + 8'd1;
    assign checksum_with_pilot = (start_new ? 16'd0 : symbol_checksum) + 16'(pilot_index);

    // A pilot takes a previous phase only at an ordinal that the last symbol closed in the other
    // bank has written. Any other word holds a symbol from further back or the power-up contents,
    // and its step counts as zero. A pilot that closes the open symbol reads that symbol's bank,
    // whose count and checksum are only loaded at this edge.
    logic [9:0]  other_reached;
    logic [15:0] other_checksum;
    logic        previous_written;
    logic        prefix_end;
    logic        prefix_matched_with_pilot;

    assign other_reached = clear ? 10'd0 : (close_before ? ordinal_count : reached_count[!bank]);
    assign other_checksum = close_before ? symbol_checksum : previous_checksum;
    assign previous_written = {1'b0, ordinal} < other_reached;

    // The pilots compared with the other bank must be the same carriers. A symbol closed early
    // may lack any pilot, not only its last, so the open symbol's checksum at that symbol's
    // length must equal that symbol's checksum.
    assign prefix_end = ({1'b0, ordinal} + 10'd1) == other_reached;
    assign prefix_matched_with_pilot = (!start_new && symbol_prefix_matched) || (prefix_end && (checksum_with_pilot == other_checksum));

    // A symbol takes the queue's head when it opens and keeps it to its close. A pilot that
    // closes the open symbol takes the entry after that symbol's own. A symbol that opened on
    // an empty queue runs with ref 0 and pops nothing.
    assign pop_before = close_before && symbol_has_entry;
    assign new_entry = pop_before ? queue_entry[1] : queue_entry[0];
    assign new_has_entry = queue_count > 3'(pop_before);
    assign pilot_has_entry = start_new ? new_has_entry : symbol_has_entry;
    assign pilot_moved = start_new ? new_entry[18] : symbol_moved;
    assign pilot_ref = !start_new ? symbol_ref : (new_has_entry ? new_entry[17:0] : 18'd0);

    // Flags of the symbol closed before this pilot. Count and checksum are compared with the
    // last symbol that closed at its own last pilot, never with one closed early.
    logic [2:0]  flags_before;
    logic        prefix_missed_before;
    logic [1:0]  bank_valid_after_before;
    logic [2:0]  flags_after;
    logic        prefix_missed_after;

    assign prefix_missed_before = !clear && (reached_count[!bank] != 10'd0) && !symbol_prefix_matched;

    assign flags_before[0] = clear || !bank_valid[!bank];
    assign flags_before[1] = (symbol_count != complete_count) || (symbol_checksum != complete_checksum) || prefix_missed_before;
    assign flags_before[2] = !symbol_has_entry || symbol_moved || queue_overflow;

    // Flags of the symbol this pilot closes, counting the close before it
    assign bank_valid_after_before = close_before ? (bank_valid | (2'd1 << bank)) : bank_valid;
    assign prefix_missed_after = (other_reached != 10'd0) && !prefix_matched_with_pilot;

    assign flags_after[0] = clear || !bank_valid_after_before[!pilot_bank];
    assign flags_after[1] = (count_with_pilot != complete_count) || (checksum_with_pilot != complete_checksum) || prefix_missed_after;
    assign flags_after[2] = !pilot_has_entry || pilot_moved || (queue_overflow && !close_before);

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            symbol_open <= 1'b0;
            previous_index <= 13'd0;
            ordinal_count <= 10'd0;
            bank <= 1'b0;
            bank_valid <= 2'd0;
            symbol_count <= 8'd0;
            symbol_checksum <= 16'd0;
            symbol_prefix_matched <= 1'b0;
            complete_count <= 8'd0;
            complete_checksum <= 16'd0;
            previous_checksum <= 16'd0;
            symbol_has_entry <= 1'b0;
            symbol_moved <= 1'b0;
            symbol_ref <= 18'd0;
            reached_count[0] <= 10'd0;
            reached_count[1] <= 10'd0;
        end else begin
            if (pilot_valid) begin
                symbol_open <= !close_after;
                previous_index <= pilot_index;
                ordinal_count <= {1'b0, ordinal} + 10'd1;
                bank <= pilot_bank ^ close_after;
                symbol_count <= count_with_pilot;
                symbol_checksum <= checksum_with_pilot;
                symbol_prefix_matched <= prefix_matched_with_pilot;
                symbol_has_entry <= pilot_has_entry && !queue_full_push;
                symbol_moved <= pilot_moved;
                symbol_ref <= pilot_ref;
                if (close_after) begin
                    complete_count <= count_with_pilot;
                    complete_checksum <= checksum_with_pilot;
                    previous_checksum <= checksum_with_pilot;
                end else if (close_before) begin
                    previous_checksum <= symbol_checksum;
                end
            end else if (queue_full_push) begin
                symbol_has_entry <= 1'b0;
            end

            // Ordinals written per bank, set at every close
            if (clear) begin
                reached_count[0] <= 10'd0;
                reached_count[1] <= 10'd0;
            end else if (pilot_valid) begin
                if (close_before) begin
                    reached_count[bank] <= ordinal_count;
                end
                if (close_after) begin
                    reached_count[pilot_bank] <= {1'b0, ordinal} + 10'd1;
                end
            end

            if (clear) begin
                bank_valid <= 2'd0;
            end else if (pilot_valid) begin
                bank_valid <= bank_valid_after_before | (close_after ? (2'd1 << pilot_bank) : 2'd0);
            end
        end
    end

    // Reference queue: pushed at each window start, popped at each close. Under the FFT's
    // latency rule a symbol without its last pilot can still be open at the fourth following
    // push, so a push meets at most four entries. A push into a full queue, which only an FFT
    // that breaks the rule can cause, removes the oldest entry and flags the next report, so
    // the queue keeps the five latest windows. A symbol that held the removed entry keeps its
    // ref and pops nothing at its close.
    logic [1:0]  queue_pops;
    logic [2:0]  queue_remaining;
    logic [1:0]  queue_shift;
    logic [2:0]  queue_kept;
    logic [18:0] queue_shifted [REFERENCE_DEPTH];

    assign queue_pops = 2'(pop_before) + 2'(close_after && pilot_has_entry);
    assign queue_remaining = queue_count - 3'(queue_pops);
    assign queue_full_push = start_push && (queue_remaining == 3'(REFERENCE_DEPTH));
    assign queue_shift = queue_pops + 2'(queue_full_push);
    assign queue_kept = queue_remaining - 3'(queue_full_push);

    always_comb begin
        for (int e = 0; e < REFERENCE_DEPTH; e++) begin
            case (queue_shift)
                2'd1:    queue_shifted[e] = queue_entry[(e + 1) % REFERENCE_DEPTH];
                2'd2:    queue_shifted[e] = queue_entry[(e + 2) % REFERENCE_DEPTH];
                default: queue_shifted[e] = queue_entry[e];
            endcase
        end
        if (start_push) begin
            queue_shifted[queue_kept] = {start_move, start_ref};
        end
    end

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            queue_count <= 3'd0;
            queue_overflow <= 1'b0;
        end else begin
            queue_count <= queue_kept + 3'(start_push);
            queue_overflow <= queue_full_push || (queue_overflow && !close_before && !close_after);
        end
    end

    logic queue_load;
    logic queue_clk;

    assign queue_load = start_push || (queue_pops != 2'd0);

    clock_gate u_queue_gate (
        .clk         (clk_half),
        .enable      (queue_load),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        for (int e = 0; e < REFERENCE_DEPTH; e++) begin
            queue_entry[e] <= queue_shifted[e];
        end
    end

    // Side pipeline, level with the CORDIC stages
    typedef struct packed {
        logic               close_before;
        logic               close_after;
        logic [2:0]         flags_before;
        logic [2:0]         flags_after;
        logic [8:0]         ordinal;
        logic               bank;
        logic               previous_written;
        logic signed [14:0] weight;
        logic signed [17:0] ref_step;
    } side_t;

    side_t side_next;

    assign side_next.close_before = close_before;
    assign side_next.close_after = close_after;
    assign side_next.flags_before = flags_before;
    assign side_next.flags_after = flags_after;
    assign side_next.ordinal = ordinal;
    assign side_next.bank = pilot_bank;
    assign side_next.previous_written = previous_written;
    assign side_next.weight = signed'({1'b0, pilot_index, 1'b0}) - signed'({1'b0, shadow_k0});
    assign side_next.ref_step = signed'(pilot_ref);

    for (genvar stage = 1; stage <= CORDIC_LATENCY; stage++) begin : g_side
        side_t data;
        side_t data_next;
        logic  valid;
        logic  load;
        logic  data_clk;

        if (stage == 1) begin : g_first
            assign load = pilot_valid;
            assign data_next = side_next;
        end else begin : g_later
            assign load = g_side[stage - 1].valid;
            assign data_next = g_side[stage - 1].data;
        end

        clock_gate u_side_gate (
            .clk         (clk_half),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge clk_half or negedge rst_half_n) begin
            if (!rst_half_n) begin
                valid <= 1'b0;
            end else begin
                valid <= load;
            end
        end

        always_ff @(posedge data_clk) begin
            data <= data_next;
        end
    end

    // Phase SRAM: word 256 b + o/2 of bank b holds ordinals o (low half) and o + 1 (high half)
    typedef struct packed {
        logic [8:0]  address;
        logic [31:0] data;
        logic        full_word;
    } write_t;

    localparam int READ_STAGE = CORDIC_LATENCY - 2;

    logic        read_request;
    logic [8:0]  read_address;
    write_t      write_entry [WRITE_DEPTH];
    logic [2:0]  write_count;
    logic        write_issue;
    logic        sram_enable;
    logic [8:0]  sram_address;
    logic [31:0] sram_mask;
    logic [31:0] sram_rdata;

    if (READ_STAGE == 0) begin : g_read_port
        assign read_request = pilot_valid && !ordinal[0];
        assign read_address = {!pilot_bank, ordinal[8:1]};
    end else begin : g_read_side
        assign read_request = g_side[READ_STAGE].valid && !g_side[READ_STAGE].data.ordinal[0];
        assign read_address = {!g_side[READ_STAGE].data.bank, g_side[READ_STAGE].data.ordinal[8:1]};
    end

    assign write_issue = !read_request && (write_count != 3'd0);
    assign sram_enable = read_request || write_issue;
    assign sram_address = read_request ? read_address : write_entry[0].address;
    assign sram_mask = write_entry[0].full_word ? 32'hFFFF_FFFF : 32'h0000_FFFF;

    sram_512x32 u_sram (
        .clk    (clk_half),
        .enable (sram_enable),
        .write  (write_issue),
        .addr   (sram_address),
        .wdata  (write_entry[0].data),
        .wmask  (sram_mask),
        .rdata  (sram_rdata)
    );

    // Read data register, before any logic
    logic        read_done;
    logic        read_clk;
    logic [31:0] read_word;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_request;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk_half),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_word <= sram_rdata;
    end

    // Write-back pairing: an even ordinal waits for its odd partner, or goes alone as a half word.
    // A waiting half word is pushed in the first cycle without a new phase. A symbol that the
    // next symbol's first pilot closes gets no close of its own, and its last even phase would
    // otherwise wait until that pilot's phase, after the next symbol has read it.
    side_t       last;
    logic        last_valid;
    logic        pending_valid;
    logic [8:0]  pending_address;
    logic [15:0] pending_phase;
    logic        write_push;
    write_t      write_new;

    assign last = g_side[CORDIC_LATENCY].data;
    assign last_valid = g_side[CORDIC_LATENCY].valid;

    always_comb begin
        write_push = 1'b0;
        write_new.address = pending_address;
        write_new.data = {16'd0, pending_phase};
        write_new.full_word = 1'b0;
        if (last_valid && last.ordinal[0]) begin
            write_push = 1'b1;
            write_new.data = {cordic_phase, pending_phase};
            write_new.full_word = 1'b1;
        end else begin
            write_push = pending_valid;
        end
    end

    logic pending_load;
    logic pending_clk;

    assign pending_load = last_valid && !last.ordinal[0];

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= last_valid && !last.ordinal[0];
        end
    end

    clock_gate u_pending_gate (
        .clk         (clk_half),
        .enable      (pending_load),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_address <= {last.bank, last.ordinal[8:1]};
        pending_phase <= cordic_phase;
    end

    // Write queue. Reads take at most every other cycle and a pair is pushed at most every
    // other cycle, so two entries are the most it holds in normal traffic.
    logic [2:0] write_remaining;
    logic       write_accept;
    write_t     write_shifted [WRITE_DEPTH];

    assign write_remaining = write_count - 3'(write_issue);
    assign write_accept = write_push && (write_remaining != 3'(WRITE_DEPTH));

    always_comb begin
        for (int e = 0; e < WRITE_DEPTH; e++) begin
            write_shifted[e] = write_issue ? write_entry[(e + 1) % WRITE_DEPTH] : write_entry[e];
        end
        if (write_accept) begin
            write_shifted[write_remaining[1:0]] = write_new;
        end
    end

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            write_count <= 3'd0;
        end else begin
            write_count <= write_remaining + 3'(write_accept);
        end
    end

    logic write_load;
    logic write_clk;

    assign write_load = write_issue || write_accept;

    clock_gate u_write_gate (
        .clk         (clk_half),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        for (int e = 0; e < WRITE_DEPTH; e++) begin
            write_entry[e] <= write_shifted[e];
        end
    end

    // Step, unwrap and power
    logic        [15:0] previous_phase;
    logic signed [15:0] step;
    logic signed [19:0] turn_distance;
    logic signed [3:0]  turns;
    logic signed [19:0] unwrapped_wide;
    logic signed [17:0] unwrapped;

    always_comb begin
        if (last.ordinal[0]) begin
            previous_phase = read_word[31:16];
        end else begin
            previous_phase = read_word[15:0];
        end
    end

    assign step = signed'(cordic_phase - previous_phase);
    assign turn_distance = 20'(last.ref_step) - 20'(step) + 20'sd32768;
    assign turns = 4'(turn_distance >>> 16);
    assign unwrapped_wide = 20'(step) + (20'(turns) <<< 16);

    always_comb begin
        if (unwrapped_wide > 20'sd131071) begin
            unwrapped = 18'sd131071;
        end else if (unwrapped_wide < -20'sd131072) begin
            unwrapped = -18'sd131072;
        end else begin
            unwrapped = unwrapped_wide[17:0];
        end
    end

    logic               term_valid;
    logic               term_close_before;
    logic               term_close_after;
    logic [2:0]         term_flags_before;
    logic [2:0]         term_flags_after;
    logic signed [17:0] term_step;
    logic signed [14:0] term_weight;
    logic        [15:0] term_power;
    logic               term_clk;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= last_valid;
        end
    end

    clock_gate u_term_gate (
        .clk         (clk_half),
        .enable      (last_valid),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
        term_close_before <= last.close_before;
        term_close_after <= last.close_after;
        term_flags_before <= last.flags_before;
        term_flags_after <= last.flags_after;
        term_step <= last.previous_written ? unwrapped : 18'sd0;
        term_weight <= last.weight;
        term_power <= cordic_magnitude * cordic_magnitude;
    end

    // Sums and report
    // A pilot that closes the open symbol and is itself the mode's last pilot makes two reports;
    // the second follows in the next cycle, which the idle gap after a last pilot leaves free.
    logic signed [25:0] sum_phase;
    logic signed [40:0] sum_slope;
    logic        [23:0] sum_power;
    logic        [7:0]  sum_count;
    logic               second_pending;
    logic [2:0]         second_flags;
    logic signed [32:0] weighted_step;
    logic signed [25:0] phase_with_term;
    logic signed [40:0] slope_with_term;
    logic        [23:0] power_with_term;
    logic               close_first;
    logic               close_last;
    logic               sum_load;
    logic               sum_clk;

    assign weighted_step = term_step * term_weight;
    assign phase_with_term = sum_phase + 26'(term_step);
    assign slope_with_term = sum_slope + 41'(weighted_step);
    assign power_with_term = sum_power + 24'(term_power);
    assign close_first = second_pending || (term_valid && term_close_before);
    assign close_last = term_valid && term_close_after && !close_first;
    assign sum_load = term_valid || second_pending;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            second_pending <= 1'b0;
            second_flags <= 3'd0;
        end else begin
            second_pending <= close_first && term_valid && term_close_after;
            second_flags <= term_flags_after;
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk_half),
        .enable      (sum_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_half_n) begin
        if (!rst_half_n) begin
            sum_phase <= 26'sd0;
            sum_slope <= 41'sd0;
            sum_power <= 24'd0;
            sum_count <= 8'd0;
        end else if (close_first) begin
            sum_phase <= term_valid ? 26'(term_step) : 26'sd0;
            sum_slope <= term_valid ? 41'(weighted_step) : 41'sd0;
            sum_power <= term_valid ? 24'(term_power) : 24'd0;
            sum_count <= term_valid ? 8'd1 : 8'd0;
        end else if (close_last) begin
            sum_phase <= 26'sd0;
            sum_slope <= 41'sd0;
            sum_power <= 24'd0;
            sum_count <= 8'd0;
        end else begin
            sum_phase <= phase_with_term;
            sum_slope <= slope_with_term;
            sum_power <= power_with_term;
            sum_count <= sum_count + 8'd1;
        end
    end

    logic report_load;
    logic report_clk;

    assign report_load = close_first || close_last;

    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            rep_valid <= 1'b0;
        end else begin
            rep_valid <= report_load;
        end
    end

    clock_gate u_report_gate (
        .clk         (clk_half),
        .enable      (report_load),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_half_n) begin
        if (!rst_half_n) begin
            rep_phase <= 26'd0;
            rep_slope <= 41'd0;
            rep_power <= 24'd0;
            rep_count <= 8'd0;
            rep_flags <= 4'd0;
        end else if (close_first) begin
            rep_phase <= sum_phase;
            rep_slope <= sum_slope;
            rep_power <= sum_power;
            rep_count <= sum_count;
            rep_flags <= second_pending ? {1'b0, second_flags} : {1'b1, term_flags_before};
        end else begin
            rep_phase <= phase_with_term;
            rep_slope <= slope_with_term;
            rep_power <= power_with_term;
            rep_count <= sum_count + 8'd1;
            rep_flags <= {1'b0, term_flags_after};
        end
    end

endmodule
