// Core side of the register port: request synchronizer, execution slot and done level.
// A synchronized request that is not yet done executes in the next permitted cycle, whose closing
// edge starts phase 1, or phase 3 again while the divider waits, so that registers read by the
// divided clocks change only where the crossing rules allow. Done stays high until the request
// falls, and the read value of the executing cycle is held for the host side. After a reset the
// side is ready only once it has seen the request low, and it executes only while ready; the host
// side raises its request only while it sees the side ready. The host may still act on the done
// level from before a reset for two clk_cfg edges, and must not meet new read data there.
module register_port_core (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic [1:0]  phase_next,
    input  logic [1:0]  phase_after_next,
    input  logic        held_write,
    input  logic [31:0] read_value,
    input  logic        read_wait,
    output logic        execute,
    output logic        done,
    output logic        ready,
    output logic [31:0] read_data
);

    logic request_synced;
    logic [1:0] settle;
    logic access_slot;
    logic capture_read;
    logic read_clk;

    sync_2ff u_request_sync (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_synced)
    );

    // A write to NCO_FREQ or RATE_OFFSET reaches the loop register one cycle later, which must not
    // be an aligned edge either.
    assign access_slot = (phase_next == 2'd1) | ((phase_next == 2'd3) & (phase_after_next == 2'd3));
    // Ready once the request has been seen low, after the synchronizer has passed its level
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
            ready <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1] && !request_synced) begin
                ready <= 1'b1;
            end
        end
    end

    assign execute = request_synced & ready & ~done & access_slot & ~read_wait;
    assign capture_read = execute & ~held_write;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else if (execute) begin
            done <= 1'b1;
        end else if (!request_synced) begin
            done <= 1'b0;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk_core),
        .enable      (capture_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Not reset, so that the host side never takes a half-cleared word
    always_ff @(posedge read_clk) begin
        read_data <= read_value;
    end

endmodule
