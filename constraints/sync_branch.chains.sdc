# Scan chains of the branch partition: chain index and the clock of its flip-flops.
# About 1,190 flip-flops run on clk_core, 1,930 on clk_half and 110 on clk_qtr.
set scan_chains {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_half
    4 clk_half
    5 clk_half
    6 clk_half
    7 clk_qtr
}
