# Top settings of derivative T4 for the stages after placement
T4_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(T4_LEVEL_DIR)../../../flow/anabatic_sync/layout.mk
include $(T4_LEVEL_DIR)outline.mk

# Clock tree and the repair behind it
# T4's own hook adds two steps to release 1.2's (post_cts.tcl): the top's trees are trimmed to the
# partitions' registers, and the long nets to the partitions' conf_* and ctl_* pins are buffered
# again for a slew of at most 0.5 ns (80% of the 2.5 ns limit held in hand) and 400 um of wire,
# without the two smallest buffers and inverters. The estimate outputs then get a delay cell each
# for hold against the block's mean clock arrival.
export POST_CTS_TCL := $(abspath $(T4_LEVEL_DIR))/post_cts.tcl
export CLASS_PINS = u_branch*/conf_* u_branch*/ctl_*
export CLASS_SLEW_MARGIN = 80
export CLASS_MAX_WIRE_UM = 400
export CLASS_SMALL_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2
export HOLD_PAD_PORTS = est_valid est_data[*]
export HOLD_PAD_CELL = sg13g2_dlygate4sd1_1
