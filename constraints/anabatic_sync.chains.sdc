# The top's own scan chains: chain index (scan_in bit less 32) and the clock of its flip-flops.
# About 2,460 flip-flops run on clk_core, 330 on clk_qtr, 84 on clk_cfg and 12 on clk_half.
set top_scan_chains {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_core
    4 clk_core
    5 clk_half
    6 clk_qtr
    7 clk_cfg
}
