# Timing repair on the routed layout, with its extracted wires: laypnr's repair_routed_timing
# routes and extracts again after each round. The extraction takes its resistance from the
# technology LEF (-lef_res), as sign-off does, and the margins cover the larger capacitance that
# sign-off extracts at the slow corner, which the flow's nominal rules do not see. That is 11% more
# wire capacitance, so the repair keeps ROUTED_CAP_MARGIN_PCT of each capacitance limit in hand.
# repair_routed_timing calls its design repair only where a limit is broken, so the drivers that
# are within that margin get limits of their own first (flow/route/cap_limits.tcl): a routed net of
# 272.7 fF here came to 303.6 fF, over the limit of 300, in sign-off.
set routed_extract_args "-ext_model_file $::env(RCX_RULES) -lef_res"
extract_parasitics -for_timing {*}$routed_extract_args
source $::env(FLOW_DIR)/route/cap_limits.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN_NS) -hold_margin $::env(ROUTED_HOLD_MARGIN_NS) \
    -extract_args $routed_extract_args -design_args "-cap_margin $::env(ROUTED_CAP_MARGIN_PCT)"
