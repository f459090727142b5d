# Partition settings for the stages after placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# Clock tree
# The three trees come to one insertion target, that of the largest
export CTS_BALANCE_CLOCKS = clk_core clk_half clk_qtr
export CTS_BALANCE_CELL = sg13g2_buf_4
