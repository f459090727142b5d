# Branch partition sync_branch, scan shift mode

# Clocks
# In shift mode the top's divider is bypassed, so all three clock pins carry the 20 MHz test clock.
create_clock -name clk_core -period 50.0 -waveform {0 25.0} [get_ports clk_core]
create_clock -name clk_half -period 50.0 -waveform {0 25.0} [get_ports clk_half]
create_clock -name clk_qtr -period 50.0 -waveform {0 25.0} [get_ports clk_qtr]

# Test controls
# Shift mode: test mode on and the chains shifting.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
# Scan ports
set scan_budget 10.0

source [file join [file dirname [info script]] sync_branch.ports.sdc]
