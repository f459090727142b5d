# Trees balanced, then timing repaired behind them

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

if {[info exists ::env(CTS_BALANCE_CLOCKS)]} {
    source $::env(FLOW_DIR)/cts/balance.tcl
    detailed_placement
    source $::env(LEVEL_SDC)
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
