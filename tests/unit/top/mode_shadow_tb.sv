// MODE and PILOT writes around window starts: every branch loads what the top's shadow took
`timescale 1ns / 1ps

module mode_shadow_tb;

  localparam int BRANCHES = 4;
  localparam int STARTS = 256;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic div_sync = 1'b0;

  always #3.90625 clk_core = !clk_core;

  // Host clock at 25 MHz, asynchronous
  initial begin
    #7.3;
    forever #20.0 clk_cfg = !clk_cfg;
  end

  // Host port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Design, with the front ends and the FFTs silent
  logic [3:0]  fft_valid;
  logic [3:0]  fft_start;
  logic [11:0] fft_i [BRANCHES];
  logic [11:0] fft_q [BRANCHES];
  logic        est_valid;
  logic [31:0] est_data;
  logic [39:0] scan_out;

  anabatic_sync u_dut (
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .rst_n      (rst_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .fe0_valid  (1'b0),
    .fe0_i      (12'd0),
    .fe0_q      (12'd0),
    .fe1_valid  (1'b0),
    .fe1_i      (12'd0),
    .fe1_q      (12'd0),
    .fe2_valid  (1'b0),
    .fe2_i      (12'd0),
    .fe2_q      (12'd0),
    .fe3_valid  (1'b0),
    .fe3_i      (12'd0),
    .fe3_q      (12'd0),
    .fft0_valid (fft_valid[0]),
    .fft0_i     (fft_i[0]),
    .fft0_q     (fft_q[0]),
    .fft0_start (fft_start[0]),
    .fft1_valid (fft_valid[1]),
    .fft1_i     (fft_i[1]),
    .fft1_q     (fft_q[1]),
    .fft1_start (fft_start[1]),
    .fft2_valid (fft_valid[2]),
    .fft2_i     (fft_i[2]),
    .fft2_q     (fft_q[2]),
    .fft2_start (fft_start[2]),
    .fft3_valid (fft_valid[3]),
    .fft3_i     (fft_i[3]),
    .fft3_q     (fft_q[3]),
    .fft3_start (fft_start[3]),
    .pil0_valid (1'b0),
    .pil0_index (13'd0),
    .pil0_i     (12'd0),
    .pil0_q     (12'd0),
    .pil1_valid (1'b0),
    .pil1_index (13'd0),
    .pil1_i     (12'd0),
    .pil1_q     (12'd0),
    .pil2_valid (1'b0),
    .pil2_index (13'd0),
    .pil2_i     (12'd0),
    .pil2_q     (12'd0),
    .pil3_valid (1'b0),
    .pil3_index (13'd0),
    .pil3_i     (12'd0),
    .pil3_q     (12'd0),
    .est_valid  (est_valid),
    .est_data   (est_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (40'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int checks = 0;
  bit armed = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $error("%0t: %s", $realtime, what);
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

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    #1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  // Window starts at the top: the edge that loads its shadow, and whether the shadow changed
  wire clk_qtr_probe = u_dut.clk_qtr;
  wire clk_half_probe = u_dut.clk_half;

  int      top_starts = 0;
  realtime top_load_time = 0.0;
  bit      top_changed [STARTS];

  always @(posedge clk_qtr_probe)
    if (armed) begin
      if (u_dut.u_window_counter.output_next && u_dut.u_window_counter.window_start)
        top_load_time = $realtime;
      if (u_dut.u_window_counter.start_flag) begin
        top_starts++;
        top_changed[top_starts % STARTS] = 1'b0;
      end
      if (u_dut.u_window_counter.shadow_changed)
        top_changed[top_starts % STARTS] = 1'b1;
    end

  // The same starts where each branch loads its shadow, which must take the top's mode
  int      branch_starts [BRANCHES] = '{0, 0, 0, 0};
  realtime branch_load_time = 0.0;
  bit      branch_changed [BRANCHES][STARTS];
  logic    branch_load [BRANCHES];
  logic [33:0] branch_fields [BRANCHES];
  logic [3:0]  branch_held_mode [BRANCHES];

  assign branch_load[0] = u_dut.u_branch0.u_conf_shadow.load;
  assign branch_load[1] = u_dut.u_branch1.u_conf_shadow.load;
  assign branch_load[2] = u_dut.u_branch2.u_conf_shadow.load;
  assign branch_load[3] = u_dut.u_branch3.u_conf_shadow.load;
  assign branch_fields[0] = u_dut.u_branch0.u_conf_shadow.incoming;
  assign branch_fields[1] = u_dut.u_branch1.u_conf_shadow.incoming;
  assign branch_fields[2] = u_dut.u_branch2.u_conf_shadow.incoming;
  assign branch_fields[3] = u_dut.u_branch3.u_conf_shadow.incoming;
  assign branch_held_mode[0] = u_dut.u_branch0.u_conf_shadow.held[33:30];
  assign branch_held_mode[1] = u_dut.u_branch1.u_conf_shadow.held[33:30];
  assign branch_held_mode[2] = u_dut.u_branch2.u_conf_shadow.held[33:30];
  assign branch_held_mode[3] = u_dut.u_branch3.u_conf_shadow.held[33:30];

  always @(posedge clk_half_probe)
    if (armed)
      for (int b = 0; b < BRANCHES; b++) begin
        if (branch_load[b]) begin
          branch_load_time = $realtime;
          branch_starts[b]++;
          // a mode change is a change of FFT_MODE or GUARD, the fields that set the window
          branch_changed[b][branch_starts[b] % STARTS] = (branch_fields[b][33:30] !== branch_held_mode[b]);
          checks++;
          if (branch_fields[b] !== {u_dut.u_window_counter.shadow_fft_mode, u_dut.u_window_counter.shadow_guard,
                                    u_dut.u_window_counter.shadow_cp_shift, u_dut.u_window_counter.shadow_k0,
                                    u_dut.u_window_counter.shadow_last_index})
            fail($sformatf("branch %0d loads FFT_MODE %0d, GUARD %0d, CP_SHIFT %0d, K0 %0d and LAST_INDEX %0d at start %0d, the top took %0d, %0d, %0d, %0d and %0d",
                           b, branch_fields[b][33:32], branch_fields[b][31:30], branch_fields[b][29:27],
                           branch_fields[b][26:13], branch_fields[b][12:0], branch_starts[b],
                           u_dut.u_window_counter.shadow_fft_mode, u_dut.u_window_counter.shadow_guard,
                           u_dut.u_window_counter.shadow_cp_shift, u_dut.u_window_counter.shadow_k0,
                           u_dut.u_window_counter.shadow_last_index));
        end
      end

  // A mode change is one for the top's peak search exactly where it is one for the branches
  int mode_changes = 0;
  int compared = 0;

  task automatic compare_changes(input int start);
    for (int b = 0; b < BRANCHES; b++) begin
      checks++;
      if (top_changed[start % STARTS] !== branch_changed[b][start % STARTS])
        fail($sformatf("start %0d: the top sees %0s mode change, branch %0d %0s", start,
                       top_changed[start % STARTS] ? "a" : "no", b, branch_changed[b][start % STARTS] ? "one" : "none"));
    end
    compared++;
    if (top_changed[start % STARTS])
      mode_changes++;
  endtask

  // Where each write executed against the start that follows or precedes it
  realtime write_time = 0.0;
  int      writes_ahead = 0;
  int      writes_between = 0;
  int      writes_behind = 0;

  always @(posedge clk_core)
    if (u_dut.execute && u_dut.held_write && (u_dut.held_address == 8'h02 || u_dut.held_address == 8'h03))
      write_time = $realtime;

  logic [31:0] modes [6] = '{32'h4C, 32'h41, 32'h40, 32'h48, 32'h50, 32'h44};
  logic [31:0] pilots [3] = '{32'h06A0_06A8, 32'h0690_0698, 32'h06A8_06A8};

  initial begin
    int start_before;
    // The clocks run from the random start first, so that the reset synchronizers' outputs fall
    // from high when rst_n falls and clear every domain
    core_cycles(8);
    pulse_sync();
    core_cycles(24);
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    #90;
    rst_cfg_n = 1'b1;
    #20;
    rst_n = 1'b1;
    core_cycles(8);
    pulse_sync();
    armed = 1;

    // Loops idle and the window held, so that every window is 2(N + G) outputs long
    write_register(8'h01, 32'h7);

    for (int trial = 0; trial < 36; trial++) begin
      logic [7:0]  address;
      logic [31:0] data;
      if (trial % 3 == 2) begin
        address = 8'h03;
        data = pilots[(trial / 3) % 3];
      end else begin
        address = 8'h02;
        data = modes[(trial - trial / 3) % 6];
      end

      // The request rises from about 40 core cycles before the start to 60 after it
      start_before = top_starts;
      wait ($signed({1'b0, u_dut.u_window_counter.count}) == u_dut.u_window_counter.window_last - 17'sd20);
      core_cycles($urandom_range(200, 100));
      write_register(address, data);
      wait (top_starts > start_before);
      core_cycles(40);
      wait (branch_starts[0] >= top_starts && branch_starts[3] >= top_starts);
      core_cycles(8);
      if (write_time < top_load_time)
        writes_ahead++;
      else if (write_time < branch_load_time)
        writes_between++;
      else
        writes_behind++;
    end

    // Two more starts, so that the last write's start is complete everywhere
    start_before = top_starts;
    wait (top_starts > start_before + 1);
    wait (branch_starts[0] >= top_starts && branch_starts[3] >= top_starts);
    core_cycles(40);
    for (int start = 1; start < top_starts && start < STARTS; start++)
      compare_changes(start);

    $display("checks %0d, starts compared %0d, mode changes %0d", checks, compared, mode_changes);
    $display("writes before the top's shadow load %0d, between it and the branches' loads %0d, after them %0d",
             writes_ahead, writes_between, writes_behind);
    if (writes_ahead < 4 || writes_between < 4 || writes_behind < 4 || mode_changes < 20)
      fail("a case was never reached");
    if (errors == 0)
      $display("PASS mode_shadow_tb");
    else
      $display("FAIL mode_shadow_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $error("watchdog");
    $finish;
  end

endmodule
