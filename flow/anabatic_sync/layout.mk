# Top settings for the stages after placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# The partition's layout goes into the top's GDS with the cells'
export ADDITIONAL_GDS = $(PARTITION_ABSTRACT)/sync_branch.gds

# Wire values of the stages after placement
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/route/layer_rc.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/top_global_route.tcl
export BLOCK_INPUT_DIODE = sg13g2_antennanp
export TOP_MAX_TRANSITION_NS = 2.0
export TOP_MAX_WIRE_UM = 700
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/reroute.tcl

# Detailed routing
# Long reset and broadcast wires into the partitions came out up to 0.7 ns later once routed and
# extracted than on the global routes, so the routed layout is repaired once more
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/post_route.tcl
# The margin covers what sign-off's slow extraction adds on the chains of small buffers that carry
# the configuration registers along a channel: 0.40 ns on one that the flow timed at +0.51 ns
export ROUTED_SETUP_MARGIN_NS = 0.8
export ROUTED_HOLD_MARGIN_NS = 0.05
# Share of each pin's capacitance limit held in hand on the flow's extraction, for the 11% more wire
# capacitance that sign-off extracts at the slow corner
export ROUTED_CAP_MARGIN_PCT = 12

# Clock tree
# The trees are built without the divider and without the partitions' clock pins. The divider then
# goes back to the clock pin's own net, and each partition pin gets a trunk of its own along the
# strip and its channel (cts/clock_root.tcl, cts/trunks.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts/clock_root.tcl
export CTS_ARGS += -no_tree_balance
export CLOCK_ROOT_BUFFERS = u_clock_divider.u_half_buf u_clock_divider.u_qtr_buf
export CLOCK_ROOT_DATA_CELL = sg13g2_buf_2
export CLOCK_ROOT_OUTPUTS = clk_half 2 u_clock_divider.u_half_mux/X clk_qtr 4 u_clock_divider.u_qtr_mux/X
export CLOCK_ROOT_CELL = sg13g2_buf_16

# Trunks
# A trunk stage's delay is mostly the buffer's own, so long stages of strong buffers make the
# fastest trunk: 400 um of wire a buf_16, against the tree builder's 150 um.
export CLOCK_TRUNK_ROOTS = clk_core clk_core clk_half u_clock_divider.u_half_mux/X clk_qtr u_clock_divider.u_qtr_mux/X
export CLOCK_TRUNK_PINS = u_branch*
export CLOCK_TRUNK_BLOCK = sync_branch
export CLOCK_TRUNK_MODEL = $(PARTITION_ABSTRACT)/sync_branch_slow.lib
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_STEP_UM = 400
export CLOCK_TRUNK_SPINE_UM = 10
export CLOCK_TRUNK_TOLERANCE_NS = 0.1
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_BYPASS_PINS = u_clock_divider.u_half_mux/A1 u_clock_divider.u_half_mux/A0 \
                           u_clock_divider.u_qtr_mux/A1 u_clock_divider.u_qtr_mux/A0
export CLOCK_FOLLOWER_ROOTS = clk_cfg clk_cfg
