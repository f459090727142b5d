# Clock tree and the timing repair behind it, shared by both levels

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so a leaf cluster takes 8 sinks at most.
# CTS_ARGS replaces the flow's separate tree settings, so each one is given here as an option.
export CTS_MAX_SKEW ?= 0.25
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew $(CTS_MAX_SKEW)

# Timing repair after the tree
# The port budgets count from the tree's mean arrival, so the flow's own repair, which would use
# the budgets of the ideal clocks, is skipped, and the hook reads the constraints again first.
# SDC_FILE is gone by this stage, so the constraints are passed under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts/post_cts.tcl
export LEVEL_SDC = $(CONSTRAINTS_DIR)/$(DESIGN_NAME).func.sdc
# Hold into the SRAMs needs a margin at the fast corner
export HOLD_SLACK_MARGIN = 0.1
