// Unit bench for cordic_vector: pipelined result against the iteration written out plainly
module cordic_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import cordic_reference_pkg::*;

    localparam int ITERATIONS_PER_STAGE = 5;
    localparam int LATENCY = (14 + ITERATIONS_PER_STAGE - 1) / ITERATIONS_PER_STAGE;
    localparam int RANDOM_VECTORS = 20000;

    logic               clk;
    logic               rst_n;
    logic               valid_in;
    logic signed [11:0] x_in;
    logic signed [11:0] y_in;
    logic               valid_out;
    logic        [15:0] phase;
    logic        [7:0]  magnitude;

    cordic_vector #(.ITERATIONS_PER_STAGE(ITERATIONS_PER_STAGE)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid_in  (valid_in),
        .x_in      (x_in),
        .y_in      (y_in),
        .valid_out (valid_out),
        .phase     (phase),
        .magnitude (magnitude)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    logic [23:0] expected [$];
    int checked = 0;
    int errors = 0;
    int file_vectors = 0;

    always @(posedge clk) begin
        if (valid_out) begin
            logic [23:0] want;
            want = expected.pop_front();
            if ({phase, magnitude} !== want) begin
                errors++;
                if (errors < 10) $display("mismatch: phase %0d magnitude %0d, expected %0d %0d", phase, magnitude, want[23:8], want[7:0]);
            end
            checked++;
        end
    end

    task automatic apply(input logic signed [11:0] i_value, input logic signed [11:0] q_value);
        valid_in <= 1'b1;
        x_in <= i_value;
        y_in <= q_value;
        expected.push_back(cordic_reference(i_value, q_value));
        @(posedge clk);
        valid_in <= 1'b0;
    endtask

    // The model's vectors: the plain reference must agree with them before the RTL is compared
    task automatic apply_file(input string name);
        int    file;
        int    fields;
        int    i_value;
        int    q_value;
        int    phase_value;
        int    magnitude_value;
        string line;
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("cannot open %s", name);
            errors++;
            return;
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#") continue;
            fields = $sscanf(line, "%d %d %d %d", i_value, q_value, phase_value, magnitude_value);
            if (fields != 4) continue;
            if (cordic_reference(12'(i_value), 12'(q_value)) != {16'(phase_value), 8'(magnitude_value)}) begin
                errors++;
                $display("reference disagrees with the model at %0d %0d", i_value, q_value);
            end
            apply(12'(i_value), 12'(q_value));
            file_vectors++;
        end
        $fclose(file);
    endtask

    initial begin
        int latency_seen;
        rst_n = 1'b0;
        valid_in = 1'b0;
        x_in = '0;
        y_in = '0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // Latency
        apply(12'sd100, 12'sd0);
        latency_seen = 1;
        while (!valid_out) begin
            @(posedge clk);
            latency_seen++;
        end
        if (latency_seen != LATENCY) begin
            $display("latency %0d, expected %0d", latency_seen, LATENCY);
            errors++;
        end
        repeat (4) @(posedge clk);

        // Corners and axes
        apply(12'sd0, 12'sd0);
        apply(12'sd2047, 12'sd0);
        apply(-12'sd2048, 12'sd0);
        apply(12'sd0, 12'sd2047);
        apply(12'sd0, -12'sd2048);
        apply(-12'sd2048, -12'sd2048);
        apply(12'sd2047, 12'sd2047);
        apply(-12'sd2048, 12'sd2047);
        apply(12'sd2047, -12'sd2048);
        apply(-12'sd1, 12'sd0);
        apply(-12'sd1, -12'sd1);
        apply(-12'sd1, 12'sd1);

        // The model's vectors
        apply_file("tests/cases/cordic_vector.txt");

        // Back to back random values, with gaps
        for (int n = 0; n < RANDOM_VECTORS; n++) begin
            apply(12'($urandom), 12'($urandom));
            if ((n % 97) == 0) @(posedge clk);
        end
        repeat (LATENCY + 2) @(posedge clk);

        if (errors == 0 && file_vectors == 3000 && checked == RANDOM_VECTORS + 13 + file_vectors && expected.size() == 0) begin
            $display("checked %0d vectors, %0d of them from the model", checked, file_vectors);
            $display("BENCH PASS");
        end else begin
            $display("checked %0d vectors, %0d errors", checked, errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #10ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
