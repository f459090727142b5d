// Reset release timing against the specification's table, with the divider and its syncs
`timescale 1ns / 1ps

module reset_control_tb;

  localparam int RESETS = 400;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic div_sync = 1'b0;
  logic scan_mode = 1'b0;

  always #3.90625 clk_core = !clk_core;

  // Host clock at 25 MHz, asynchronous
  initial begin
    #7.3;
    forever #20.0 clk_cfg = !clk_cfg;
  end

  // Design
  logic       rst_divider_n;
  logic [4:0] rst_core_n;
  logic [3:0] rst_half_n;
  logic [4:0] rst_qtr_n;
  logic       rst_cfg_sync_n;
  logic       sync_pulse;
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] divider_state;
  logic       resync;
  logic [7:0] slot_phase_branch;
  logic [1:0] phase_now;
  logic [1:0] phase_next;
  logic [1:0] phase_after_next;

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

  int errors = 0;
  int checks = 0;
  bit armed = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $error("%0t: %s", $realtime, what);
  endtask

  // Edge counts since the last release of rst_n and rst_cfg_n
  int core_edges = 0;
  int aligned_edges = 0;
  int cfg_edges = 0;
  bit core_released = 0;
  bit divided_released = 0;
  bit cfg_released = 0;
  int core_release_edges [5] = '{0, 0, 0, 0, 0};
  int aligned_release [4] = '{0, 0, 0, 0};

  always @(posedge rst_n) begin
    core_edges = 0;
    aligned_edges = 0;
    core_released = 0;
    divided_released = 0;
  end

  always @(posedge rst_cfg_n) begin
    cfg_edges = 0;
    cfg_released = 0;
  end

  always @(posedge clk_core) begin
    if (rst_n)
      core_edges++;
  end

  always @(posedge clk_qtr) begin
    if (rst_n && !scan_mode)
      aligned_edges++;
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n)
      cfg_edges++;
  end

  // Release instants, checked just after each edge
  always @(posedge clk_core) begin
    #0.2;
    if (!scan_mode && rst_n) begin
      if (!core_released && rst_core_n != 5'd0) begin
        core_released = 1;
        checks++;
        if (rst_core_n != 5'h1F)
          fail("core reset copies leave on different edges");
        if (core_edges < 3 || core_edges > 4)
          fail($sformatf("rst_core_n left %0d core edges after rst_n", core_edges));
        else
          core_release_edges[core_edges]++;
      end
      if (!divided_released && (rst_half_n != 4'd0 || rst_qtr_n != 5'd0)) begin
        divided_released = 1;
        checks++;
        if (rst_half_n != 4'hF || rst_qtr_n != 5'h1F)
          fail("half and quarter reset copies leave on different edges");
        if (!clk_qtr || phase_now != 2'd0)
          fail("divided resets leave off an aligned edge");
        if (aligned_edges != 5)
          fail($sformatf("divided resets left on aligned edge %0d after reset", aligned_edges));
        else
          aligned_release[0]++;
      end
      if (core_released && !divided_released && aligned_edges > 5)
        fail("divided resets did not leave on the fifth aligned edge");
    end
  end

  always @(posedge clk_cfg) begin
    #0.2;
    if (!scan_mode && rst_cfg_n && !cfg_released && rst_cfg_sync_n) begin
      cfg_released = 1;
      checks++;
      if (cfg_edges < 2 || cfg_edges > 3)
        fail($sformatf("rst_cfg_n left after %0d clk_cfg edges", cfg_edges));
    end
  end

  // Assertion is immediate, and each reset leaves the other side alone
  always @(negedge rst_n) begin
    #0.5;
    checks++;
    if (!scan_mode && (rst_core_n != 5'd0 || rst_half_n != 4'd0 || rst_qtr_n != 5'd0 || rst_divider_n))
      fail("rst_n did not clear every synchronous reset at once");
  end

  always @(negedge rst_cfg_n) begin
    #0.5;
    checks++;
    if (rst_cfg_sync_n)
      fail("rst_cfg_n did not clear the host side at once");
  end

  always @(negedge rst_cfg_sync_n)
    if (armed && !scan_mode && rst_cfg_n)
      fail("host reset fell without rst_cfg_n");

  always @(negedge rst_core_n[4])
    if (armed && !scan_mode && rst_n)
      fail("core reset fell without rst_n");

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_sync();
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  // A core reset of random length from four cycles, released at a random instant
  task automatic core_reset();
    #($urandom_range(7800) * 1ps);
    rst_n = 1'b0;
    #(($urandom_range(3) == 0 ? 4.0 : 4.0 + $urandom_range(12)) * 7.8125);
    #($urandom_range(7800) * 1ps);
    rst_n = 1'b1;
    wait (rst_core_n[4] == 1'b1);
  endtask

  // Resets fall after time 0, so that every asynchronous clear sees an edge
  initial begin
    #1;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    armed = 1;
  end

  initial begin
    int choice;
    #100;
    rst_cfg_n = 1'b1;
    rst_n = 1'b1;
    wait (rst_core_n[4] == 1'b1);
    pulse_sync();
    wait_cycles(40);

    for (int count = 0; count < RESETS; count++) begin
      choice = $urandom_range(9);
      if (choice < 6) begin
        // Core reset, then a sync, sometimes a second one out of phase during the release
        core_reset();
        wait_cycles($urandom_range(6));
        pulse_sync();
        if (choice == 0) begin
          wait_cycles($urandom_range(12));
          pulse_sync();
        end
        wait_cycles(40);
        if (!divided_released)
          fail("divided resets never left");
      end else if (choice < 8) begin
        // Host reset alone, two cycles or more, at a random instant
        #($urandom_range(40000) * 1ps);
        rst_cfg_n = 1'b0;
        #(40.0 * (2 + $urandom_range(2)));
        #($urandom_range(40000) * 1ps);
        rst_cfg_n = 1'b1;
        #400;
      end else begin
        // Both together
        fork
          core_reset();
          begin
            rst_cfg_n = 1'b0;
            #80;
            rst_cfg_n = 1'b1;
          end
        join
        pulse_sync();
        wait_cycles(40);
      end
    end

    // Shift mode: every reset follows its input, and the divider's clear is held off
    scan_mode = 1'b1;
    repeat (20) begin
      #($urandom_range(20000) * 1ps);
      rst_n = $urandom_range(1);
      rst_cfg_n = $urandom_range(1);
      #0.5;
      checks++;
      if (rst_core_n != {5{rst_n}} || rst_half_n != {4{rst_n}} || rst_qtr_n != {5{rst_n}}
          || rst_cfg_sync_n != rst_cfg_n || rst_divider_n !== 1'b1)
        fail("shift mode does not pass the resets or clears the divider");
    end

    $display("checks %0d, core releases after 3 edges %0d, after 4 edges %0d, divided releases %0d",
             checks, core_release_edges[3], core_release_edges[4], aligned_release[0]);
    if (aligned_release[0] < RESETS / 2)
      fail("too few divided releases were checked");
    if (errors == 0)
      $display("PASS reset_control_tb");
    else
      $display("FAIL reset_control_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $error("watchdog");
    $finish;
  end

endmodule
