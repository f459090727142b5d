// Host side of the register port, on clk_cfg.
// A request is copied into held registers and raised as a level towards the core, and the core's
// done and ready levels come back through synchronizers, so that the handshake moves only on
// clk_cfg edges. The acknowledge, once high, stays high until cfg_req falls; if done drops while
// the request stands, the core has been reset, and the access is executed again. The request is
// raised only while the core is seen ready, which it becomes after a reset once it has seen the
// request low.
module register_port_host (
    input  logic        clk_cfg,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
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
    input  logic        ready,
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
    port_state_t state_next;
    logic        request_next;
    logic        cfg_ack_next;
    logic        done_synced;
    logic        ready_synced;
    logic        ready_seen;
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

    // Until the core is seen ready, done counts as low and the request is held low. Test mode
    // bypasses the synchronizer, as it bypasses the reset synchronizers, since one test clock then
    // runs both sides.
    sync_2ff u_ready_sync (
        .clk   (clk_cfg),
        .rst_n (rst_n),
        .d     (ready),
        .q     (ready_synced)
    );

    assign ready_seen = scan_mode ? ready : ready_synced;
    assign done_seen = done_synced & ready_seen;

    assign start = (state == IDLE) & cfg_req & ~done_seen;
    assign capture_read = (state == WAITING) & done_seen & ~held_write;

    // Handshake
    always_comb begin
        state_next = state;
        request_next = (state == WAITING) | (state == ACKED) | (state == REPEAT);
        cfg_ack_next = cfg_ack;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = WAITING;
                    request_next = 1'b1;
                end
            end
            WAITING: begin
                if (done_seen) begin
                    state_next = ACKED;
                    cfg_ack_next = 1'b1;
                end
            end
            ACKED: begin
                if (!done_seen) begin
                    state_next = REPEAT;
                    cfg_ack_next = cfg_req;
                end else if (!cfg_req) begin
                    state_next = RELEASE;
                    request_next = 1'b0;
                    cfg_ack_next = 1'b0;
                end
            end
            REPEAT: begin
                if (done_seen && cfg_ack && cfg_req) begin
                    state_next = ACKED;
                end else if (done_seen) begin
                    state_next = RELEASE;
                    request_next = 1'b0;
                    cfg_ack_next = 1'b0;
                end else begin
                    cfg_ack_next = cfg_ack & cfg_req;
                end
            end
            RELEASE: begin
                if (!done_seen) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
                request_next = 1'b0;
                cfg_ack_next = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk_cfg or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            state <= state_next;
            request <= request_next & ready_seen;
            cfg_ack <= cfg_ack_next;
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
