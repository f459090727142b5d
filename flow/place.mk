# Placement settings shared by both levels

# Scan
export SCAN_MAX_LENGTH = 800
export SCAN_BAND_UM = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
