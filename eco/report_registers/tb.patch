diff -ruN a/tb/anabatic_sync_tb.sv b/tb/anabatic_sync_tb.sv
--- a/tb/anabatic_sync_tb.sv
+++ b/tb/anabatic_sync_tb.sv
@@ -228,6 +228,7 @@
   `include "tb_peak.svh"
   `include "tb_fft.svh"
   `include "tb_host.svh"
+  `include "tb_reports.svh"
   `include "tb_monitor.svh"
   `include "tb_sequences.svh"
   `include "tb_tests.svh"
diff -ruN a/tb/tb_fft.svh b/tb/tb_fft.svh
--- a/tb/tb_fft.svh
+++ b/tb/tb_fft.svh
@@ -73,6 +73,28 @@
   int lone_window = -1;
   int lone_sent = 0;
 
+  // branches whose pilots stop for good halfway through the burst of one window
+  int stop_window = -1;
+  int stop_branches = 0;
+  int pilots_stopped = 0;
+
+  // Short symbols in place of the FFT's pilots. Every slot of STREAM_SLOT clk_half cycles ends
+  // on the last pilot index, and branch b takes part in a slot unless its index is a multiple of
+  // b + 5, with one to four pilots in turn, so that the four branches' counts and report totals
+  // differ. The odd slot length puts every other last pilot on the other clk_half phase.
+  localparam int STREAM_SLOT = 13;
+  int stream_slots = 0;
+  bit stream_active = 1'b0;
+  int stream_slot = 0;
+  int stream_pos = 0;
+  int stream_sent [4] = '{0, 0, 0, 0};
+  longint stream_edge0 = 0;
+  realtime stream_t0 = 0.0;
+
+  function automatic bit stream_takes_part(int b, int slot);
+    return slot % (b + 5) != 0;
+  endfunction
+
   // what the FFT saw of each window, for the bench's own checks
   real win_tau [WIN_RING];
   real win_phase [WIN_RING][4];
@@ -109,6 +131,8 @@
     burst_active = 1'b0;
     pil_idle = 100;
     lone_mask = 0;
+    stream_slots = 0;
+    stream_active = 1'b0;
     for (int w = 0; w < WIN_RING; w++)
       win_measured[w] = 1'b0;
     for (int b = 0; b < 4; b++)
@@ -555,7 +579,16 @@
     bit emit;
     for (int b = 0; b < 4; b++)
       drv_valid[b] = 1'b0;
-    if (!fft_garbage && !burst_active && burst_size > 0 && burst_ready[burst_head] <= half_edges && pil_idle >= fft_gap) begin
+    if (!fft_garbage && !stream_active && stream_slots > 0 && !burst_active && lone_mask == 0 && pil_idle >= fft_gap) begin
+      stream_active = 1'b1;
+      stream_slot = 0;
+      stream_pos = 0;
+      stream_edge0 = half_rise_edge;
+      stream_t0 = $realtime - period_ns / 2.0;
+      -> state_changed;
+    end
+    if (!fft_garbage && stream_slots == 0 && !burst_active && burst_size > 0 && burst_ready[burst_head] <= half_edges &&
+        pil_idle >= fft_gap) begin
       burst_active = 1'b1;
       burst_pos = 0;
       -> state_changed;
@@ -567,6 +600,30 @@
         drv_i[b] = 700;
         drv_q[b] = -300;
       end
+    end else if (stream_active) begin
+      for (int b = 0; b < 4; b++) begin
+        int n;
+        n = 1 + (stream_sent[b] + b) % 4;
+        if (stream_takes_part(b, stream_slot) && !pilots_stopped[b] && stream_pos >= 4 - n && stream_pos < 4) begin
+          drv_valid[b] = 1'b1;
+          drv_index[b] = pilot_index[pilot_count - 4 + stream_pos];
+          drv_i[b] = 1900 - 300 * stream_pos;
+          drv_q[b] = -600 + 200 * b;
+          if (stream_pos == 3)
+            stream_sent[b]++;
+        end
+      end
+      stream_pos++;
+      if (stream_pos == STREAM_SLOT) begin
+        stream_pos = 0;
+        stream_slot++;
+        if (stream_slot == stream_slots) begin
+          stream_active = 1'b0;
+          stream_slots = 0;
+          pil_idle = STREAM_SLOT - 4;
+          -> state_changed;
+        end
+      end
     end else if (burst_active) begin
       emit = 1'b1;
       if (fft_gap_prob > 0.0 && burst_pos > 0 && rng_uniform(2) < fft_gap_prob)
@@ -574,10 +631,12 @@
       if (emit) begin
         bit last_pos;
         last_pos = burst_pos == burst_n[burst_head] - 1;
+        if (burst_win[burst_head] == stop_window && burst_pos == burst_n[burst_head] / 2)
+          pilots_stopped = pilots_stopped | stop_branches;
         for (int b = 0; b < 4; b++) begin
           bit drop;
           drop = (burst_pos == 0 && burst_first_mask[burst_head][b]) ||
-                 (last_pos && burst_last_mask[burst_head][b]) || burst_lone_mask[burst_head][b];
+                 (last_pos && burst_last_mask[burst_head][b]) || burst_lone_mask[burst_head][b] || pilots_stopped[b];
           drv_window = burst_win[burst_head];
           if (!drop) begin
             drv_valid[b] = 1'b1;
@@ -609,7 +668,7 @@
       // a strong value, so that the lone pilot's power alone passes POWER_MIN
       if (lone_mask != 0 && pil_idle == 3) begin
         for (int b = 0; b < 4; b++)
-          if (lone_mask[b]) begin
+          if (lone_mask[b] && !pilots_stopped[b]) begin
             drv_valid[b] = 1'b1;
             drv_index[b] = lone_index;
             drv_i[b] = 1900;
diff -ruN a/tb/tb_host.svh b/tb/tb_host.svh
--- a/tb/tb_host.svh
+++ b/tb/tb_host.svh
@@ -17,6 +17,8 @@
   localparam int ADDR_SKIPS = 8'h0E;
   localparam int ADDR_WINDOW_STAT = 8'h0F;
   localparam int ADDR_CP_ANGLE = 8'h10;
+  localparam int ADDR_PILOT_COUNT = 8'h11;
+  localparam int ADDR_REPORTS = 8'h12;
   localparam int ID_VALUE = 32'h414E_5331;
 
   logic ack_before = 1'b0;
diff -ruN a/tb/tb_model.svh b/tb/tb_model.svh
--- a/tb/tb_model.svh
+++ b/tb/tb_model.svh
@@ -244,6 +244,7 @@
     cmb_head = 0;
     cmb_size = 0;
     accept_t0 = -100;
+    report_reset();
   endfunction
 
   // window start as the branches see it: the shadow load and a queue entry
@@ -542,6 +543,9 @@
       any = any | rep_valid[b];
       any_second = any_second | second_valid[b];
     end
+    report_group(t0, rep_valid, rep_count);
+    if (any_second)
+      report_group(t0 + 2, second_valid, second_count);
     if (any)
       model_combine(t0);
     if (any_second) begin
diff -ruN a/tb/tb_reports.svh b/tb/tb_reports.svh
--- a/tb/tb_reports.svh
+++ b/tb/tb_reports.svh
@@ -0,0 +1,289 @@
+// PILOT_COUNT and REPORTS as the pilots driven at the ports make them
+
+  // A report must reach the combiner within the loop latency of 32 core cycles from its last
+  // pilot, and the registers take it a few landing stages later. A read requested this long
+  // after a pilot's capture must show its report, and an earlier one may show it or not.
+  localparam longint REPORT_LATE = 40;
+  localparam int REPORT_HISTORY = 256;
+
+  // register words after each capture edge that made reports, oldest first
+  longint report_edge [$];
+  longint report_late [$];
+  int report_counts [$];
+  int report_totals [$];
+  int report_count_word = 0;
+  int report_total_word = 0;
+
+  // what the last reads returned
+  int report_read_counts = 0;
+  int report_read_totals = 0;
+  longint report_reads = 0;
+  longint report_reads_open = 0;
+
+  function automatic void report_push(longint at_edge, longint late);
+    report_edge.push_back(at_edge);
+    report_late.push_back(late);
+    report_counts.push_back(report_count_word);
+    report_totals.push_back(report_total_word);
+    if (report_edge.size() > REPORT_HISTORY) begin
+      void'(report_edge.pop_front());
+      void'(report_late.pop_front());
+      void'(report_counts.pop_front());
+      void'(report_totals.pop_front());
+    end
+  endfunction
+
+  // rst_n clears both registers at once
+  function automatic void report_reset();
+    report_edge.delete();
+    report_late.delete();
+    report_counts.delete();
+    report_totals.delete();
+    report_count_word = 0;
+    report_total_word = 0;
+    report_push(core_edge, 0);
+  endfunction
+
+  // The reports of one capture edge, flagged or not, refused by the combiner or not
+  function automatic void report_group(longint at_edge, bit valid [4], int count [4]);
+    bit any;
+    any = 1'b0;
+    for (int b = 0; b < 4; b++)
+      if (valid[b]) begin
+        report_count_word[8 * b +: 8] = 8'(count[b]);
+        report_total_word[8 * b +: 8] = report_total_word[8 * b +: 8] + 8'd1;
+        any = 1'b1;
+      end
+    if (any)
+      report_push(at_edge, REPORT_LATE);
+  endfunction
+
+  function automatic int report_word(int address, int k);
+    return address == ADDR_PILOT_COUNT ? report_counts[k] : report_totals[k];
+  endfunction
+
+  // Entries that a read from from_edge to to_edge may show: from the newest one that it must show
+  // to the newest one captured before its cfg_ack
+  function automatic void report_candidates(longint from_edge, longint to_edge, output int low, output int high);
+    low = 0;
+    high = 0;
+    foreach (report_edge[k]) begin
+      if (report_edge[k] + report_late[k] < from_edge)
+        low = k;
+      if (report_edge[k] < to_edge)
+        high = k;
+    end
+    if (high < low)
+      high = low;
+  endfunction
+
+  // The entry that the last read's value matches, or -1 after a failure
+  function automatic int report_judge(int address, int value, string what);
+    int low;
+    int high;
+    int found;
+    string name;
+    string expected;
+    name = address == ADDR_PILOT_COUNT ? "PILOT_COUNT" : "REPORTS";
+    report_candidates(host_req_edge, host_ack_edge, low, high);
+    found = -1;
+    for (int k = low; k <= high && found < 0; k++)
+      if (report_word(address, k) == value)
+        found = k;
+    report_reads++;
+    if (high > low)
+      report_reads_open++;
+    if (found < 0) begin
+      if (high == low) begin
+        `FAIL($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, name, value, report_word(address, low)))
+      end else begin
+        expected = "";
+        for (int k = low; k <= high; k++)
+          expected = {expected, $sformatf(" 0x%08h", report_word(address, k))};
+        `FAIL($sformatf("%s: %s reads 0x%08h in flight from core edge %0d to %0d, expected one of%s", what, name, value,
+                        host_req_edge, host_ack_edge, expected))
+      end
+    end
+    if (address == ADDR_PILOT_COUNT)
+      report_read_counts = value;
+    else
+      report_read_totals = value;
+    return found;
+  endfunction
+
+  task automatic report_read(int address, string what, output int found);
+    int value;
+    bit acked;
+    reg_access(1'b0, address, 0, value, acked);
+    found = -1;
+    if (!acked)
+      `FAIL($sformatf("%s: read of 0x%02h not acknowledged", what, address))
+    else
+      found = report_judge(address, value, what);
+  endtask
+
+  task automatic check_report_registers(string what);
+    int found;
+    report_read(ADDR_PILOT_COUNT, what, found);
+    report_read(ADDR_REPORTS, what, found);
+  endtask
+
+  // Reads of both that meet the report of the next symbol
+  task automatic report_reads_in_flight(string what);
+    while (!burst_active)
+      @(state_changed);
+    core_cycles(2 * burst_n[burst_head] - 10);
+    check_report_registers(what);
+    check_report_registers(what);
+  endtask
+
+  // One symbol after the pilots of some branches stopped in mid-symbol: their REPORTS fields
+  // stand still and the others step by one
+  bit stopped_checked = 1'b0;
+
+  task automatic stopped_branch_reads(int window);
+    int first;
+    int first_counts;
+    while (last_combined_window < window)
+      @(state_changed);
+    wait_quiet();
+    check_report_registers($sformatf("pilots stopped in window %0d", window));
+    first = report_read_totals;
+    first_counts = report_read_counts;
+    while (last_combined_window < window + 1)
+      @(state_changed);
+    wait_quiet();
+    check_report_registers($sformatf("pilots stopped in window %0d, one symbol later", window));
+    $display("pilots of branches %b stopped: REPORTS 0x%08h and PILOT_COUNT 0x%08h, one symbol later 0x%08h and 0x%08h",
+             pilots_stopped[3:0], first, first_counts, report_read_totals, report_read_counts);
+    for (int b = 0; b < 4; b++) begin
+      int step;
+      step = int'(8'(report_read_totals[8 * b +: 8] - first[8 * b +: 8]));
+      if (pilots_stopped[b] && step != 0)
+        `FAIL($sformatf("REPORTS field of branch %0d moved by %0d after its pilots stopped", b, step))
+      if (!pilots_stopped[b] && step != 1)
+        `FAIL($sformatf("REPORTS field of branch %0d moved by %0d over one symbol of its pilots", b, step))
+    end
+    stopped_checked = 1'b1;
+    -> state_changed;
+  endtask
+
+  // Reads of REPORTS placed one core cycle apart against the last pilot of a stream symbol, for
+  // the symbols whose last pilot is captured on one clk_half phase of the quarter slot. Each one
+  // shows the symbol's report or not, and once one shows it every later one must. The sweep
+  // stops three reads after the first that shows it.
+  int report_sweep_first = -4;
+
+  function automatic longint stream_capture_edge(int slot);
+    return stream_edge0 + 2 * (STREAM_SLOT * slot + 4);
+  endfunction
+
+  function automatic realtime stream_capture_time(int slot);
+    return stream_t0 + real'(2 * (STREAM_SLOT * slot + 4)) * period_ns;
+  endfunction
+
+  task automatic report_sweep(int parity);
+    string line;
+    bit crossed;
+    int offset;
+    int shown;
+    int previous;
+    bit old_after_new;
+    offset = report_sweep_first;
+    previous = -1;
+    shown = 0;
+    crossed = 1'b0;
+    old_after_new = 1'b0;
+    line = "";
+    for (int trial = 0; trial < 48 && shown < 3 && stream_active; trial++) begin
+      int slot;
+      int found;
+      int group;
+      int cycles;
+      bit any;
+      realtime t_req;
+      realtime edge_t;
+      slot = stream_slot + 2;
+      forever begin
+        any = 1'b0;
+        for (int b = 0; b < 4; b++)
+          any = any | stream_takes_part(b, slot);
+        t_req = stream_capture_time(slot) + (real'(offset) + 0.3) * period_ns;
+        if (slot % 2 == parity && any && t_req - $realtime > 3.5 * cfg_period_ns)
+          break;
+        slot++;
+      end
+      if (slot >= stream_slots)
+        break;
+      cfg_aligning = 1'b1;
+      @(posedge clk_cfg);
+      edge_t = cfg_rise_t;
+      cycles = $rtoi((t_req - cfg_period_ns / 2.0 - edge_t) / cfg_period_ns);
+      cfg_extra_low_ns = (t_req - cfg_period_ns / 2.0 - edge_t) - real'(cycles) * cfg_period_ns;
+      repeat (cycles - 1)
+        @(posedge clk_cfg);
+      report_read(ADDR_REPORTS, $sformatf("read %0d core cycles after a stream symbol's last pilot", offset), found);
+      cfg_aligning = 1'b0;
+      group = -1;
+      foreach (report_edge[k])
+        if (report_edge[k] == stream_capture_edge(slot))
+          group = k;
+      if (group < 0) begin
+        `FAIL($sformatf("bench: no reports at core edge %0d for stream slot %0d", stream_capture_edge(slot), slot))
+        break;
+      end
+      if (found < 0) begin
+        line = {line, $sformatf(" %0d:?", offset)};
+        previous = -1;
+      end else if (found >= group) begin
+        line = {line, $sformatf(" %0d:new", offset)};
+        if (previous == 0)
+          crossed = 1'b1;
+        previous = 1;
+        shown++;
+      end else begin
+        line = {line, $sformatf(" %0d:old", offset)};
+        if (shown > 0)
+          old_after_new = 1'b1;
+        previous = 0;
+      end
+      offset++;
+    end
+    $display("REPORTS reads against a last pilot captured in core cycle %0d of the quarter slot (offset in core cycles: report seen):%s",
+             (stream_capture_edge(parity) - cadence_base) % 4, line);
+    if (old_after_new)
+      `FAIL("a read of REPORTS missed a report that an earlier read had shown")
+    if (shown == 0 || !crossed)
+      `FAIL("the sweep of REPORTS reads did not find a read that missed the report next to one that showed it")
+  endtask
+
+  // A stream of short symbols in mid-traffic, long enough to wrap every REPORTS field, with the
+  // two sweeps and then reads at the host's own pace until it ends
+  task automatic report_stream(int slots);
+    int found;
+    stream_slots = slots;
+    -> state_changed;
+    while (!stream_active)
+      @(state_changed);
+    for (int parity = 0; parity < 2; parity++)
+      report_sweep(parity);
+
+    // rst_cfg_n alone keeps both, and a read follows in the first cycle after it
+    while (host_busy)
+      @(posedge clk_cfg);
+    @(negedge clk_cfg);
+    #(DRIVE_NS);
+    reset_cfg(2.0);
+    report_read(ADDR_REPORTS, "read in the first cycle after rst_cfg_n alone", found);
+    while (stream_active) begin
+      report_read(ADDR_PILOT_COUNT, "read during the stream", found);
+      report_read(ADDR_REPORTS, "read during the stream", found);
+    end
+    wait_quiet();
+    check_report_registers("after the stream");
+    $display("stream: %0d, %0d, %0d and %0d symbols from branches 0 to 3, PILOT_COUNT 0x%08h, REPORTS 0x%08h",
+             stream_sent[0], stream_sent[1], stream_sent[2], stream_sent[3], report_read_counts, report_read_totals);
+    for (int b = 0; b < 4; b++)
+      if (stream_sent[b] < 256)
+        `FAIL($sformatf("bench: branch %0d sent %0d stream symbols, too few to wrap its REPORTS field", b, stream_sent[b]))
+  endtask
diff -ruN a/tb/tb_sequences.svh b/tb/tb_sequences.svh
--- a/tb/tb_sequences.svh
+++ b/tb/tb_sequences.svh
@@ -252,7 +252,7 @@
       longint next_ready;
       bit busy;
       #(20.0 * period_ns);
-      busy = burst_active || lone_mask != 0 || cmb_size > 0 || est_run != 0;
+      busy = burst_active || lone_mask != 0 || stream_active || stream_slots > 0 || cmb_size > 0 || est_run != 0;
       next_ready = burst_size > 0 ? burst_ready[burst_head] : 64'h7fffffffffffffff;
       if (pend_size > 0) begin
         longint done_half;
@@ -464,6 +464,7 @@
     reg_read(ADDR_WINDOW_STAT, value);
     if (((value >> 16) & 16'hFFFF) != moves_seen)
       `FAIL($sformatf("%s: WINDOW_STAT counts %0d moves, the FFT port showed %0d", what, (value >> 16) & 16'hFFFF, moves_seen))
+    check_report_registers(what);
   endtask
 
   // Where the first window after the next release must start, as a tx time: calibrated from the
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -57,6 +57,7 @@
       offered0[b] = ch_valid_slots[b];
     end
     pair0 = est_r_hist.size();
+    report_reads_in_flight("workload, reads across a report");
     wait_starts(4);
     q1 = qtr_edges;
     rate_mean = 0.0;
@@ -98,9 +99,9 @@
                             ADDR_POWER_MIN, ADDR_TOTAL_MIN, ADDR_STEP_RANGE, ADDR_WINDOW};
     int rw_mask [9] = '{32'h7, 32'h7F, 32'h1FFF_3FFF, 32'h1FFF_1FFF, 32'h1FFF_1FFF,
                         32'hFF_FFFF, 32'h3FF_FFFF, 32'hFF_FFFF, 32'hFFF};
-    int reset_value [17] = '{ID_VALUE, 32'h3, 32'h40, 32'h06A8_06A8, 32'h0CCA_0DCA, 32'h13D1_14D1,
-                             32'h100, 32'h400, 32'h10_0000, 32'h4, 0, 0, 0, 0, 0, 0, 0};
-    int unlisted [7] = '{8'h11, 8'h1F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
+    int reset_value [19] = '{ID_VALUE, 32'h3, 32'h40, 32'h06A8_06A8, 32'h0CCA_0DCA, 32'h13D1_14D1,
+                             32'h100, 32'h400, 32'h10_0000, 32'h4, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    int unlisted [7] = '{8'h13, 8'h1F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
     setup_run(0, 0, 45, -1200.0, -20.0);
     run_preset = 1'b1;
     // the window stays where it starts, so that no update is lost to a move
@@ -134,7 +135,7 @@
       end
     join
 
-    for (int a = 0; a <= ADDR_CP_ANGLE; a++)
+    for (int a = 0; a <= ADDR_REPORTS; a++)
       reg_expect(a, reset_value[a], "reset value");
     foreach (unlisted[k]) begin
       reg_expect(unlisted[k], 0, "unlisted address");
@@ -151,7 +152,7 @@
     end
     reg_write(ADDR_ID, 0);
     reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
-    for (int a = ADDR_UPDATES; a <= ADDR_CP_ANGLE; a++) begin
+    for (int a = ADDR_UPDATES; a <= ADDR_REPORTS; a++) begin
       reg_write(a, -1);
       reg_expect(a, 0, "read-only register after a write");
     end
@@ -211,6 +212,14 @@
     if (value != held)
       `FAIL($sformatf("NCO_FREQ %0d changed with FREQ_LOOP_EN low, held value %0d", value, held))
     check_lock("regs, after the host writes", 1);
+
+    // PILOT_COUNT and REPORTS ignore writes, also once the reports have set them
+    reg_write(ADDR_PILOT_COUNT, 0);
+    reg_write(ADDR_REPORTS, 0);
+    check_report_registers("PILOT_COUNT and REPORTS after writing zeros");
+    reg_write(ADDR_PILOT_COUNT, -1);
+    reg_write(ADDR_REPORTS, -1);
+    check_report_registers("PILOT_COUNT and REPORTS after writing ones");
     check_counters("regs, end");
     if (crafted_pilots != 8)
       `FAIL($sformatf("bench: %0d pilots placed near half a turn from the reference step, 8 expected", crafted_pilots))
@@ -416,11 +425,17 @@
     fft_latency = symbol_half_cycles() / 2;
     fft_pair_extra = symbol_half_cycles() + 64;
     fft_pair_win = '{2, -1, -1, -1};
+    // branch 2's pilots stop halfway through window 4, whose symbol it never closes
+    stop_window = 4;
+    stop_branches = 4'b0100;
     bring_up(4, 2);
 
     // the loops are held, since the pilots of the window with the jump give steps of no meaning
     wait_starts(3);
     hold_loops();
+    fork
+      stopped_branch_reads(4);
+    join_none
     skips_before = unused_skips;
     #(0.5 * symbol_ns());
     ch_toff = ch_toff + samples;
@@ -455,6 +470,8 @@
     if (abs_r(real'($signed(value[15:0]))) > placed_tolerance())
       `FAIL($sformatf("WINDOW_STAT offset %0d after the move", $signed(value[15:0])))
     check_lock("window, after the move", 1);
+    while (!stopped_checked)
+      @(state_changed);
     check_counters("window, end");
   endtask
 
@@ -733,6 +750,7 @@
     core_cycles(40);
     reg_expect(ADDR_SKIPS, 0, "pilots driven in reset were taken");
     reg_expect(ADDR_UPDATES, 0, "pilots driven in reset were taken");
+    check_report_registers("pilots driven in reset were taken");
 
     // rst_cfg_n alone as window 1's pilots start, with a write offered while it is low: the pilots
     // and the loop update go on, the registers keep their values and the write leaves no trace.
@@ -748,6 +766,10 @@
     reg_expect(ADDR_WINDOW, run_backoff, "write offered while rst_cfg_n was low");
     reg_expect(ADDR_SKIPS, int'(model_skips), "SKIPS after rst_cfg_n alone");
     reset_trial("rst_n alone at its least length on an estimate word, window at a guard start", 1'b0, 1'b1, 0.0);
+
+    // short symbols until every REPORTS field has wrapped, so that the reset below clears fields
+    // that all differ
+    report_stream(360);
     reset_trial("both resets at their least length, window in mid-symbol", 1'b1, 1'b0, real'(ch_n / 2));
     check_lock("reset, end", 1);
   endtask
@@ -771,6 +793,7 @@
     else
       reset_core(4.0);
     reg_expect(ADDR_CTRL, 3, $sformatf("%s: access in the first cycle after the reset", what));
+    check_report_registers($sformatf("%s: right after the reset", what));
     reg_expect(ADDR_NCO_FREQ, 0, $sformatf("%s: NCO_FREQ", what));
     reg_expect(ADDR_UPDATES, 0, $sformatf("%s: UPDATES", what));
     reg_expect(ADDR_WINDOW_STAT, 0, $sformatf("%s: WINDOW_STAT", what));
@@ -940,6 +963,7 @@
     join
     reg_write(ADDR_WINDOW, 32'h9);
     reg_expect(ADDR_WINDOW, 32'h9, "write after a long reset");
+    check_report_registers("after a long reset");
     pulse_div_sync(-1);
   endtask
 
@@ -1018,6 +1042,7 @@
     wait_windows_done(win_done + 2);
     wait_quiet();
     check_pull_in("0.45 carrier spacing", first_pair, 2, ALIAS_SECOND_SPACINGS * spacing_word(), 1, ppm_word(RATE_LOCK_PPM));
+    check_report_registers("0.45 carrier spacing");
   endtask
 
   // Test mode: scan_mode bypasses the dividers and the reset synchronizers, so clk_half and clk_qtr
@@ -1143,6 +1168,11 @@
       reset_cfg(2.0);
     join
     reg_expect(ADDR_WINDOW, 4, "test mode: WINDOW after both resets");
+    // These resets rise 1 ns after a clk_core edge. The first ones of the run rise on the edge
+    // itself, and since the bypass passes rst_n straight to the report registers, whose clock
+    // gates are open in reset, REPORTS counts that edge in simulation.
+    reg_expect(ADDR_PILOT_COUNT, 0, "test mode: PILOT_COUNT after both resets");
+    reg_expect(ADDR_REPORTS, 0, "test mode: REPORTS after both resets");
     core_cycles(20);
     $display("test mode: %0d core cycles with an FFT sample valid", testmode_fft_outputs);
   endtask
@@ -1155,6 +1185,7 @@
     rng_seed(3, run_seed + 303);
     est_trace = $test$plusargs("trace");
     void'($value$plusargs("collision_start=%d", collision_start));
+    void'($value$plusargs("report_sweep_start=%d", report_sweep_first));
   endtask
 
   `define TB_RUN(name, body) initial begin #(0.1); if (test_name == name) begin seed_streams(); body; finish_run(); end end
@@ -1190,6 +1221,7 @@
     $display("datapath: %0d FFT samples of each branch checked bit-exact, %0d clk_half cycles from the slot to the FFT port",
              dp_checked, dp_latency);
     $display("peak search: %0d frames and %0d window starts checked against the model", pk_frames_known, pk_moves_checked);
+    $display("report registers: %0d reads checked, %0d of them with a report in flight", report_reads, report_reads_open);
     $display("summary: %0d windows, %0d combinations (%0d updates, %0d skipped), %0d estimate pairs, %0d checked bit-exact, %0d edge-checked output changes",
              win_count, model_combinations, model_updates, model_skips, est_pairs, model_checked_words, edge_checked_changes);
     if (latency_count > 0)
