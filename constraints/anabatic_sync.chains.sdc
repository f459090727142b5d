# The top's own scan chains: chain index (scan_in bit less 32) and the clock of its flip-flops
set top_scan_chains {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_half
    4 clk_qtr
    5 clk_qtr
    6 clk_cfg
    7 clk_cfg
}
