// Self-checking top-level testbench of anabatic_sync
`timescale 1ns/1ps

module anabatic_sync_tb;

  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.5;
  localparam longint unsigned R_NOM = 64'd2454267026;

  // Run selection
  string test_name = "workload";
  int unsigned run_seed = 1;
  real period_ns = 7.8125;
  real cfg_period_ns = 40.0;
  int errors = 0;
  bit finished = 0;

  `define FAIL(msg) begin errors++; $error("%0t ns: %s", $realtime, msg); end

  // DUT ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  // Both resets start high and fall after the unreset power-up run, so that every asynchronous
  // clear sees an edge whatever state the simulator starts the registers in
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic div_sync = 1'b0;
  logic fe_valid [4];
  logic [11:0] fe_i [4];
  logic [11:0] fe_q [4];
  logic fft_valid [4];
  logic fft_start [4];
  logic [11:0] fft_i [4];
  logic [11:0] fft_q [4];
  logic pil_valid [4];
  logic [12:0] pil_index [4];
  logic [11:0] pil_i [4];
  logic [11:0] pil_q [4];
  logic est_valid;
  logic [31:0] est_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  // Only the test-mode build drives scan_mode. Tied low, it lets the simulator drop the clock
  // muxes and the reset bypass, which makes every functional run about a quarter faster.
  logic scan_mode = 1'b0;
  logic [39:0] scan_out;

  initial begin
    for (int b = 0; b < 4; b++) begin
      fe_valid[b] = 1'b0;
      fe_i[b] = 12'd0;
      fe_q[b] = 12'd0;
      pil_valid[b] = 1'b0;
      pil_index[b] = 13'd0;
      pil_i[b] = 12'd0;
      pil_q[b] = 12'd0;
    end
  end

  anabatic_sync dut (
    .clk_core(clk_core), .div_sync(div_sync), .rst_n(rst_n),
    .clk_cfg(clk_cfg), .rst_cfg_n(rst_cfg_n),
    .fe0_valid(fe_valid[0]), .fe0_i(fe_i[0]), .fe0_q(fe_q[0]),
    .fe1_valid(fe_valid[1]), .fe1_i(fe_i[1]), .fe1_q(fe_q[1]),
    .fe2_valid(fe_valid[2]), .fe2_i(fe_i[2]), .fe2_q(fe_q[2]),
    .fe3_valid(fe_valid[3]), .fe3_i(fe_i[3]), .fe3_q(fe_q[3]),
    .fft0_valid(fft_valid[0]), .fft0_i(fft_i[0]), .fft0_q(fft_q[0]), .fft0_start(fft_start[0]),
    .fft1_valid(fft_valid[1]), .fft1_i(fft_i[1]), .fft1_q(fft_q[1]), .fft1_start(fft_start[1]),
    .fft2_valid(fft_valid[2]), .fft2_i(fft_i[2]), .fft2_q(fft_q[2]), .fft2_start(fft_start[2]),
    .fft3_valid(fft_valid[3]), .fft3_i(fft_i[3]), .fft3_q(fft_q[3]), .fft3_start(fft_start[3]),
    .pil0_valid(pil_valid[0]), .pil0_index(pil_index[0]), .pil0_i(pil_i[0]), .pil0_q(pil_q[0]),
    .pil1_valid(pil_valid[1]), .pil1_index(pil_index[1]), .pil1_i(pil_i[1]), .pil1_q(pil_q[1]),
    .pil2_valid(pil_valid[2]), .pil2_index(pil_index[2]), .pil2_i(pil_i[2]), .pil2_q(pil_q[2]),
    .pil3_valid(pil_valid[3]), .pil3_index(pil_index[3]), .pil3_i(pil_i[3]), .pil3_q(pil_q[3]),
    .est_valid(est_valid), .est_data(est_data),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
`ifdef TB_SCAN_MODE
    .scan_en(1'b0), .scan_mode(scan_mode), .scan_in(40'd0), .scan_out(scan_out)
`else
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(40'd0), .scan_out(scan_out)
`endif
  );

  // Clocks. All work tied to clk_core and the divided clocks runs in this one process, at the
  // edges themselves, so that the bench adds no evaluation passes of its own to the block's.
  real cfg_extra_low_ns = 0.0;
  bit cfg_aligning = 1'b0;
  int cfg_cycle = 0;
  realtime cfg_rise_t = -1.0;
  realtime cfg_rises [$];
  realtime cfg_fall_t = -1.0;

  // Divided clocks as the neighbours see them. Edge E samples div_sync high, E+2 and every fourth
  // edge after it are aligned, and the divider waits in (0, 0) for an aligned edge. A div_sync
  // sampled before the third core edge after rst_n rises is ignored.
  longint core_edge = 0;
  realtime core_rise_t = 0.0;
  realtime core_period_t = 0.0;
  bit div_h = 1'b0;
  bit div_q = 1'b0;
  bit clk_half_m = 1'b0;
  bit clk_qtr_m = 1'b0;
  bit cadence_valid = 1'b0;
  longint cadence_base = 0;
  bit cadence_pending = 1'b0;
  longint cadence_pending_base = 0;
  longint rst_high_edges = 0;
  bit first_aligned_seen = 1'b0;
  longint first_aligned_edge = 0;
  longint half_run_edge = 64'h7fffffffffffffff;
  longint half_at_release = 64'h7fffffffffffffff;
  int resync_events = 0;
  longint half_edges = 0;
  longint qtr_edges = 0;
  bit half_rose = 1'b0;
  bit qtr_rose = 1'b0;
  longint half_rise_edge = 0;
  longint qtr_rise_edge = 0;
  realtime rst_fall_t = -1.0;
  realtime rst_rise_t = 0.0;
  realtime rst_cfg_fall_t = -1.0;
  bit checks_on = 1'b0;

  function automatic void core_rise();
    bit aligned;
    bit next_q;
    bit sync_seen;
    bit old_h;
    bit old_q;
    core_edge = core_edge + 1;
    core_period_t = $realtime - core_rise_t;
    core_rise_t = $realtime;
    sync_seen = div_sync;
    old_h = div_h;
    old_q = div_q;
    if (!rst_n) begin
      div_h = 1'b0;
      div_q = 1'b0;
      cadence_valid = 1'b0;
      cadence_pending = 1'b0;
      first_aligned_seen = 1'b0;
      half_run_edge = 64'h7fffffffffffffff;
      half_at_release = 64'h7fffffffffffffff;
      rst_high_edges = 0;
    end else begin
      rst_high_edges = rst_high_edges + 1;
      if (cadence_pending && core_edge == cadence_pending_base) begin
        if (!(div_h == 1'b0 && div_q == 1'b0))
          resync_events = resync_events + 1;
        cadence_base = cadence_pending_base;
        cadence_valid = 1'b1;
        cadence_pending = 1'b0;
      end
      aligned = cadence_valid && core_edge >= cadence_base && ((core_edge - cadence_base) & 3) == 0;
      if (div_h == 1'b0 && div_q == 1'b0) begin
        if (aligned) begin
          div_h = 1'b1;
          div_q = 1'b1;
          if (!first_aligned_seen) begin
            first_aligned_seen = 1'b1;
            first_aligned_edge = core_edge;
            half_run_edge = core_edge + 16;
          end
        end
      end else begin
        next_q = div_h ? div_q : ~div_q;
        div_h = ~div_h;
        div_q = next_q;
      end
      if (sync_seen && rst_high_edges >= 3) begin
        cadence_pending = 1'b1;
        cadence_pending_base = core_edge + 2;
      end
    end
    if (div_h && !old_h) begin
      half_edges = half_edges + 1;
      half_rose = 1'b1;
      half_rise_edge = core_edge;
      if (core_edge == half_run_edge)
        half_at_release = half_edges;
    end
    if (div_q && !old_q) begin
      qtr_edges = qtr_edges + 1;
      qtr_rose = 1'b1;
      qtr_rise_edge = core_edge;
    end
    clk_half_m = div_h;
    clk_qtr_m = div_q;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("cfg_ns=%f", cfg_period_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      core_rise();
      #(period_ns / 2.0);
      clk_core = 1'b0;
      core_fall();
    end
  end

  initial begin
    #(3.3);
    forever begin
      clk_cfg = 1'b1;
      cfg_rise_t = $realtime;
      cfg_rises.push_back(cfg_rise_t);
      if (cfg_rises.size() > 64)
        void'(cfg_rises.pop_front());
      #(cfg_period_ns / 2.0);
      clk_cfg = 1'b0;
      cfg_fall_t = $realtime;
      cfg_fall();
      // the host clock drifts against clk_core: now and then a low phase is a little longer
      cfg_cycle++;
      if (!cfg_aligning && cfg_extra_low_ns == 0.0 && cfg_cycle % 37 == 0)
        cfg_extra_low_ns = 0.37 * real'(cfg_cycle % 13);
      #(cfg_period_ns / 2.0 + cfg_extra_low_ns);
      cfg_extra_low_ns = 0.0;
    end
  end

  function automatic bit half_running(longint at_edge);
    return rst_n && first_aligned_seen && at_edge > half_run_edge;
  endfunction

  // After rst_n every branch drains the FFT for this many clk_half cycles from the release of the
  // half domain: no window starts on the FFT port and no pilot is taken
  localparam longint DRAIN_HALF_CYCLES = 294912;
  function automatic bit draining();
    return half_edges - half_at_release <= DRAIN_HALF_CYCLES;
  endfunction

  // The correlators are held clear through the drain, so a kept sample that reaches the FFT port
  // on one of the first CLEAR_HALF_CYCLES clk_half edges after the release is numbered n = 0
  localparam longint CLEAR_HALF_CYCLES = 294910;
  function automatic bit correlators_held();
    return half_edges - half_at_release <= CLEAR_HALF_CYCLES;
  endfunction

  `include "tb_util.svh"
  `include "tb_channel.svh"
  `include "tb_model.svh"
  `include "tb_coefficients.svh"
  `include "tb_datapath.svh"
  `include "tb_peak.svh"
  `include "tb_fft.svh"
  `include "tb_host.svh"
  `include "tb_reports.svh"
  `include "tb_monitor.svh"
  `include "tb_sequences.svh"
  `include "tb_tests.svh"
  `include "tb_reference.svh"

  `TB_RUN("reference", test_reference())

  // Watchdog
  real watchdog_ms = 30.0;
  initial begin
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    #(watchdog_ms * 1.0e6);
    `FAIL("watchdog: the run did not finish")
    $display("BENCH FAIL watchdog after %0.1f ms of simulated time", watchdog_ms);
    $finish;
  end

endmodule
