# Branch partition sync_branch, functional mode

# Clocks
# clk_half and clk_qtr come from the top's dividers and rise with clk_core on the aligned edge.
create_clock -name clk_core -period 7.8125 -waveform {0 3.90625} [get_ports clk_core]
create_clock -name clk_half -period 15.625 -waveform {0 7.8125} [get_ports clk_half]
create_clock -name clk_qtr -period 31.25 -waveform {0 15.625} [get_ports clk_qtr]

# Test controls
# Test mode is off in functional operation, so the shift paths are left out of its timing.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation. The layout flow sets SCAN_EN_FREE instead, so that
# its hold repair also covers the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# Crossings
# The three clocks come from the top's root through trunks of their own, about 2.4 ns at slow, so
# the 5% derates there part a crossing's launch and capture by up to 0.25 ns more than these clock
# pins show, and the trunks arrive up to 0.1 ns apart. Hold between the clocks keeps that in hand.
foreach launch {clk_core clk_half clk_qtr} {
    foreach capture {clk_core clk_half clk_qtr} {
        if {$launch ne $capture} {
            set_clock_uncertainty -hold 0.45 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# Scan enable
if {[info exists ::env(SCAN_EN_FREE)]} {
    budget_in clk_core 3.0 [get_ports scan_en]
}

# Scan ports
# scan_in and scan_out carry data only while the chains shift, and the shift constraints time
# them at the test clock, so in functional mode only their hold is checked.
set scan_budget 2.0
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] sync_branch.ports.sdc]
