// PILOT_COUNT and REPORTS as the pilots driven at the ports make them

  // A report must reach the combiner within the loop latency of 32 core cycles from its last
  // pilot, and the registers take it a few landing stages later. A read requested this long
  // after a pilot's capture must show its report, and an earlier one may show it or not.
  localparam longint REPORT_LATE = 40;
  localparam int REPORT_HISTORY = 256;

  // register words after each capture edge that made reports, oldest first
  longint report_edge [$];
  longint report_late [$];
  int report_counts [$];
  int report_totals [$];
  int report_count_word = 0;
  int report_total_word = 0;

  // what the last reads returned
  int report_read_counts = 0;
  int report_read_totals = 0;
  longint report_reads = 0;
  longint report_reads_open = 0;
  longint status_reads = 0;

  function automatic void report_push(longint at_edge, longint late);
    report_edge.push_back(at_edge);
    report_late.push_back(late);
    report_counts.push_back(report_count_word);
    report_totals.push_back(report_total_word);
    if (report_edge.size() > REPORT_HISTORY) begin
      void'(report_edge.pop_front());
      void'(report_late.pop_front());
      void'(report_counts.pop_front());
      void'(report_totals.pop_front());
    end
  endfunction

  // rst_n clears both registers at once
  function automatic void report_reset();
    report_edge.delete();
    report_late.delete();
    report_counts.delete();
    report_totals.delete();
    report_count_word = 0;
    report_total_word = 0;
    report_push(core_edge, 0);
  endfunction

  // The reports of one capture edge, flagged or not, refused by the combiner or not
  function automatic void report_group(longint at_edge, bit valid [4], int count [4]);
    bit any;
    any = 1'b0;
    for (int b = 0; b < 4; b++)
      if (valid[b]) begin
        report_count_word[8 * b +: 8] = 8'(count[b]);
        report_total_word[8 * b +: 8] = report_total_word[8 * b +: 8] + 8'd1;
        any = 1'b1;
      end
    if (any)
      report_push(at_edge, REPORT_LATE);
  endfunction

  function automatic int report_word(int address, int k);
    return address == ADDR_PILOT_COUNT ? report_counts[k] : report_totals[k];
  endfunction

  // Entries that a read from from_edge to to_edge may show: from the newest one that it must show
  // to the newest one captured before its cfg_ack
  function automatic void report_candidates(longint from_edge, longint to_edge, output int low, output int high);
    low = 0;
    high = 0;
    foreach (report_edge[k]) begin
      if (report_edge[k] + report_late[k] < from_edge)
        low = k;
      if (report_edge[k] < to_edge)
        high = k;
    end
    if (high < low)
      high = low;
  endfunction

  // The entry that the last read's value matches, or -1 after a failure
  function automatic int report_judge(int address, int value, string what);
    int low;
    int high;
    int found;
    string name;
    string expected;
    name = address == ADDR_PILOT_COUNT ? "PILOT_COUNT" : "REPORTS";
    report_candidates(host_req_edge, host_ack_edge, low, high);
    found = -1;
    for (int k = low; k <= high && found < 0; k++)
      if (report_word(address, k) == value)
        found = k;
    report_reads++;
    if (high > low)
      report_reads_open++;
    if (found < 0) begin
      if (high == low) begin
        `FAIL($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, name, value, report_word(address, low)))
      end else begin
        expected = "";
        for (int k = low; k <= high; k++)
          expected = {expected, $sformatf(" 0x%08h", report_word(address, k))};
        `FAIL($sformatf("%s: %s reads 0x%08h in flight from core edge %0d to %0d, expected one of%s", what, name, value,
                        host_req_edge, host_ack_edge, expected))
      end
    end
    if (address == ADDR_PILOT_COUNT)
      report_read_counts = value;
    else
      report_read_totals = value;
    return found;
  endfunction

  // LAST_USED and LAST_SKIPPED of a STATUS read: both fields from one combination, the newest
  // that the read must show or a later one that came before its cfg_ack
  function automatic void status_judge(int value);
    int low;
    int high;
    bit found;
    string expected;
    low = 0;
    high = 0;
    foreach (status_edge[k]) begin
      if (status_edge[k] + REPORT_LATE < host_req_edge)
        low = k;
      if (status_edge[k] < host_ack_edge)
        high = k;
    end
    if (high < low)
      high = low;
    found = 1'b0;
    expected = "";
    for (int k = low; k <= high; k++) begin
      if ((value & 32'hF4) == status_fields[k])
        found = 1'b1;
      expected = {expected, $sformatf(" 0x%02h", status_fields[k])};
    end
    status_reads++;
    if (!found)
      `FAIL($sformatf("STATUS read from core edge %0d to %0d gives LAST_USED and LAST_SKIPPED as 0x%02h, no combination's pair (expected%s): a read returns the whole value of one core cycle",
                      host_req_edge, host_ack_edge, value & 32'hF4, expected))
  endfunction

  task automatic report_read(int address, string what, output int found);
    int value;
    bit acked;
    reg_access(1'b0, address, 0, value, acked);
    found = -1;
    if (!acked)
      `FAIL($sformatf("%s: read of 0x%02h not acknowledged", what, address))
    else
      found = report_judge(address, value, what);
  endtask

  task automatic check_report_registers(string what);
    int found;
    report_read(ADDR_PILOT_COUNT, what, found);
    report_read(ADDR_REPORTS, what, found);
  endtask

  // Reads of both that meet the report of the next symbol
  task automatic report_reads_in_flight(string what);
    while (!burst_active)
      @(state_changed);
    core_cycles(2 * burst_n[burst_head] - 10);
    check_report_registers(what);
    check_report_registers(what);
  endtask

  // One symbol after the pilots of some branches stopped in mid-symbol: their REPORTS fields
  // stand still and the others step by one
  bit stopped_checked = 1'b0;

  task automatic stopped_branch_reads(int window);
    int first;
    int first_counts;
    while (last_combined_window < window)
      @(state_changed);
    wait_quiet();
    check_report_registers($sformatf("pilots stopped in window %0d", window));
    first = report_read_totals;
    first_counts = report_read_counts;
    while (last_combined_window < window + 1)
      @(state_changed);
    wait_quiet();
    check_report_registers($sformatf("pilots stopped in window %0d, one symbol later", window));
    $display("pilots of branches %b stopped: REPORTS 0x%08h and PILOT_COUNT 0x%08h, one symbol later 0x%08h and 0x%08h",
             pilots_stopped[3:0], first, first_counts, report_read_totals, report_read_counts);
    for (int b = 0; b < 4; b++) begin
      int step;
      step = int'(8'(report_read_totals[8 * b +: 8] - first[8 * b +: 8]));
      if (pilots_stopped[b] && step != 0)
        `FAIL($sformatf("REPORTS field of branch %0d moved by %0d after its pilots stopped", b, step))
      if (!pilots_stopped[b] && step != 1)
        `FAIL($sformatf("REPORTS field of branch %0d moved by %0d over one symbol of its pilots", b, step))
    end
    stopped_checked = 1'b1;
    -> state_changed;
  endtask

  // Reads of REPORTS placed one core cycle apart against the last pilot of a stream symbol, for
  // the symbols whose last pilot is captured on one clk_half phase of the quarter slot. Each one
  // shows the symbol's report or not, and once one shows it every later one must. The sweep
  // stops three reads after the first that shows it.
  int report_sweep_first = -4;

  function automatic longint stream_capture_edge(int slot);
    return stream_edge0 + 2 * (STREAM_SLOT * slot + 4);
  endfunction

  function automatic realtime stream_capture_time(int slot);
    return stream_t0 + real'(2 * (STREAM_SLOT * slot + 4)) * period_ns;
  endfunction

  task automatic report_sweep(int parity);
    string line;
    bit crossed;
    int offset;
    int shown;
    int previous;
    bit old_after_new;
    offset = report_sweep_first;
    previous = -1;
    shown = 0;
    crossed = 1'b0;
    old_after_new = 1'b0;
    line = "";
    for (int trial = 0; trial < 48 && shown < 3 && stream_active; trial++) begin
      int slot;
      int found;
      int group;
      int cycles;
      bit any;
      realtime t_req;
      realtime edge_t;
      slot = stream_slot + 2;
      forever begin
        any = 1'b0;
        for (int b = 0; b < 4; b++)
          any = any | stream_takes_part(b, slot);
        t_req = stream_capture_time(slot) + (real'(offset) + 0.3) * period_ns;
        if (slot % 2 == parity && any && t_req - $realtime > 3.5 * cfg_period_ns)
          break;
        slot++;
      end
      if (slot >= stream_slots)
        break;
      cfg_aligning = 1'b1;
      @(posedge clk_cfg);
      edge_t = cfg_rise_t;
      cycles = $rtoi((t_req - cfg_period_ns / 2.0 - edge_t) / cfg_period_ns);
      cfg_extra_low_ns = (t_req - cfg_period_ns / 2.0 - edge_t) - real'(cycles) * cfg_period_ns;
      repeat (cycles - 1)
        @(posedge clk_cfg);
      report_read(ADDR_REPORTS, $sformatf("read %0d core cycles after a stream symbol's last pilot", offset), found);
      cfg_aligning = 1'b0;
      group = -1;
      foreach (report_edge[k])
        if (report_edge[k] == stream_capture_edge(slot))
          group = k;
      if (group < 0) begin
        `FAIL($sformatf("bench: no reports at core edge %0d for stream slot %0d", stream_capture_edge(slot), slot))
        break;
      end
      if (found < 0) begin
        line = {line, $sformatf(" %0d:?", offset)};
        previous = -1;
      end else if (found >= group) begin
        line = {line, $sformatf(" %0d:new", offset)};
        if (previous == 0)
          crossed = 1'b1;
        previous = 1;
        shown++;
      end else begin
        line = {line, $sformatf(" %0d:old", offset)};
        if (shown > 0)
          old_after_new = 1'b1;
        previous = 0;
      end
      offset++;
    end
    $display("REPORTS reads against a last pilot captured in core cycle %0d of the quarter slot (offset in core cycles: report seen):%s",
             (stream_capture_edge(parity) - cadence_base) % 4, line);
    if (old_after_new)
      `FAIL("a read of REPORTS missed a report that an earlier read had shown")
    if (shown == 0 || !crossed)
      `FAIL("the sweep of REPORTS reads did not find a read that missed the report next to one that showed it")
  endtask

  // A stream of short symbols in mid-traffic, long enough to wrap every REPORTS field, with the
  // two sweeps and then reads at the host's own pace until it ends
  task automatic report_stream(int slots);
    int found;
    stream_slots = slots;
    -> state_changed;
    while (!stream_active)
      @(state_changed);
    for (int parity = 0; parity < 2; parity++)
      report_sweep(parity);

    // rst_cfg_n alone keeps both, and a read follows in the first cycle after it
    while (host_busy)
      @(posedge clk_cfg);
    @(negedge clk_cfg);
    #(DRIVE_NS);
    reset_cfg(2.0);
    report_read(ADDR_REPORTS, "read in the first cycle after rst_cfg_n alone", found);
    while (stream_active) begin
      report_read(ADDR_PILOT_COUNT, "read during the stream", found);
      report_read(ADDR_REPORTS, "read during the stream", found);
    end
    wait_quiet();
    check_report_registers("after the stream");
    $display("stream: %0d, %0d, %0d and %0d symbols from branches 0 to 3, PILOT_COUNT 0x%08h, REPORTS 0x%08h",
             stream_sent[0], stream_sent[1], stream_sent[2], stream_sent[3], report_read_counts, report_read_totals);
    for (int b = 0; b < 4; b++)
      if (stream_sent[b] < 256)
        `FAIL($sformatf("bench: branch %0d sent %0d stream symbols, too few to wrap its REPORTS field", b, stream_sent[b]))
  endtask
