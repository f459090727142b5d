// Host side of the register port, on clk_cfg.
// A request is copied into held registers and raised as a level towards the core, and the core's
// done level and reset state come back through synchronizers, so that the handshake moves only on
// clk_cfg edges. The acknowledge, once high, stays high until cfg_req falls; if done drops while
// the request stands, the core has been reset, and the request stays up until the core has
// executed it again.
module register_port_host (
    input  logic        clk_cfg,
    input  logic        rst_n,
    input  logic        core_ready,
    input  logic        scan_en,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        request,
    output logic        held_write,
    output logic [7:0]  held_address,
    output logic [31:0] held_data,
    input  logic        done,
    input  logic [31:0] read_data
);

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        WAITING = 3'd1,
        ACKED   = 3'd2,
        REPEAT  = 3'd3,
        RELEASE = 3'd4
    } port_state_t;

    port_state_t state;
    logic        done_synced;
    logic        core_synced;
    logic        done_seen;
    logic        start;
    logic        capture_read;
    logic        held_clk;
    logic        read_clk;

    sync_2ff u_done_sync (
        .clk   (clk_cfg),
        .rst_n (rst_n),
        .d     (done),
        .q     (done_synced)
    );

    // core_ready stays low until two clk_cfg edges after rst_n rises, so even the shortest core
    // reset reaches this side. While it is seen low, done counts as low: the read data may change
    // under a done level that the synchronizer has not seen fall.
    sync_2ff u_core_sync (
        .clk   (clk_cfg),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_synced)
    );

    assign done_seen = done_synced & core_synced;

    assign start = (state == IDLE) & cfg_req & ~done_seen;
    assign capture_read = (state == WAITING) & done_seen & ~held_write;

    // Handshake
    always_ff @(posedge clk_cfg or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WAITING;
                        request <= 1'b1;
                    end
                end
                WAITING: begin
                    if (done_seen) begin
                        state <= ACKED;
                        cfg_ack <= 1'b1;
                    end
                end
                ACKED: begin
                    if (!done_seen) begin
                        state <= REPEAT;
                        cfg_ack <= cfg_req;
                    end else if (!cfg_req) begin
                        state <= RELEASE;
                        request <= 1'b0;
                        cfg_ack <= 1'b0;
                    end
                end
                REPEAT: begin
                    if (done_seen && cfg_ack && cfg_req) begin
                        state <= ACKED;
                    end else if (done_seen) begin
                        state <= RELEASE;
                        request <= 1'b0;
                        cfg_ack <= 1'b0;
                    end else begin
                        cfg_ack <= cfg_ack & cfg_req;
                    end
                end
                RELEASE: begin
                    if (!done_seen) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                    request <= 1'b0;
                    cfg_ack <= 1'b0;
                end
            endcase
        end
    end

    // Held request, stable while request is high
    clock_gate u_held_gate (
        .clk         (clk_cfg),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    // No reset here: a clear while the core executes could turn the access into a write elsewhere
    always_ff @(posedge held_clk) begin
        held_write <= cfg_we;
        held_address <= cfg_addr;
        held_data <= cfg_wdata;
    end

    // Read data, taken once done is seen; the gate is open during reset too
    clock_gate u_read_gate (
        .clk         (clk_cfg),
        .enable      (capture_read | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= read_data;
        end
    end

endmodule
