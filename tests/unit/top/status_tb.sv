// STATUS, PILOT_COUNT and REPORTS read in every core cycle while combinations and reports land
`timescale 1ns / 1ps

module status_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.90625 clk_core = !clk_core;

  localparam logic [7:0] ADDRESS_POWER_MIN = 8'h06;
  localparam logic [7:0] ADDRESS_TOTAL_MIN = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_PILOT_COUNT = 8'h11;
  localparam logic [7:0] ADDRESS_REPORTS = 8'h12;

  // Register port side, driven here as the core side of the port would
  logic        execute = 1'b0;
  logic        held_write = 1'b0;
  logic [7:0]  held_address = ADDRESS_STATUS;
  logic [31:0] held_data = 32'd0;

  // Branch reports
  logic [3:0]   rpt_valid = 4'd0;
  logic [103:0] rpt_phase_all = '0;
  logic [163:0] rpt_slope_all = '0;
  logic [95:0]  rpt_power_all = '0;
  logic [31:0]  rpt_count_all = '0;
  logic [15:0]  rpt_flags_all = '0;

  // Design
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        read_wait;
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
  logic [31:0] nco_freq;
  logic [31:0] rate_offset;
  logic        update;
  logic        skip;
  logic [3:0]  last_used;
  logic        last_skipped;

  combiner_loops u_combiner_loops (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .scan_en       (scan_en),
    .rpt_valid     (rpt_valid),
    .rpt_phase_all (rpt_phase_all),
    .rpt_slope_all (rpt_slope_all),
    .rpt_power_all (rpt_power_all),
    .rpt_count_all (rpt_count_all),
    .rpt_flags_all (rpt_flags_all),
    .power_min     (power_min),
    .total_min     (total_min),
    .freq_gain     (freq_gain),
    .rate_gain     (rate_gain),
    .step_range    (step_range),
    .freq_loop_en  (freq_loop_en),
    .rate_loop_en  (rate_loop_en),
    .host_freq_we  (host_freq_we),
    .host_freq     (host_freq),
    .host_rate_we  (host_rate_we),
    .host_rate     (host_rate),
    .nco_freq      (nco_freq),
    .rate_offset   (rate_offset),
    .update        (update),
    .skip          (skip),
    .last_used     (last_used),
    .last_skipped  (last_skipped)
  );

  register_file u_register_file (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .execute      (execute),
    .held_write   (held_write),
    .held_address (held_address),
    .held_data    (held_data),
    .read_value   (register_value),
    .read_wait    (read_wait),
    .resync_event (1'b0),
    .window_set   (1'b0),
    .update       (update),
    .skip         (skip),
    .last_used    (last_used),
    .last_skipped (last_skipped),
    .window_moved (1'b0),
    .frame_d      (16'd0),
    .cp_angle     (16'd0),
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

  report_registers u_report_registers (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rpt_valid      (rpt_valid),
    .rpt_count_all  (rpt_count_all),
    .held_address   (held_address),
    .register_value (register_value),
    .read_value     (read_value)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $error("%0t: %s", $realtime, what);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Whole values that a read may return: the one before the latest event and the one after it
  logic [31:0] value_before;
  logic [31:0] value_after;
  int          changes_seen = 0;

  always @(posedge clk_core)
    if (rst_n && !execute) begin
      checks++;
      if (read_value === value_after) begin
        if (value_before !== value_after)
          changes_seen++;
        value_before = value_after;
      end else if (read_value !== value_before) begin
        fail($sformatf("address 0x%02h reads 0x%08h between 0x%08h and 0x%08h", held_address, read_value,
                       value_before, value_after));
        value_before = read_value;
      end
    end

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] read_address;
    read_address = held_address;
    @(negedge clk_core);
    execute = 1'b1;
    held_write = 1'b1;
    held_address = address;
    held_data = data;
    @(negedge clk_core);
    execute = 1'b0;
    held_write = 1'b0;
    held_address = read_address;
  endtask

  // Expected combination: used branches and skip, as the specification's combiner gives them
  logic [23:0] power_threshold = 24'h000100;
  logic [25:0] total_threshold = 26'h0000400;
  logic [7:0]  pilot_counts [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  logic [7:0]  report_totals [4] = '{8'd0, 8'd0, 8'd0, 8'd0};

  function automatic logic [31:0] status_of(input logic [3:0] valid, input logic [23:0] power [4],
                                            input logic [3:0] flags [4]);
    logic [3:0]  used;
    logic        moved;
    logic [25:0] total;
    used = 4'd0;
    moved = 1'b0;
    total = 26'd0;
    for (int b = 0; b < 4; b++) begin
      used[b] = valid[b] && !flags[b][0] && !flags[b][1] && !flags[b][3] && power[b] >= power_threshold;
      moved = moved || (valid[b] && flags[b][2]);
      if (used[b])
        total = total + 26'(power[b]);
    end
    status_of = {24'd0, used, 1'b0, moved || used == 4'd0 || total < total_threshold, 2'b00};
  endfunction

  function automatic logic [31:0] expected_value(input logic [7:0] address, input logic [31:0] status);
    case (address)
      ADDRESS_STATUS: expected_value = status;
      ADDRESS_PILOT_COUNT: expected_value = {pilot_counts[3], pilot_counts[2], pilot_counts[1], pilot_counts[0]};
      ADDRESS_REPORTS: expected_value = {report_totals[3], report_totals[2], report_totals[1], report_totals[0]};
      default: expected_value = 32'd0;
    endcase
  endfunction

  // One symbol's reports, all in one cycle, then time for the combination to reach STATUS
  logic [31:0] status_now = 32'd0;

  task automatic symbol(input logic [3:0] valid, input logic [23:0] power [4], input logic [3:0] flags [4]);
    logic [7:0] count;
    @(negedge clk_core);
    value_before = expected_value(held_address, status_now);
    status_now = status_of(valid, power, flags);
    for (int b = 0; b < 4; b++)
      if (valid[b]) begin
        count = 8'($urandom_range(45, 20));
        pilot_counts[b] = count;
        report_totals[b]++;
        rpt_count_all[8*b +: 8] = count;
        rpt_power_all[24*b +: 24] = power[b];
        rpt_flags_all[4*b +: 4] = flags[b];
        rpt_phase_all[26*b +: 26] = 26'($signed(17'($urandom)));
        rpt_slope_all[41*b +: 41] = 41'($signed(24'($urandom)));
      end
    rpt_valid = valid;
    value_after = expected_value(held_address, status_now);
    @(negedge clk_core);
    rpt_valid = 4'd0;
    core_cycles($urandom_range(80, 40));
    checks++;
    if (read_value !== value_after)
      fail($sformatf("address 0x%02h reads 0x%08h after the symbol, expected 0x%08h", held_address, read_value,
                     value_after));
  endtask

  function automatic logic [23:0] random_power();
    random_power = 24'($urandom_range(32'h3FFFF, 32'h80));
  endfunction

  logic [23:0] power [4];
  logic [3:0]  flags [4];
  logic [3:0]  valid;
  logic [7:0]  held_address_list [3] = '{ADDRESS_STATUS, ADDRESS_PILOT_COUNT, ADDRESS_REPORTS};

  initial begin
    value_before = 32'd0;
    value_after = 32'd0;
    core_cycles(4);
    rst_n = 1'b1;
    core_cycles(4);

    foreach (held_address_list[i]) begin
      held_address = held_address_list[i];
      value_before = expected_value(held_address, status_now);
      value_after = value_before;

      // A combination with all four branches applied, then one with branch 0 alone, skipped
      for (int b = 0; b < 4; b++) begin
        power[b] = 24'h030000;
        flags[b] = 4'd0;
      end
      symbol(4'hF, power, flags);
      write_register(ADDRESS_POWER_MIN, 32'h0002_8000);
      write_register(ADDRESS_TOTAL_MIN, 32'h03FF_FFFF);
      power_threshold = 24'h028000;
      total_threshold = 26'h3FF_FFFF;
      for (int b = 1; b < 4; b++)
        power[b] = 24'h020000;
      symbol(4'hF, power, flags);
      write_register(ADDRESS_POWER_MIN, 32'h0000_0100);
      write_register(ADDRESS_TOTAL_MIN, 32'h0000_0400);
      power_threshold = 24'h000100;
      total_threshold = 26'h0000400;

      // Random symbols: powers about the thresholds, flags, branches without a report
      for (int s = 0; s < 60; s++) begin
        for (int b = 0; b < 4; b++) begin
          power[b] = random_power();
          flags[b] = ($urandom_range(3) == 0) ? 4'($urandom) : 4'd0;
        end
        if ($urandom_range(3) == 0) begin
          power_threshold = 24'($urandom_range(32'h30000, 32'h100));
          total_threshold = 26'($urandom_range(32'h80000, 32'h400));
          write_register(ADDRESS_POWER_MIN, {8'd0, power_threshold});
          write_register(ADDRESS_TOTAL_MIN, {6'd0, total_threshold});
        end
        valid = ($urandom_range(3) == 0) ? 4'($urandom_range(14, 1)) : 4'hF;
        symbol(valid, power, flags);
      end
    end

    $display("checks %0d, changes of the read value %0d", checks, changes_seen);
    if (changes_seen < 100)
      fail("too few changes of the read value");
    if (errors == 0)
      $display("PASS status_tb");
    else
      $display("FAIL status_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
