# Top anabatic_sync, scan shift mode

# Clocks
# In shift mode the clock muxes bypass the dividers, so clk_core reaches every register that a
# divided clock drives in functional mode.
create_clock -name clk_core -period 50.0 -waveform {0 25.0} [get_ports clk_core]
create_clock -name clk_cfg -period 50.0 -waveform {0 25.0} [get_ports clk_cfg]

# Test controls
# Shift mode: test mode on, so the dividers and reset synchronizers are bypassed, and the chains
# shifting.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Register port
# The tester drives clk_core and clk_cfg from one test clock while shifting, so the two are timed
# as one synchronous family in this mode and the crossing needs no bound of its own.

# Resets
# With the synchronizers bypassed the tester drives the resets on clk_core and clk_cfg.
budget_in clk_core 10.0 [get_ports rst_n]
budget_in clk_cfg 10.0 [get_ports rst_cfg_n]

# Scan ports
set scan_budget 10.0

set port_clock {clk_core clk_core clk_half clk_core clk_qtr clk_core clk_cfg clk_cfg}
source [file join [file dirname [info script]] anabatic_sync.ports.sdc]
