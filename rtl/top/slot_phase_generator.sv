// Slot phase for the partitions, computed two cycles ahead from the divider state and div_sync.
// Since the two div_sync registers feed the divider, its next two states follow from its present
// state, both registers and a copy of its aligned-edge count. The phase of the cycle after next is
// loaded into one launch register per partition, so that the partition's first register on
// slot_phase holds the phase of the present cycle; phase 3 repeats while the divider waits.
module slot_phase_generator (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       div_sync,
    input  logic [1:0] divider_state,
    output logic       sync_pulse,
    output logic [7:0] slot_phase_branch,
    output logic [1:0] phase_now,
    output logic [1:0] phase_next,
    output logic [1:0] phase_after_next
);

    logic       sync_first;
    logic       sync_second;
    logic [1:0] align_count;
    logic       locked;

    logic       aligned_first;
    logic       advance_first;
    logic       half_first;
    logic       quarter_first;
    logic [1:0] count_first;
    logic       locked_first;
    logic       aligned_second;
    logic       advance_second;
    logic       half_second;
    logic       quarter_second;

    // div_sync registers on the ordinary clk_core tree
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= div_sync;
            sync_second <= sync_first;
        end
    end

    assign sync_pulse = sync_second;

    // Divider state after the next edge
    assign aligned_first = sync_second | (locked & (align_count == 2'd3));
    assign advance_first = divider_state[1] | divider_state[0] | aligned_first;
    assign half_first = advance_first ? ~divider_state[1] : divider_state[1];
    assign quarter_first = advance_first ? (divider_state[0] ^ ~divider_state[1]) : divider_state[0];
    assign count_first = aligned_first ? 2'd0 : align_count + 2'd1;
    assign locked_first = locked | sync_second;

    // Divider state after the edge that follows
    assign aligned_second = sync_first | (locked_first & (count_first == 2'd3));
    assign advance_second = half_first | quarter_first | aligned_second;
    assign half_second = advance_second ? ~half_first : half_first;
    assign quarter_second = advance_second ? (quarter_first ^ ~half_first) : quarter_first;

    // State (1,1) is phase 0, (0,1) phase 1, (1,0) phase 2 and (0,0) phase 3
    assign phase_after_next = {~quarter_second, ~half_second};

    // Copy of the divider's aligned-edge count
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            align_count <= 2'd0;
            locked <= 1'b0;
        end else begin
            align_count <= count_first;
            locked <= locked_first;
        end
    end

    // Launch registers, one per partition, and the top's own copies
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase_branch <= 8'hFF;
            phase_next <= 2'd3;
            phase_now <= 2'd3;
        end else begin
            slot_phase_branch <= {4{phase_after_next}};
            phase_next <= phase_after_next;
            phase_now <= phase_next;
        end
    end

endmodule
