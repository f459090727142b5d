// Four-state run from an unknown start: no control output may be unknown once the resets act
`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_NS = 7.8125;
    localparam real CFG_NS = 40.0;
    localparam int MINIMUM_CORE_CYCLES = 4;
    localparam int MINIMUM_CFG_CYCLES = 2;
    localparam int RESET_CORE_CYCLES = 24;
    localparam int RESET_CFG_CYCLES = 3;
    localparam int SYNC_CYCLE = 4;
    localparam int TRAFFIC_CYCLE = 40;

    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        rst_n;
    logic        rst_cfg_n;
    logic        div_sync;
    logic        fe_valid [4];
    logic [11:0] fe_i [4];
    logic [11:0] fe_q [4];
    logic        fft_valid [4];
    logic        fft_start [4];
    logic [11:0] fft_i [4];
    logic [11:0] fft_q [4];
    logic        pil_valid [4];
    logic [12:0] pil_index [4];
    logic [11:0] pil_i [4];
    logic [11:0] pil_q [4];
    logic        est_valid;
    logic [31:0] est_data;
    logic        cfg_req;
    logic        cfg_we;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        scan_en;
    logic        scan_mode;
    logic [39:0] scan_in;
    logic [39:0] scan_out;

    int          core_cycles;
    int          run_cycles;
    bit          checking = 1'b0;
    bit          reading = 1'b0;
    int          errors = 0;
    int          fft_words = 0;
    int          reads = 0;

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
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
    );

    // Clocks
    always #(CORE_NS / 2) clk_core = ~clk_core;
    always #(CFG_NS / 2) clk_cfg = ~clk_cfg;

    // Checks on every falling core edge once the resets have been low for their minimum length
    task automatic check_known(string name, logic [39:0] value, int width);
        logic [39:0] mask;
        mask = (40'd1 << width) - 40'd1;
        if ($isunknown(value & mask)) begin
            errors++;
            if (errors <= 20) $error("%.1f ns: %s is unknown", $realtime, name);
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            for (int branch = 0; branch < 4; branch++) begin
                check_known($sformatf("fft%0d_valid", branch), fft_valid[branch], 1);
                check_known($sformatf("fft%0d_start", branch), fft_start[branch], 1);
                if (fft_valid[branch] === 1'b1) begin
                    check_known($sformatf("fft%0d_i", branch), fft_i[branch], 12);
                    check_known($sformatf("fft%0d_q", branch), fft_q[branch], 12);
                    fft_words++;
                end
            end
            check_known("est_valid", est_valid, 1);
            check_known("cfg_ack", cfg_ack, 1);
            if (est_valid === 1'b1) check_known("est_data", est_data, 32);
            if (reading && cfg_ack === 1'b1) check_known("cfg_rdata", cfg_rdata[31:0], 32);
        end
    end

    // Register reads on clk_cfg
    task automatic read_register(logic [7:0] address);
        @(posedge clk_cfg);
        #1;
        cfg_we = 1'b0;
        cfg_addr = address;
        cfg_req = 1'b1;
        reading = 1'b1;
        do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
        #1;
        $display("%.1f ns: register 0x%02h reads 0x%08h", $realtime, address, cfg_rdata);
        cfg_req = 1'b0;
        do @(posedge clk_cfg); while (cfg_ack !== 1'b0);
        reading = 1'b0;
        reads++;
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 400;

        // Every input starts unknown, then both resets are asserted
        #3;
        rst_n = 1'b0;
        rst_cfg_n = 1'b0;
        div_sync = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        for (int branch = 0; branch < 4; branch++) begin
            fe_valid[branch] = 1'b0;
            fe_i[branch] = '0;
            fe_q[branch] = '0;
            pil_valid[branch] = 1'b0;
            pil_index[branch] = '0;
            pil_i[branch] = '0;
            pil_q[branch] = '0;
        end

        fork
            begin
                repeat (RESET_CORE_CYCLES) @(posedge clk_core);
                #1 rst_n = 1'b1;
            end
            begin
                repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
                #1 rst_cfg_n = 1'b1;
            end
            begin
                fork
                    repeat (MINIMUM_CORE_CYCLES) @(posedge clk_core);
                    repeat (MINIMUM_CFG_CYCLES) @(posedge clk_cfg);
                join
                checking = 1'b1;
            end
        join

        // The divider waits for its first sync after the reset
        repeat (SYNC_CYCLE - 1) @(posedge clk_core);
        #1 div_sync = 1'b1;
        @(posedge clk_core);
        #1 div_sync = 1'b0;

        fork
            begin
                for (core_cycles = 0; core_cycles < run_cycles; core_cycles++) begin
                    @(posedge clk_core);
                    if (core_cycles >= TRAFFIC_CYCLE) begin
                        #1;
                        for (int branch = 0; branch < 4; branch++) begin
                            fe_valid[branch] = 1'b1;
                            fe_i[branch] = 12'(core_cycles * 37 + branch * 5);
                            fe_q[branch] = 12'(core_cycles * 11 - branch * 3);
                        end
                    end
                end
            end
            begin
                repeat (20) @(posedge clk_core);
                read_register(8'h00);
                read_register(8'h01);
                read_register(8'h0A);
                read_register(8'h0C);
            end
        join

        $display("%0d core cycles after the sync, FFT samples valid in %0d branch cycles, %0d register reads",
                 run_cycles, fft_words, reads);
        if (fft_words == 0 || reads == 0) begin
            errors++;
            $error("no traffic reached the outputs");
        end
        if (errors == 0) $display("FOUR STATE PASS");
        else $error("FOUR STATE FAIL: %0d unknown values", errors);
        $finish;
    end

endmodule
