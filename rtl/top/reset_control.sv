// Reset synchronizers and the reset pipelines to the partitions and the top.
// Every stage behind a synchronizer is cleared asynchronously, since the divided clocks stand still
// while rst_n is low, and the last stage is one flip-flop per partition and one for the top. The
// core reset leaves one edge after its synchronizer; the half and quarter resets leave on the fourth
// aligned edge after the first, seven clk_half and three clk_qtr stages later. In shift mode every
// output follows its reset input.
module reset_control (
    input  logic       clk_core,
    input  logic       clk_half,
    input  logic       clk_qtr,
    input  logic       clk_cfg,
    input  logic       rst_n,
    input  logic       rst_cfg_n,
    input  logic       scan_mode,
    output logic       rst_divider_n,
    output logic [4:0] rst_core_n,
    output logic [3:0] rst_half_n,
    output logic [4:0] rst_qtr_n,
    output logic       rst_cfg_sync_n
);

    logic       core_synced_n;
    logic       half_synced_n;
    logic       qtr_synced_n;
    logic [4:0] core_last;
    logic [5:0] half_pipeline;
    logic [3:0] half_last;
    logic [1:0] qtr_pipeline;
    logic [4:0] qtr_last;

    // Synchronizers
    reset_sync u_core_sync (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_synced_n)
    );

    // The divided synchronizers are cleared from the core synchronizer rather than from rst_n.
    // Both fall together in silicon. A simulation that starts with rst_n already low sees no edge
    // on it, but the core synchronizer runs on clk_core during reset and falls on the first core
    // edge, so the divided domains are cleared although their clocks are stopped. The release is
    // unchanged, because the divided clocks start only after the core synchronizer has let the
    // divider go.
    reset_sync u_half_sync (
        .clk        (clk_half),
        .rst_n      (core_synced_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (half_synced_n)
    );

    reset_sync u_qtr_sync (
        .clk        (clk_qtr),
        .rst_n      (core_synced_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (qtr_synced_n)
    );

    reset_sync u_cfg_sync (
        .clk        (clk_cfg),
        .rst_n      (rst_cfg_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_cfg_sync_n)
    );

    // Test mode bypasses the divider, so the clear of the divider and of the slot phase that
    // follows it is held off there, and the chains set their flip-flops. Otherwise rst_n would
    // reach the divider's flip-flops straight from the pin in shift mode, at the clock root, more
    // than 4 ns ahead of every other register that the pin reaches.
    assign rst_divider_n = core_synced_n | scan_mode;

    // Core: one stage
    always_ff @(posedge clk_core or negedge core_synced_n) begin
        if (!core_synced_n) begin
            core_last <= '0;
        end else begin
            core_last <= '1;
        end
    end

    // Half: six shared stages and one per partition
    always_ff @(posedge clk_half or negedge half_synced_n) begin
        if (!half_synced_n) begin
            half_pipeline <= '0;
        end else begin
            half_pipeline <= {half_pipeline[4:0], 1'b1};
        end
    end

    always_ff @(posedge clk_half or negedge half_synced_n) begin
        if (!half_synced_n) begin
            half_last <= '0;
        end else begin
            half_last <= {4{half_pipeline[5]}};
        end
    end

    // Quarter: two shared stages and one per partition and the top
    always_ff @(posedge clk_qtr or negedge qtr_synced_n) begin
        if (!qtr_synced_n) begin
            qtr_pipeline <= '0;
        end else begin
            qtr_pipeline <= {qtr_pipeline[0], 1'b1};
        end
    end

    always_ff @(posedge clk_qtr or negedge qtr_synced_n) begin
        if (!qtr_synced_n) begin
            qtr_last <= '0;
        end else begin
            qtr_last <= {5{qtr_pipeline[1]}};
        end
    end

    // Each output leaves a register and crosses the die with no gate in front. Shift mode passes
    // rst_n around the stages, whose flip-flops are then in the chains.
    assign rst_core_n = scan_mode ? {5{rst_n}} : core_last;
    assign rst_half_n = scan_mode ? {4{rst_n}} : half_last;
    assign rst_qtr_n = scan_mode ? {5{rst_n}} : qtr_last;

endmodule
