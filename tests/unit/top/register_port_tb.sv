// Register port and register file unit test: handshake, register map, and each reset in each cycle
`timescale 1ns / 1ps

module register_port_tb;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic div_sync = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #3.90625 clk_core = !clk_core;

  // Host clock at 25 MHz, asynchronous, rising at 25.7 ns and every 40 ns after
  initial begin
    #5.7;
    forever #20.0 clk_cfg = !clk_cfg;
  end

  // Host port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Loop and peak search side, driven here
  logic        update = 1'b0;
  logic        skip = 1'b0;
  logic [3:0]  last_used = 4'd0;
  logic        last_skipped = 1'b0;
  logic        window_moved = 1'b0;
  logic [15:0] frame_d = 16'd0;
  logic [15:0] cp_angle = 16'd0;
  logic        window_set = 1'b0;
  logic [31:0] nco_freq;
  logic [31:0] rate_offset;

  // Design
  logic       rst_divider_n;
  logic [4:0] rst_core_n;
  logic [3:0] rst_half_n;
  logic [4:0] rst_qtr_n;
  logic       rst_cfg_sync_n;
  logic       core_ready;
  logic       sync_pulse;
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] divider_state;
  logic       resync;
  logic [7:0] slot_phase_branch;
  logic [1:0] phase_now;
  logic [1:0] phase_next;
  logic [1:0] phase_after_next;

  logic        request;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        done;
  logic        execute;
  logic [31:0] read_value;
  logic        read_wait;
  logic [31:0] read_data;

  logic        freq_loop_en;
  logic        rate_loop_en;
  logic        hold_window;
  logic [1:0]  fft_mode;
  logic [1:0]  guard;
  logic [2:0]  cp_shift;
  logic [13:0] k0;
  logic [12:0] last_index;
  logic [31:0] freq_gain;
  logic [31:0] rate_gain;
  logic [23:0] power_min;
  logic [25:0] total_min;
  logic [23:0] step_range;
  logic [11:0] backoff;
  logic        host_freq_we;
  logic [31:0] host_freq;
  logic        host_rate_we;
  logic [31:0] host_rate;

  slot_phase_generator u_phase (
    .clk_core          (clk_core),
    .rst_n             (rst_divider_n),
    .div_sync          (div_sync),
    .divider_state     (divider_state),
    .sync_pulse        (sync_pulse),
    .slot_phase_branch (slot_phase_branch),
    .phase_now         (phase_now),
    .phase_next        (phase_next),
    .phase_after_next  (phase_after_next)
  );

  clock_divider u_divider (
    .clk_core   (clk_core),
    .rst_n      (rst_divider_n),
    .sync_pulse (sync_pulse),
    .scan_mode  (scan_mode),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .state      (divider_state),
    .resync     (resync)
  );

  reset_control u_reset (
    .clk_core       (clk_core),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_mode      (scan_mode),
    .rst_divider_n  (rst_divider_n),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .rst_cfg_sync_n (rst_cfg_sync_n)
  );

  register_port_host u_port_host (
    .clk_cfg      (clk_cfg),
    .rst_n        (rst_cfg_sync_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_data    (held_data),
    .done         (done),
    .ready        (core_ready),
    .read_data    (read_data)
  );

  register_port_core u_port_core (
    .clk_core         (clk_core),
    .rst_n            (rst_core_n[4]),
    .scan_en          (scan_en),
    .request          (request),
    .phase_next       (phase_next),
    .phase_after_next (phase_after_next),
    .held_write       (held_write),
    .read_value       (read_value),
    .read_wait        (read_wait),
    .execute          (execute),
    .done             (done),
    .ready            (core_ready),
    .read_data        (read_data)
  );

  register_file u_register_file (
    .clk_core     (clk_core),
    .rst_n        (rst_core_n[4]),
    .scan_en      (scan_en),
    .execute      (execute),
    .held_write   (held_write),
    .held_address (held_address),
    .held_data    (held_data),
    .read_value   (read_value),
    .read_wait    (read_wait),
    .resync_event (resync),
    .window_set   (window_set),
    .update       (update),
    .skip         (skip),
    .last_used    (last_used),
    .last_skipped (last_skipped),
    .window_moved (window_moved),
    .frame_d      (frame_d),
    .cp_angle     (cp_angle),
    .nco_freq     (nco_freq),
    .rate_offset  (rate_offset),
    .freq_loop_en (freq_loop_en),
    .rate_loop_en (rate_loop_en),
    .hold_window  (hold_window),
    .fft_mode     (fft_mode),
    .guard        (guard),
    .cp_shift     (cp_shift),
    .k0           (k0),
    .last_index   (last_index),
    .freq_gain    (freq_gain),
    .rate_gain    (rate_gain),
    .power_min    (power_min),
    .total_min    (total_min),
    .step_range   (step_range),
    .backoff      (backoff),
    .host_freq_we (host_freq_we),
    .host_freq    (host_freq),
    .host_rate_we (host_rate_we),
    .host_rate    (host_rate)
  );

  int errors = 0;
  int checks = 0;
  bit armed = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $error("%0t: %s", $realtime, what);
  endtask

  // Loop registers as the loops keep them: a host write sets the clamped value
  function automatic logic [31:0] clamp(input logic [31:0] value, input logic [31:0] limit);
    if ($signed(value) > $signed(limit))
      clamp = limit;
    else if ($signed(value) < -$signed(limit))
      clamp = -limit;
    else
      clamp = value;
  endfunction

  logic [31:0] loop_freq;
  logic [31:0] loop_rate;

  always_ff @(posedge clk_core or negedge rst_core_n[4]) begin
    if (!rst_core_n[4]) begin
      loop_freq <= 32'd0;
      loop_rate <= 32'd0;
    end else begin
      if (host_freq_we)
        loop_freq <= clamp(host_freq, 32'h0800_0000);
      if (host_rate_we)
        loop_rate <= clamp(host_rate, {8'd0, step_range});
    end
  end

  assign nco_freq = loop_freq;
  assign rate_offset = loop_rate;

  // Register map: address, writable bits, reset value
  localparam int REGISTERS = 17;

  function automatic logic [31:0] writable(input logic [7:0] address);
    case (address)
      8'h01: writable = 32'h0000_0007;
      8'h02: writable = 32'h0000_007F;
      8'h03: writable = 32'h1FFF_3FFF;
      8'h04: writable = 32'h1FFF_1FFF;
      8'h05: writable = 32'h1FFF_1FFF;
      8'h06: writable = 32'h00FF_FFFF;
      8'h07: writable = 32'h03FF_FFFF;
      8'h08: writable = 32'h00FF_FFFF;
      8'h09: writable = 32'h0000_0FFF;
      default: writable = 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      8'h00: reset_value = 32'h414E_5331;
      8'h01: reset_value = 32'h0000_0003;
      8'h02: reset_value = 32'h0000_0040;
      8'h03: reset_value = 32'h06A8_06A8;
      8'h04: reset_value = 32'h0CCA_0DCA;
      8'h05: reset_value = 32'h13D1_14D1;
      8'h06: reset_value = 32'h0000_0100;
      8'h07: reset_value = 32'h0000_0400;
      8'h08: reset_value = 32'h0010_0000;
      8'h09: reset_value = 32'h0000_0004;
      default: reset_value = 32'd0;
    endcase
  endfunction

  // Expected contents of the configuration registers and the loop words
  logic [31:0] expected [REGISTERS];
  int          resync_events = 0;
  bit          resync_expected = 0;
  int unsigned update_expected = 0;
  int unsigned skip_expected = 0;
  int unsigned move_expected = 0;

  task automatic reset_model();
    for (int a = 0; a < REGISTERS; a++)
      expected[a] = reset_value(8'(a));
    resync_expected = 0;
    update_expected = 0;
    skip_expected = 0;
    move_expected = 0;
  endtask

  task automatic land_write(input logic [7:0] address, input logic [31:0] data);
    if (address == 8'h0A)
      expected[10] = clamp(data, 32'h0800_0000);
    else if (address == 8'h0B)
      expected[11] = clamp(data, {8'd0, expected[8][23:0]});
    else if (address >= 8'h01 && address <= 8'h09)
      expected[address] = data & writable(address);
  endtask

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      8'h0C: model_read = {24'd0, last_used, 1'b0, last_skipped, window_set, resync_expected};
      8'h0D: model_read = update_expected;
      8'h0E: model_read = skip_expected;
      8'h0F: model_read = {16'(move_expected), frame_d};
      8'h10: model_read = {16'd0, cp_angle};
      default: model_read = (address < REGISTERS) ? expected[address] : 32'd0;
    endcase
  endfunction

  always @(negedge rst_core_n[4])
    reset_model();

  // Events that the register file counts, and the value that a read returns, taken from the model
  // on the edge where the read executes
  logic [31:0] read_at_execute;

  always @(posedge clk_core) begin
    if (execute && !held_write)
      read_at_execute = model_read(held_address);
    if (rst_core_n[4]) begin
      if (resync) begin
        resync_expected = 1;
        resync_events++;
      end else if (execute && held_write && held_address == 8'h0C && held_data[0]) begin
        resync_expected = 0;
      end
      if (update)
        update_expected++;
      if (skip)
        skip_expected++;
      if (window_moved)
        move_expected++;
    end
  end

  // The count that a read of UPDATES returns, taken on the edge where it executes; and reads held
  // back while a counter carries
  int unsigned update_at_read = 0;
  int          reads_held = 0;

  always @(posedge clk_core) begin
    if (execute && !held_write && held_address == 8'h0D)
      update_at_read = update_expected;
    if (u_port_core.request_synced && !done && u_port_core.access_slot && read_wait)
      reads_held++;
  end

  // A STATUS write that meets a RESYNC event keeps RESYNC set
  int resync_meets_clear = 0;

  always @(posedge clk_core)
    if (armed && rst_core_n[4] && execute && held_write && held_address == 8'h0C && held_data[0] && resync) begin
      resync_meets_clear++;
      @(negedge clk_core);
      checks++;
      if (u_register_file.resync_status !== 1'b1)
        fail("a STATUS write cleared RESYNC in the cycle of an event");
    end

  // Crossing rules: configuration words change only on edges that start phase 1 or 3, and the
  // loop words are written in a cycle that does not end on an aligned edge.
  logic [127:0] configuration;
  logic [127:0] configuration_before;

  assign configuration = {freq_loop_en, rate_loop_en, hold_window, fft_mode, guard, cp_shift, k0,
                          last_index, freq_gain[28:0], rate_gain[28:0], backoff, 1'b0};

  always @(posedge clk_core) begin
    configuration_before <= configuration;
    if (armed && rst_core_n[4] && (host_freq_we || host_rate_we) && phase_next == 2'd0)
      fail("a loop word is written on an aligned edge");
  end

  always @(negedge clk_core)
    if (armed && rst_core_n[4] && configuration !== configuration_before && phase_now != 2'd1
        && phase_now != 2'd3)
      fail($sformatf("a configuration register changed on an edge that starts phase %0d", phase_now));

  // Handshake rules at the port
  realtime ack_rise_time = 0.0;
  realtime request_seen_low_time = 0.0;
  bit      request_dropped = 0;

  // Core resets as the host side sees them: the second clk_cfg edge after rst_n falls is the last
  // one that still acts on the state before the reset
  realtime reset_edge2_time = 0.0;

  always @(negedge rst_n) begin
    reset_edge2_time = 1.0e12;
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    reset_edge2_time = $realtime;
  end

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
    checks++;
    if (armed && !rst_core_n[4] && ack_rise_time > reset_edge2_time)
      fail("acknowledge while the core side is in reset");
    if (!cfg_req)
      fail("acknowledge without a request");
  end

  always @(negedge cfg_ack)
    if (armed && cfg_req && rst_cfg_n)
      fail("acknowledge fell before the request");

  always @(posedge clk_cfg)
    if (request_dropped) begin
      request_seen_low_time = $realtime;
      request_dropped = 0;
    end

  // Host side
  bit host_abort = 0;

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    #1;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit completed);
    completed = 0;
    result = 32'd0;
    request_seen_low_time = 1.0e12;
    @(posedge clk_cfg);
    #1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    fork
      wait (cfg_ack === 1'b1);
      wait (host_abort == 1'b1);
    join_any
    disable fork;
    if (cfg_ack === 1'b1) begin
      @(posedge clk_cfg);
      #1;
      result = cfg_rdata;
      repeat ($urandom_range(2)) @(posedge clk_cfg);
      #1;
      completed = 1;
    end
    cfg_req = 1'b0;
    request_dropped = 1;
    cfg_we = $urandom_range(1);
    cfg_addr = $urandom_range(255);
    cfg_wdata = $urandom;
    fork
      wait (cfg_ack === 1'b0);
      wait (host_abort == 1'b1);
    join_any
    disable fork;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit completed;
    access(1'b1, address, data, result, completed);
    if (!completed)
      fail("write not completed");
    land_write(address, data);
  endtask

  task automatic check_read(input logic [7:0] address);
    logic [31:0] result;
    bit completed;
    access(1'b0, address, 32'd0, result, completed);
    checks++;
    if (!completed)
      fail("read not completed");
    else if (result !== read_at_execute)
      fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, result, read_at_execute));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_sync();
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  function automatic logic [7:0] random_address();
    int choice;
    choice = $urandom_range(99);
    if (choice < 85)
      random_address = 8'($urandom_range(REGISTERS - 1));
    else
      random_address = 8'($urandom_range(255, REGISTERS));
  endfunction

  function automatic logic [31:0] random_data(input logic [7:0] address);
    random_data = $urandom;
    if (address == 8'h0A && $urandom_range(1))
      random_data = $signed(random_data) >>> $urandom_range(8, 4);
    if (address == 8'h0B && $urandom_range(1))
      random_data = $signed(random_data) >>> $urandom_range(14, 6);
    if (address == 8'h0C)
      random_data = $urandom_range(1) ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
  endfunction

  // Background div_sync: in phase, out of phase or none
  int sync_mode = 0;

  initial begin
    forever begin
      core_cycles($urandom_range(60, 20));
      if (sync_mode == 1)
        pulse_sync();
    end
  end

  // Nothing that rst_n does may reach the host side's flip-flops between two clk_cfg edges. The
  // inputs of state, request, cfg_ack, cfg_rdata and the held registers are taken just before
  // rst_n falls and again just before the next clk_cfg edge.
  int host_quiet_checks = 0;

  function automatic logic [39:0] host_inputs();
    host_inputs = {u_port_host.done_synced, u_port_host.start, u_port_host.capture_read, u_port_host.state,
                   u_port_host.request, cfg_ack, cfg_rdata};
  endfunction

  task automatic check_host_quiet(input logic [39:0] earlier, input realtime fall_time);
    realtime next_edge;
    next_edge = 25.7 + 40.0 * $ceil((fall_time - 25.7) / 40.0);
    #(next_edge - 0.5 - $realtime);
    host_quiet_checks++;
    checks++;
    if (host_inputs() !== earlier)
      fail($sformatf("rst_n at %0t changed the host side's next state before its next clk_cfg edge", fall_time));
  endtask

  // rst_n falls at least 3 ns away from a clk_cfg edge
  task automatic delay_off_edges();
    realtime offset_in_cycle;
    offset_in_cycle = ($realtime - 25.7) - 40.0 * $floor(($realtime - 25.7) / 40.0);
    if (offset_in_cycle < 3.0)
      #(3.0 - offset_in_cycle);
    else if (offset_in_cycle > 36.0)
      #(43.0 - offset_in_cycle);
  endtask

  // Core reset at a given time into a transfer, or after its acknowledge, then one access from the
  // model's point of view
  int reset_outcomes [5] = '{0, 0, 0, 0, 0};

  task automatic core_reset_during(input bit write, input int offset, input bit after_ack = 0);
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] previous_value;
    bit          completed;
    realtime     reset_time;
    address = 8'($urandom_range(11));
    data = random_data(address);
    previous_value = model_read(address);
    fork
      access(write, address, data, result, completed);
      begin
        logic [39:0] earlier;
        if (after_ack)
          @(posedge cfg_ack);
        else
          @(posedge cfg_req);
        #(offset * 7.8125 + $urandom_range(7000) * 0.001);
        delay_off_edges();
        reset_time = $realtime;
        earlier = host_inputs();
        rst_n = 1'b0;
        fork
          check_host_quiet(earlier, reset_time);
        join_none
        #((4 + $urandom_range(3)) * 7.8125 + $urandom_range(7000) * 0.001);
        rst_n = 1'b1;
      end
    join
    // A transfer that stands at the reset runs again after it
    wait (rst_core_n[4] == 1'b1);
    core_cycles(4);
    if ($urandom_range(1))
      pulse_sync();
    checks++;
    if (!completed) begin
      fail("access not completed after a core reset");
    end else if (write) begin
      // A write that the host side released before rst_n fell is cleared by the reset, and one
      // still requested after the second edge lands after it. One released on the first or second
      // edge may meet the core side leaving reset with the request still up, so either is right.
      if (request_seen_low_time < reset_time) begin
        reset_outcomes[2]++;
        check_read(address);
      end else if (request_seen_low_time > reset_edge2_time) begin
        land_write(address, data);
        reset_outcomes[0]++;
        check_read(address);
      end else begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = model_read(address);
        land_write(address, data);
        new_value = model_read(address);
        expected[address] = old_value;
        reset_outcomes[4]++;
        check_read_either(address, old_value, new_value);
      end
    end else begin
      // An acknowledge on the first or second edge carries the value from before the reset
      if (ack_rise_time > reset_edge2_time) begin
        reset_outcomes[1]++;
        if (result !== reset_value(address))
          fail($sformatf("read 0x%02h during reset gave 0x%08h, not the reset value", address, result));
      end else begin
        if (ack_rise_time > reset_time)
          reset_outcomes[3]++;
        if (result !== previous_value)
          fail($sformatf("read before reset gave 0x%08h, expected 0x%08h", result, previous_value));
      end
    end
  endtask

  // Host reset at a given clk_cfg cycle into a transfer; a write has landed or not
  task automatic host_reset_during(input int offset);
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          completed;
    address = 8'($urandom_range(9, 1));
    data = random_data(address);
    old_value = model_read(address);
    land_write(address, data);
    new_value = model_read(address);
    expected[address] = old_value;
    fork
      access(1'b1, address, data, result, completed);
      begin
        @(posedge cfg_req);
        cfg_cycles(offset);
        #($urandom_range(39000) * 0.001);
        rst_cfg_n = 1'b0;
        host_abort = 1;
        #0.5;
        checks++;
        if (cfg_ack !== 1'b0 || request !== 1'b0)
          fail("host reset did not clear the acknowledge and the request at once");
        #(40.0 * (2 + $urandom_range(1)) + $urandom_range(39000) * 0.001);
        rst_cfg_n = 1'b1;
        host_abort = 0;
      end
    join
    // The next access starts in the first clk_cfg cycle after the reset
    check_read_either(address, old_value, new_value);
  endtask

  task automatic check_read_either(input logic [7:0] address, input logic [31:0] old_value,
                                   input logic [31:0] new_value);
    logic [31:0] result;
    bit completed;
    access(1'b0, address, 32'd0, result, completed);
    checks++;
    if (!completed)
      fail("read after a reset not completed");
    else if (result === new_value)
      expected[address] = new_value;
    else if (result !== old_value)
      fail($sformatf("register 0x%02h holds 0x%08h after a reset", address, result));
  endtask

  initial begin
    logic [7:0] address;
    #1;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    #60;
    rst_n = 1'b1;
    #30;
    rst_cfg_n = 1'b1;
    reset_model();
    armed = 1;

    // Reset values, with the divider still stopped
    for (int a = 0; a < REGISTERS; a++)
      check_read(8'(a));
    check_read(8'hFF);

    // Every register while the divider runs, with syncs in and out of phase
    pulse_sync();
    sync_mode = 1;
    for (int count = 0; count < 600; count++) begin
      address = random_address();
      if ($urandom_range(1))
        write_register(address, random_data(address));
      else
        check_read(address);
      if ($urandom_range(9) == 0) begin
        frame_d = $urandom;
        cp_angle = $urandom;
        window_set = $urandom_range(1);
      end
      if ($urandom_range(7) == 0) begin
        @(negedge clk_core);
        update = $urandom_range(1);
        skip = !update;
        last_used = $urandom;
        last_skipped = skip;
        window_moved = $urandom_range(1);
        @(negedge clk_core);
        update = 1'b0;
        skip = 1'b0;
        window_moved = 1'b0;
      end
    end

    // Counters across the half-word carry, with back-to-back events
    @(negedge clk_core);
    update = 1'b1;
    core_cycles(65600);
    fork
      core_cycles(2 * 65536 + 30);
      begin
        logic [31:0] result;
        bit completed;
        while (update_expected < 3 * 65536 + 20) begin
          access(1'b0, 8'h0D, 32'd0, result, completed);
          checks++;
          if (result !== update_at_read)
            fail($sformatf("UPDATES read 0x%08h while counting, expected 0x%08h", result, update_at_read));
        end
      end
    join
    update = 1'b0;

    // A read that would execute in the cycle after a low-half wrap waits for the carry. The read
    // may execute before the wrap can be placed, so the wrap is tried again.
    for (int attempt = 0; attempt < 8 && reads_held < 2; attempt++) begin
      bit placed;
      core_cycles(2);
      update = 1'b1;
      core_cycles(65535 - (update_expected % 65536));
      update = 1'b0;
      core_cycles(2);
      placed = 0;
      fork
        check_read(8'h0D);
        begin
          wait (u_port_core.request_synced === 1'b1);
          @(negedge clk_core);
          while (!done && !(phase_next != 2'd1 && phase_after_next == 2'd1))
            @(negedge clk_core);
          if (!done) begin
            placed = 1;
            update = 1'b1;
            @(negedge clk_core);
            update = 1'b0;
          end
        end
      join
      checks++;
      if (placed && update_at_read != update_expected)
        fail("the read did not wait for the carry");
      if (!placed) begin
        core_cycles(2);
        update = 1'b1;
        @(negedge clk_core);
        update = 1'b0;
      end
    end
    @(negedge clk_core);
    skip = 1'b1;
    update = 1'b0;
    last_skipped = 1'b1;
    core_cycles(3);
    skip = 1'b0;
    check_read(8'h0D);
    check_read(8'h0E);
    check_read(8'h0C);

    // RESYNC is cleared by a write of 1 unless an event meets the write
    sync_mode = 0;
    core_cycles(10);
    check_read(8'h0C);
    write_register(8'h0C, 32'h1);
    check_read(8'h0C);
    fork
      begin
        repeat (200) begin
          @(negedge clk_core);
          div_sync = 1'b1;
          @(negedge clk_core);
          div_sync = 1'b0;
          core_cycles(3);
        end
      end
      begin
        repeat (20)
          write_register(8'h0C, 32'h1);
      end
    join
    sync_mode = 1;
    core_cycles(12);
    check_read(8'h0C);

    // Core reset in every core cycle of a transfer, for writes and reads
    for (int offset = 0; offset < 48; offset++) begin
      core_reset_during(1'b1, offset);
      core_reset_during(1'b0, offset);
    end
    for (int offset = 0; offset < 24; offset++)
      core_reset_during(1'b1, offset, 1'b1);

    // Host reset in every clk_cfg cycle of a transfer
    for (int offset = 0; offset < 10; offset++)
      repeat (3)
        host_reset_during(offset);

    // A request while the core side is in reset waits for it
    rst_n = 1'b0;
    fork
      check_read(8'h00);
      begin
        #400;
        rst_n = 1'b1;
      end
    join

    $display("checks %0d, resync events %0d, STATUS clears that met an event %0d", checks, resync_events,
             resync_meets_clear);
    $display("core resets: write landed after %0d, read after %0d, write lost with a finished transfer %0d",
             reset_outcomes[0], reset_outcomes[1], reset_outcomes[2]);
    $display("writes released and reads acknowledged on the first or second clk_cfg edge of a core reset %0d and %0d",
             reset_outcomes[4], reset_outcomes[3]);
    $display("host side quiet at %0d core resets", host_quiet_checks);
    $display("reads held back by a counter carry %0d", reads_held);
    if (reads_held == 0 || resync_meets_clear == 0 || reset_outcomes[0] == 0 || reset_outcomes[1] == 0 || reset_outcomes[2] == 0
        || reset_outcomes[3] == 0 || reset_outcomes[4] == 0 || host_quiet_checks < 120)
      fail("a case was never reached");
    if (errors == 0)
      $display("PASS register_port_tb");
    else
      $display("FAIL register_port_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $error("watchdog");
    $finish;
  end

endmodule
