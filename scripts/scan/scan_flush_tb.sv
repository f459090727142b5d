// Scan flush: a different random pattern into every chain, each checked at its output after the
// chain's length in shifts
`timescale 1ns/1ps
`include "harness.svh"

module scan_flush_tb;

    localparam int MAX_BITS = 1024;

    logic                clk = 1'b0;
    logic [CHAINS-1:0]   chain_in;
    logic [CHAINS-1:0]   chain_out;
    logic [MAX_BITS-1:0] pattern [CHAINS];
    int                  pattern_bits;
    int                  longest;
    int                  errors;
    int                  first_bad [CHAINS];
    int                  bad_count [CHAINS];

    scan_harness u_harness (
        .clk       (clk),
        .chain_in  (chain_in),
        .chain_out (chain_out)
    );

    // Shift clock of 50 ns
    always #25 clk = ~clk;

    initial begin
        if (!$value$plusargs("pattern_bits=%d", pattern_bits)) pattern_bits = 128;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > longest) longest = LENGTH[chain];
            for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
                pattern[chain][bit_index] = 1'($urandom);
            end
            first_bad[chain] = -1;
            bad_count[chain] = 0;
        end
        if (longest + pattern_bits > MAX_BITS) $fatal(1, "chains too long for the pattern store");
        chain_in = '0;

        // Bit t enters before rising edge t and leaves LENGTH shifts later
        for (int shift = 0; shift < longest + pattern_bits; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                chain_in[chain] = pattern[chain][shift];
            end
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= LENGTH[chain] && shift < LENGTH[chain] + pattern_bits) begin
                    if (chain_out[chain] !== pattern[chain][shift - LENGTH[chain]]) begin
                        if (first_bad[chain] < 0) first_bad[chain] = shift - LENGTH[chain];
                        bad_count[chain]++;
                    end
                end
            end
        end

        errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (bad_count[chain] == 0) begin
                $display("chain %0d: %0d pattern bits out after %0d shifts", chain, pattern_bits, LENGTH[chain]);
            end else begin
                $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, the first is bit %0d",
                         chain, bad_count[chain], pattern_bits, LENGTH[chain], first_bad[chain]);
                errors++;
            end
        end
        if (errors == 0) $display("SCAN FLUSH PASS");
        else $display("SCAN FLUSH FAIL: %0d chains", errors);
        $finish;
    end

endmodule
