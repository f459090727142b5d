// Register port host: four-phase handshake on clk_cfg

  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_CTRL = 8'h01;
  localparam int ADDR_MODE = 8'h02;
  localparam int ADDR_PILOT = 8'h03;
  localparam int ADDR_FREQ_GAIN = 8'h04;
  localparam int ADDR_RATE_GAIN = 8'h05;
  localparam int ADDR_POWER_MIN = 8'h06;
  localparam int ADDR_TOTAL_MIN = 8'h07;
  localparam int ADDR_STEP_RANGE = 8'h08;
  localparam int ADDR_WINDOW = 8'h09;
  localparam int ADDR_NCO_FREQ = 8'h0A;
  localparam int ADDR_RATE_OFFSET = 8'h0B;
  localparam int ADDR_STATUS = 8'h0C;
  localparam int ADDR_UPDATES = 8'h0D;
  localparam int ADDR_SKIPS = 8'h0E;
  localparam int ADDR_WINDOW_STAT = 8'h0F;
  localparam int ADDR_CP_ANGLE = 8'h10;
  localparam int ADDR_PILOT_COUNT = 8'h11;
  localparam int ADDR_REPORTS = 8'h12;
  localparam int ID_VALUE = 32'h414E_5331;

  logic ack_before = 1'b0;
  int rdata_held = 0;
  bit rdata_hold_on = 1'b0;
  bit req_in_core_reset = 1'b0;
  bit req_in_core_reset_seen = 1'b0;
  logic req_before = 1'b0;
  bit host_busy = 1'b0;
  bit host_abort = 1'b0;
  int host_timeout = 400;
  bit host_model_writes = 1'b1;
  realtime host_req_t = 0.0;
  longint host_req_edge = 0;
  realtime host_ack_t = 0.0;
  realtime host_drop_t = 0.0;
  longint host_ack_edge = 0;
  longint host_accesses = 0;

  // The handshake itself runs in one process; tests hand it their accesses
  bit serve_request = 1'b0;
  bit serve_done = 1'b0;
  bit serve_we = 1'b0;
  int serve_address = 0;
  int serve_wdata = 0;
  int serve_rdata = 0;
  bit serve_acked = 1'b0;

  initial begin
    int n;
    forever begin
      while (!(serve_request && !serve_done))
        @(state_changed);
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      host_abort = 1'b0;
      req_in_core_reset_seen = !rst_n;
      if (!rst_n)
        req_in_core_reset = 1'b1;
      // the loop words may change from here on
      if (serve_we && dp_armed && (serve_address == 8'h08 || serve_address == 8'h0A || serve_address == 8'h0B))
        dp_invalidate();
      cfg_we = serve_we;
      cfg_addr = 8'(serve_address);
      cfg_wdata = serve_wdata;
      cfg_req = 1'b1;
      host_req_t = $realtime;
      host_req_edge = core_edge;
      if (mode_trial_open)
        mode_trial_raised = 1'b1;
      serve_acked = 1'b0;
      serve_rdata = 0;
      n = 0;
      forever begin
        @(posedge clk_cfg);
        @(negedge clk_cfg);
        if (host_abort)
          break;
        if (cfg_ack === 1'b1) begin
          serve_acked = 1'b1;
          serve_rdata = cfg_rdata;
          host_ack_t = $realtime;
          host_ack_edge = core_edge;
          break;
        end
        if (rst_n && rst_cfg_n)
          n++;
        if (n > host_timeout) begin
          `FAIL($sformatf("no cfg_ack for %s of address 0x%02h", serve_we ? "a write" : "a read", serve_address))
          break;
        end
      end
      if (!host_abort) begin
        @(posedge clk_cfg);
        @(negedge clk_cfg);
      end
      cfg_req = 1'b0;
      host_drop_t = $realtime;
      if (serve_acked && !host_abort) begin
        n = 0;
        forever begin
          @(posedge clk_cfg);
          @(negedge clk_cfg);
          if (host_abort || cfg_ack === 1'b0)
            break;
          n++;
          if (n > 100) begin
            `FAIL("cfg_ack stays high after cfg_req fell")
            break;
          end
        end
      end
      host_accesses++;
      if (serve_acked && serve_we && host_model_writes)
        model_write(serve_address, serve_wdata);
      serve_done = 1'b1;
      -> state_changed;
    end
  end

  // Stretches one low phase of clk_cfg so that the next access raises cfg_req at t_req. The
  // caller clears cfg_aligning after the access.
  task automatic align_request(realtime t_req);
    realtime edge_t;
    int cycles;
    cfg_aligning = 1'b1;
    @(posedge clk_cfg);
    edge_t = cfg_rise_t;
    cycles = $rtoi((t_req - cfg_period_ns / 2.0 - edge_t) / cfg_period_ns);
    if (cycles < 2)
      `FAIL("bench: no time to align the host clock")
    cfg_extra_low_ns = (t_req - cfg_period_ns / 2.0 - edge_t) - real'(cycles) * cfg_period_ns;
    repeat (cycles - 1)
      @(posedge clk_cfg);
  endtask

  // The simulator rounds each half period of clk_core to its time precision, so later edges are
  // counted from the last one at the period that it actually runs
  function automatic realtime core_edge_time(longint at_edge);
    return core_rise_t + real'(at_edge - core_edge) * core_period_t;
  endfunction

  // One access, from the next clk_cfg edge on. acked is low when the host's own reset cut it short.
  task automatic reg_access(input bit we, input int address, input int wdata, output int rdata, output bit acked);
    while (host_busy)
      @(posedge clk_cfg);
    host_busy = 1'b1;
    serve_we = we;
    serve_address = address;
    serve_wdata = wdata;
    serve_done = 1'b0;
    serve_request = 1'b1;
    -> state_changed;
    while (!serve_done)
      @(state_changed);
    serve_request = 1'b0;
    rdata = serve_rdata;
    acked = serve_acked;
    host_busy = 1'b0;
    if (!we && acked && address == ADDR_STATUS && checks_on)
      status_judge(rdata);
  endtask

  task automatic reg_write(int address, int value);
    int rdata;
    bit acked;
    reg_access(1'b1, address, value, rdata, acked);
    if (!acked)
      `FAIL($sformatf("write to 0x%02h not acknowledged", address))
  endtask

  task automatic reg_read(int address, output int value);
    bit acked;
    reg_access(1'b0, address, 0, value, acked);
    if (!acked)
      `FAIL($sformatf("read of 0x%02h not acknowledged", address))
  endtask

  task automatic reg_expect(int address, int expected, string what);
    int value;
    reg_read(address, value);
    if (value !== expected)
      `FAIL($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected))
  endtask

  // Register port checks on every falling clk_cfg edge

  function automatic void cfg_fall();
    if (checks_on && rst_cfg_n && $realtime - rst_cfg_fall_t > 2.0 * cfg_period_ns) begin
      if ($isunknown(cfg_ack))
        `FAIL("cfg_ack unknown")
      if (cfg_ack === 1'b1 && ack_before === 1'b0) begin
        if (cfg_req !== 1'b1)
          `FAIL("cfg_ack rose without cfg_req")
        if (!rst_n && $realtime - rst_fall_t > 3.0 * cfg_period_ns)
          `FAIL("cfg_ack rose while the core side was in reset")
        if (req_in_core_reset && (!rst_n || $realtime - rst_rise_t < 3.0 * period_ns))
          `FAIL("a request raised in reset was acknowledged before the core side left reset")
        req_in_core_reset = 1'b0;
        rdata_held = cfg_rdata;
        rdata_hold_on = !cfg_we;
      end
      if (cfg_ack === 1'b0 && ack_before === 1'b1 && cfg_req === 1'b1)
        `FAIL("cfg_ack fell while cfg_req was high")
      if (cfg_ack === 1'b1 && rdata_hold_on && cfg_rdata !== rdata_held)
        `FAIL("cfg_rdata changed while cfg_ack was high")
      if (cfg_ack !== 1'b1)
        rdata_hold_on = 1'b0;
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
  endfunction
