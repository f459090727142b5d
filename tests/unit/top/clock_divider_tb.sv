// Divider and slot phase unit test against the specification's alignment rule
`timescale 1ns / 1ps

module clock_divider_tb;

  localparam int SCENARIOS = 3000;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic div_sync = 1'b0;
  logic scan_mode = 1'b0;

  always #3.90625 clk_core = !clk_core;

  // Design
  logic       rst_divider_n;
  logic       sync_pulse;
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] divider_state;
  logic       resync;
  logic [7:0] slot_phase_branch;
  logic [1:0] phase_now;
  logic [1:0] phase_next;
  logic [1:0] phase_after_next;

  reset_sync u_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_divider_n)
  );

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

  // Reference: the edge E that samples div_sync high makes E+2 aligned, and every fourth edge
  // after an aligned edge is aligned until the next sync. The divider leaves (0,0) only there.
  int   edge_index = 0;
  int   pending [$];
  int   last_aligned = -100;
  bit   locked = 0;
  bit   model_half = 0;
  bit   model_quarter = 0;
  bit   expect_resync = 0;
  int   errors = 0;
  int   checks = 0;

  // Coverage of the sync cases
  int   first_syncs = 0;
  int   in_phase = 0;
  int   out_of_phase [4] = '{0, 0, 0, 0};
  int   while_waiting = 0;
  int   during_reset = 0;
  int   after_release = 0;
  int   cycles_since_release = 0;

  function automatic logic [1:0] phase_of(input bit half, input bit quarter);
    case ({half, quarter})
      2'b11: phase_of = 2'd0;
      2'b01: phase_of = 2'd1;
      2'b10: phase_of = 2'd2;
      default: phase_of = 2'd3;
    endcase
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $error("edge %0d: %s", edge_index, what);
  endtask

  always @(negedge rst_divider_n) begin
    pending.delete();
    locked = 0;
    model_half = 0;
    model_quarter = 0;
  end

  // Model step on every edge, from the values before the edge
  always @(posedge clk_core) begin
    bit aligned;
    bit synced;
    edge_index++;
    if (!rst_divider_n) begin
      if (div_sync)
        during_reset++;
      cycles_since_release = 0;
    end else begin
      cycles_since_release++;
      synced = 0;
      foreach (pending[i])
        if (pending[i] == edge_index)
          synced = 1;
      while (pending.size() > 0 && pending[0] <= edge_index)
        void'(pending.pop_front());
      aligned = synced || (locked && edge_index == last_aligned + 4);

      // The design shows the resync in the cycle before the aligned edge
      checks++;
      if (resync !== (synced && (model_half || model_quarter)))
        fail($sformatf("resync %b, expected %b", resync, synced && (model_half || model_quarter)));

      if (synced) begin
        if (!locked) begin
          first_syncs++;
        end else if (!model_half && !model_quarter) begin
          if (edge_index == last_aligned + 4)
            in_phase++;
          else
            while_waiting++;
        end else begin
          out_of_phase[phase_of(model_half, model_quarter)]++;
        end
      end

      if (model_half || model_quarter || aligned) begin
        model_quarter = model_quarter ^ !model_half;
        model_half = !model_half;
      end
      if (aligned) begin
        last_aligned = edge_index;
        locked = 1;
      end
      if (div_sync) begin
        pending.push_back(edge_index + 2);
        if (cycles_since_release <= 3)
          after_release++;
      end
    end
  end

  // Compare after the edge
  logic [1:0] partition_phase [4];
  logic [1:0] phase_next_before;

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++)
      partition_phase[b] <= slot_phase_branch[2*b +: 2];
    phase_next_before <= phase_next;
  end

  always @(negedge clk_core) begin
    if (!scan_mode && rst_divider_n) begin
      checks++;
      if (divider_state !== {model_half, model_quarter})
        fail($sformatf("state %b, expected %b%b", divider_state, model_half, model_quarter));
      if (clk_half !== model_half || clk_qtr !== model_quarter)
        fail("divided clocks differ from the state");
      if (phase_now !== phase_of(model_half, model_quarter))
        fail("phase_now is not the present cycle's phase");
      if (phase_next_before !== phase_now)
        fail("phase_next did not give this cycle's phase");
      for (int b = 0; b < 4; b++)
        if (partition_phase[b] !== phase_of(model_half, model_quarter))
          fail($sformatf("branch %0d first slot_phase register holds %0d", b, partition_phase[b]));
    end
  end

  // Divided clock periods: never shortened
  realtime last_qtr_rise = 0.0;
  realtime last_half_rise = 0.0;

  always @(posedge clk_qtr) begin
    if (!scan_mode && last_qtr_rise > 0.0 && $realtime - last_qtr_rise < 31.2)
      fail($sformatf("clk_qtr period %0.3f ns", $realtime - last_qtr_rise));
    last_qtr_rise = $realtime;
  end

  always @(posedge clk_half) begin
    if (!scan_mode && last_half_rise > 0.0 && $realtime - last_half_rise < 15.6)
      fail($sformatf("clk_half period %0.3f ns", $realtime - last_half_rise));
    last_half_rise = $realtime;
  end

  task automatic pulse_sync();
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Reset at a random instant within a cycle, for at least four cycles
  task automatic pulse_reset(input bit with_syncs);
    #($urandom_range(7000) * 1ps);
    rst_n = 1'b0;
    repeat ($urandom_range(9, 4)) begin
      if (with_syncs && $urandom_range(1))
        pulse_sync();
      else
        wait_cycles(1);
    end
    #($urandom_range(7000) * 1ps);
    rst_n = 1'b1;
  endtask

  // Resets fall after time 0, so that every asynchronous clear sees an edge
  initial begin
    #1;
    rst_n = 1'b0;
  end

  initial begin
    int choice;
    wait_cycles(3);
    pulse_sync();
    rst_n = 1'b1;

    // No sync: the divider waits in (0,0)
    wait_cycles(20);
    if (divider_state !== 2'b00)
      fail("divider left (0,0) without a sync");

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      choice = $urandom_range(99);
      if (choice < 55) begin
        // One sync at a random distance
        wait_cycles($urandom_range(12));
        pulse_sync();
      end else if (choice < 75) begin
        // Two or three syncs close together, so that one meets a stretched slot
        pulse_sync();
        wait_cycles($urandom_range(3));
        pulse_sync();
        if ($urandom_range(1))
          pulse_sync();
      end else if (choice < 90) begin
        // A long run without a sync
        wait_cycles($urandom_range(40, 8));
      end else begin
        // Reset, syncs during it, and a sync in the first cycles after it
        pulse_reset(1'b1);
        wait_cycles($urandom_range(4));
        pulse_sync();
      end
    end

    // Shift mode passes clk_core to both divided clocks
    wait_cycles(4);
    scan_mode = 1'b1;
    repeat (8) begin
      @(posedge clk_core);
      #0.5;
      if (clk_half !== 1'b1 || clk_qtr !== 1'b1)
        fail("shift mode does not pass clk_core");
      @(negedge clk_core);
      #0.5;
      if (clk_half !== 1'b0 || clk_qtr !== 1'b0)
        fail("shift mode does not pass clk_core");
    end

    $display("checks %0d, syncs in phase %0d, out of phase from (1,1) %0d, (0,1) %0d, (1,0) %0d",
             checks, in_phase, out_of_phase[0], out_of_phase[1], out_of_phase[2]);
    $display("first syncs %0d, syncs while stretched %0d, during reset %0d, within three cycles of release %0d",
             first_syncs, while_waiting, during_reset, after_release);
    if (first_syncs == 0 || in_phase == 0 || out_of_phase[0] == 0 || out_of_phase[1] == 0 || out_of_phase[2] == 0
        || while_waiting == 0 || during_reset == 0 || after_release == 0)
      fail("a sync case was never reached");
    if (errors == 0)
      $display("PASS clock_divider_tb");
    else
      $display("FAIL clock_divider_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
