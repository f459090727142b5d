diff -ruN a/rtl/top/anabatic_sync.sv b/rtl/top/anabatic_sync.sv
--- a/rtl/top/anabatic_sync.sv
+++ b/rtl/top/anabatic_sync.sv
@@ -91,6 +91,7 @@
     logic [31:0] held_data;
     logic        done;
     logic        execute;
+    logic [31:0] register_value;
     logic [31:0] read_value;
     logic        read_wait;
     logic [31:0] read_data;
@@ -256,7 +257,7 @@
         .held_write   (held_write),
         .held_address (held_address),
         .held_data    (held_data),
-        .read_value   (read_value),
+        .read_value   (register_value),
         .read_wait    (read_wait),
         .resync_event (resync),
         .window_set   (window_set),
@@ -288,6 +289,18 @@
         .host_rate    (host_rate)
     );
 
+    // PILOT_COUNT and REPORTS, read through the register file's read value
+    report_registers u_report_registers (
+        .clk_core       (clk_core),
+        .rst_n          (rst_core_n[4]),
+        .scan_en        (scan_en),
+        .rpt_valid      (rpt_valid),
+        .rpt_count_all  (rpt_count_all),
+        .held_address   (held_address),
+        .register_value (register_value),
+        .read_value     (read_value)
+    );
+
     // Peak search, combiner and loops
     peak_search u_peak_search (
         .clk_core     (clk_core),
diff -ruN a/rtl/top/read_join.sv b/rtl/top/read_join.sv
--- a/rtl/top/read_join.sv
+++ b/rtl/top/read_join.sv
@@ -0,0 +1,12 @@
+// Join of the register file's read value and the report registers' fields: one OR a bit. It is a
+// module of its own so that synthesis keeps it so, since the released read path from the host
+// side's held address has only half a nanosecond to spare and must gain no more than one gate.
+module read_join (
+    input  logic [31:0] register_value,
+    input  logic [31:0] report_value,
+    output logic [31:0] read_value
+);
+
+    assign read_value = register_value | report_value;
+
+endmodule
diff -ruN a/rtl/top/report_registers.sv b/rtl/top/report_registers.sv
--- a/rtl/top/report_registers.sv
+++ b/rtl/top/report_registers.sv
@@ -0,0 +1,77 @@
+// Branch report registers PILOT_COUNT and REPORTS.
+// Each branch's report valid and pilot count land in registers beside its report pins: the count
+// of the last report, and the reports since reset, wrapping. Both addresses read as zero in the
+// register file's read value, so the fields are joined to it by an OR a bit, and the read data
+// register takes the whole word from one core cycle.
+module report_registers (
+    input  logic        clk_core,
+    input  logic        rst_n,
+    input  logic        scan_en,
+    input  logic [3:0]  rpt_valid,
+    input  logic [31:0] rpt_count_all,
+    input  logic [7:0]  held_address,
+    input  logic [31:0] register_value,
+    output logic [31:0] read_value
+);
+
+    localparam int BRANCHES = 4;
+    localparam logic [7:0] ADDRESS_PILOT_COUNT = 8'h11;
+    localparam logic [7:0] ADDRESS_REPORTS = 8'h12;
+
+    logic [31:0] pilot_count;
+    logic [31:0] report_count;
+    logic [31:0] report_value;
+
+    for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
+        logic count_clk;
+        logic total_clk;
+
+        // One gate for each eight flip-flops, which is the fanout that the kit allows a clock
+        // net. The gates stay open during reset, as the register file's do.
+        clock_gate u_count_gate (
+            .clk         (clk_core),
+            .enable      (rpt_valid[b] | ~rst_n),
+            .test_enable (scan_en),
+            .gated_clk   (count_clk)
+        );
+
+        clock_gate u_total_gate (
+            .clk         (clk_core),
+            .enable      (rpt_valid[b] | ~rst_n),
+            .test_enable (scan_en),
+            .gated_clk   (total_clk)
+        );
+
+        always_ff @(posedge count_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                pilot_count[8*b +: 8] <= 8'd0;
+            end else begin
+                pilot_count[8*b +: 8] <= rpt_count_all[8*b +: 8];
+            end
+        end
+
+        always_ff @(posedge total_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                report_count[8*b +: 8] <= 8'd0;
+            end else begin
+                report_count[8*b +: 8] <= report_count[8*b +: 8] + 8'd1;
+            end
+        end
+    end
+
+    // Read
+    always_comb begin
+        case (held_address)
+            ADDRESS_PILOT_COUNT: report_value = pilot_count;
+            ADDRESS_REPORTS: report_value = report_count;
+            default: report_value = 32'd0;
+        endcase
+    end
+
+    read_join u_read_join (
+        .register_value (register_value),
+        .report_value   (report_value),
+        .read_value     (read_value)
+    );
+
+endmodule
