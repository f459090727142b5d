// Register file on clk_core, with the event counters and the status bits.
// An access executes in the cycle that the core side of the register port allows, with the address
// and data held by the host side. Writes to NCO_FREQ and RATE_OFFSET reach the loops as a one-cycle
// request, which wins over the loop's own update, and a RESYNC event in the cycle of a STATUS write
// leaves RESYNC set.
module register_file (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        execute,
    input  logic        held_write,
    input  logic [7:0]  held_address,
    input  logic [31:0] held_data,
    output logic [31:0] read_value,
    output logic        read_wait,
    input  logic        resync_event,
    input  logic        window_set,
    input  logic        update,
    input  logic        skip,
    input  logic [3:0]  last_used,
    input  logic        last_skipped,
    input  logic        window_moved,
    input  logic [15:0] frame_d,
    input  logic [15:0] cp_angle,
    input  logic [31:0] nco_freq,
    input  logic [31:0] rate_offset,
    output logic        freq_loop_en,
    output logic        rate_loop_en,
    output logic        hold_window,
    output logic [1:0]  fft_mode,
    output logic [1:0]  guard,
    output logic [2:0]  cp_shift,
    output logic [13:0] k0,
    output logic [12:0] last_index,
    output logic [31:0] freq_gain,
    output logic [31:0] rate_gain,
    output logic [23:0] power_min,
    output logic [25:0] total_min,
    output logic [23:0] step_range,
    output logic [11:0] backoff,
    output logic        host_freq_we,
    output logic [31:0] host_freq,
    output logic        host_rate_we,
    output logic [31:0] host_rate
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CTRL = 8'h01;
    localparam logic [7:0] ADDRESS_MODE = 8'h02;
    localparam logic [7:0] ADDRESS_PILOT = 8'h03;
    localparam logic [7:0] ADDRESS_FREQ_GAIN = 8'h04;
    localparam logic [7:0] ADDRESS_RATE_GAIN = 8'h05;
    localparam logic [7:0] ADDRESS_POWER_MIN = 8'h06;
    localparam logic [7:0] ADDRESS_TOTAL_MIN = 8'h07;
    localparam logic [7:0] ADDRESS_STEP_RANGE = 8'h08;
    localparam logic [7:0] ADDRESS_WINDOW = 8'h09;
    localparam logic [7:0] ADDRESS_NCO_FREQ = 8'h0A;
    localparam logic [7:0] ADDRESS_RATE_OFFSET = 8'h0B;
    localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
    localparam logic [7:0] ADDRESS_UPDATES = 8'h0D;
    localparam logic [7:0] ADDRESS_SKIPS = 8'h0E;
    localparam logic [7:0] ADDRESS_WINDOW_STAT = 8'h0F;
    localparam logic [7:0] ADDRESS_CP_ANGLE = 8'h10;

    localparam logic [31:0] IDENTITY = 32'h414E_5331;

    logic        in_reset;
    logic        write_strobe;
    logic        write_ctrl;
    logic        write_mode;
    logic        write_pilot;
    logic        write_freq_gain;
    logic        write_rate_gain;
    logic        write_power_min;
    logic        write_total_min;
    logic        write_step_range;
    logic        write_window;
    logic        write_status;

    logic        mode_clk;
    logic        pilot_clk;
    logic        freq_gain_clk;
    logic        rate_gain_clk;
    logic        power_min_clk;
    logic        total_min_clk;
    logic        step_range_clk;
    logic        window_clk;
    logic        moves_clk;

    logic [6:0]  mode_register;
    logic [26:0] pilot_register;
    logic [25:0] freq_gain_register;
    logic [25:0] rate_gain_register;
    logic        resync_status;
    logic [31:0] update_count;
    logic [31:0] skip_count;
    logic        update_carrying;
    logic        skip_carrying;
    logic [15:0] move_count;

    // Clock gates stay open during reset, so that every register also takes its reset value on a
    // clock edge, whatever state it starts from.
    assign in_reset = ~rst_n;

    // Write decode
    assign write_strobe = execute & held_write;
    assign write_ctrl = write_strobe & (held_address == ADDRESS_CTRL);
    assign write_mode = write_strobe & (held_address == ADDRESS_MODE);
    assign write_pilot = write_strobe & (held_address == ADDRESS_PILOT);
    assign write_freq_gain = write_strobe & (held_address == ADDRESS_FREQ_GAIN);
    assign write_rate_gain = write_strobe & (held_address == ADDRESS_RATE_GAIN);
    assign write_power_min = write_strobe & (held_address == ADDRESS_POWER_MIN);
    assign write_total_min = write_strobe & (held_address == ADDRESS_TOTAL_MIN);
    assign write_step_range = write_strobe & (held_address == ADDRESS_STEP_RANGE);
    assign write_window = write_strobe & (held_address == ADDRESS_WINDOW);
    assign write_status = write_strobe & (held_address == ADDRESS_STATUS);

    // CTRL
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            freq_loop_en <= 1'b1;
            rate_loop_en <= 1'b1;
            hold_window <= 1'b0;
        end else if (write_ctrl) begin
            freq_loop_en <= held_data[0];
            rate_loop_en <= held_data[1];
            hold_window <= held_data[2];
        end
    end

    // MODE
    clock_gate u_mode_gate (
        .clk         (clk_core),
        .enable      (write_mode | in_reset),
        .test_enable (scan_en),
        .gated_clk   (mode_clk)
    );

    always_ff @(posedge mode_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_register <= 7'h40;
        end else begin
            mode_register <= held_data[6:0];
        end
    end

    assign fft_mode = mode_register[1:0];
    assign guard = mode_register[3:2];
    assign cp_shift = mode_register[6:4];

    // PILOT
    clock_gate u_pilot_gate (
        .clk         (clk_core),
        .enable      (write_pilot | in_reset),
        .test_enable (scan_en),
        .gated_clk   (pilot_clk)
    );

    always_ff @(posedge pilot_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_register <= {13'h06A8, 14'h06A8};
        end else begin
            pilot_register <= {held_data[28:16], held_data[13:0]};
        end
    end

    assign k0 = pilot_register[13:0];
    assign last_index = pilot_register[26:14];

    // FREQ_GAIN and RATE_GAIN, kept as KI_S, KI_M, KP_S, KP_M
    clock_gate u_freq_gain_gate (
        .clk         (clk_core),
        .enable      (write_freq_gain | in_reset),
        .test_enable (scan_en),
        .gated_clk   (freq_gain_clk)
    );

    always_ff @(posedge freq_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_gain_register <= {5'h0C, 8'hCA, 5'h0D, 8'hCA};
        end else begin
            freq_gain_register <= {held_data[28:16], held_data[12:0]};
        end
    end

    clock_gate u_rate_gain_gate (
        .clk         (clk_core),
        .enable      (write_rate_gain | in_reset),
        .test_enable (scan_en),
        .gated_clk   (rate_gain_clk)
    );

    always_ff @(posedge rate_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_gain_register <= {5'h13, 8'hD1, 5'h14, 8'hD1};
        end else begin
            rate_gain_register <= {held_data[28:16], held_data[12:0]};
        end
    end

    assign freq_gain = {3'd0, freq_gain_register[25:13], 3'd0, freq_gain_register[12:0]};
    assign rate_gain = {3'd0, rate_gain_register[25:13], 3'd0, rate_gain_register[12:0]};

    // Thresholds and limits
    clock_gate u_power_min_gate (
        .clk         (clk_core),
        .enable      (write_power_min | in_reset),
        .test_enable (scan_en),
        .gated_clk   (power_min_clk)
    );

    always_ff @(posedge power_min_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_min <= 24'h000100;
        end else begin
            power_min <= held_data[23:0];
        end
    end

    clock_gate u_total_min_gate (
        .clk         (clk_core),
        .enable      (write_total_min | in_reset),
        .test_enable (scan_en),
        .gated_clk   (total_min_clk)
    );

    always_ff @(posedge total_min_clk or negedge rst_n) begin
        if (!rst_n) begin
            total_min <= 26'h0000400;
        end else begin
            total_min <= held_data[25:0];
        end
    end

    clock_gate u_step_range_gate (
        .clk         (clk_core),
        .enable      (write_step_range | in_reset),
        .test_enable (scan_en),
        .gated_clk   (step_range_clk)
    );

    always_ff @(posedge step_range_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_range <= 24'h100000;
        end else begin
            step_range <= held_data[23:0];
        end
    end

    clock_gate u_window_gate (
        .clk         (clk_core),
        .enable      (write_window | in_reset),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            backoff <= 12'h004;
        end else begin
            backoff <= held_data[11:0];
        end
    end

    // Host writes to the loop registers
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            host_freq_we <= 1'b0;
            host_rate_we <= 1'b0;
        end else begin
            host_freq_we <= write_strobe & (held_address == ADDRESS_NCO_FREQ);
            host_rate_we <= write_strobe & (held_address == ADDRESS_RATE_OFFSET);
        end
    end

    // The held data stay put until the host side sees done fall, long after the request cycle
    assign host_freq = held_data;
    assign host_rate = held_data;

    // STATUS.RESYNC
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            resync_status <= 1'b0;
        end else if (resync_event) begin
            resync_status <= 1'b1;
        end else if (write_status && held_data[0]) begin
            resync_status <= 1'b0;
        end
    end

    // Event counters
    event_counter u_update_counter (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .event_pulse (update),
        .count       (update_count),
        .carrying    (update_carrying)
    );

    event_counter u_skip_counter (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .event_pulse (skip),
        .count       (skip_count),
        .carrying    (skip_carrying)
    );

    // A counter between its two halves is not read
    assign read_wait = update_carrying | skip_carrying;

    clock_gate u_moves_gate (
        .clk         (clk_core),
        .enable      (window_moved | in_reset),
        .test_enable (scan_en),
        .gated_clk   (moves_clk)
    );

    always_ff @(posedge moves_clk or negedge rst_n) begin
        if (!rst_n) begin
            move_count <= 16'd0;
        end else begin
            move_count <= move_count + 16'd1;
        end
    end

    // Read
    always_comb begin
        case (held_address)
            ADDRESS_ID: read_value = IDENTITY;
            ADDRESS_CTRL: read_value = {29'd0, hold_window, rate_loop_en, freq_loop_en};
            ADDRESS_MODE: read_value = {25'd0, mode_register};
            ADDRESS_PILOT: read_value = {3'd0, last_index, 2'd0, k0};
            ADDRESS_FREQ_GAIN: read_value = freq_gain;
            ADDRESS_RATE_GAIN: read_value = rate_gain;
            ADDRESS_POWER_MIN: read_value = {8'd0, power_min};
            ADDRESS_TOTAL_MIN: read_value = {6'd0, total_min};
            ADDRESS_STEP_RANGE: read_value = {8'd0, step_range};
            ADDRESS_WINDOW: read_value = {20'd0, backoff};
            ADDRESS_NCO_FREQ: read_value = nco_freq;
            ADDRESS_RATE_OFFSET: read_value = rate_offset;
            ADDRESS_STATUS: read_value = {24'd0, last_used, 1'b0, last_skipped, window_set, resync_status};
            ADDRESS_UPDATES: read_value = update_count;
            ADDRESS_SKIPS: read_value = skip_count;
            ADDRESS_WINDOW_STAT: read_value = {move_count, frame_d};
            ADDRESS_CP_ANGLE: read_value = {16'd0, cp_angle};
            default: read_value = 32'd0;
        endcase
    end

endmodule
