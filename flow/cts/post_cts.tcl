# Trees finished and balanced, then timing repaired behind them

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# The divider back on the clock pin's own net, ahead of the trees
if {[info exists ::clock_root_pins]} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk_core] getNet]
    foreach name $::clock_root_pins {
        set inst [[$block findITerm $name] getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$block findITerm $name] connect $root
        $inst setDoNotTouch $held
    }
    source $::env(LEVEL_SDC)
}

if {[info exists ::trunk_pins]} {
    source $::env(FLOW_DIR)/cts/trunks.tcl
    detailed_placement
    source $::env(LEVEL_SDC)
} elseif {[info exists ::env(CTS_BALANCE_CLOCKS)]} {
    source $::env(FLOW_DIR)/cts/balance.tcl
    detailed_placement
    source $::env(LEVEL_SDC)
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
