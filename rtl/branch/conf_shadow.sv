// Window-start copy of the static configuration, with a pulse when a field changed
module conf_shadow (
    input  logic        clk_half,
    input  logic        rst_half_n,
    input  logic        load,
    input  logic [1:0]  conf_fft_mode,
    input  logic [1:0]  conf_guard,
    input  logic [2:0]  conf_cp_shift,
    input  logic [13:0] conf_k0,
    input  logic [12:0] conf_last_index,
    output logic [1:0]  shadow_fft_mode,
    output logic [1:0]  shadow_guard,
    output logic [2:0]  shadow_cp_shift,
    output logic [13:0] shadow_k0,
    output logic [12:0] shadow_last_index,
    output logic        changed
);

    logic [33:0] incoming;
    logic [33:0] held;

    // The fields come from clk_core registers, so they are captured as they are before any logic
    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            incoming <= {2'd0, 2'd0, 3'd4, 14'd1704, 13'd1704};
        end else begin
            incoming <= {conf_fft_mode, conf_guard, conf_cp_shift, conf_k0, conf_last_index};
        end
    end

    // Reset values match the register file's, so the first window start after reset clears
    // nothing unless the host has written a new mode.
    always_ff @(posedge clk_half or negedge rst_half_n) begin
        if (!rst_half_n) begin
            held <= {2'd0, 2'd0, 3'd4, 14'd1704, 13'd1704};
            changed <= 1'b0;
        end else begin
            changed <= load && (incoming != held);
            if (load) begin
                held <= incoming;
            end
        end
    end

    assign shadow_fft_mode = held[33:32];
    assign shadow_guard = held[31:30];
    assign shadow_cp_shift = held[29:27];
    assign shadow_k0 = held[26:13];
    assign shadow_last_index = held[12:0];

endmodule
