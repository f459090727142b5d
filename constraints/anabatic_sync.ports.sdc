# Port budgets of the top, shared by both modes; port_clock names the clock that stands for each
# synchronous clock in the mode

# Front end
budget_in [dict get $port_clock clk_qtr] 14.0 [get_ports {fe*_valid fe*_i[*] fe*_q[*]}]

# FFT samples and pilots
budget_out [dict get $port_clock clk_half] 6.9 [get_ports {fft*_valid fft*_i[*] fft*_q[*] fft*_start}]
budget_in [dict get $port_clock clk_half] 7.8 [get_ports {pil*_valid pil*_index[*] pil*_i[*] pil*_q[*]}]

# Estimates
budget_out [dict get $port_clock clk_qtr] 12.5 [get_ports {est_valid est_data[*]}]

# Divider alignment
budget_in [dict get $port_clock clk_core] 3.5 [get_ports div_sync]

# Register port
budget_in clk_cfg 20.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
budget_out clk_cfg 20.0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan chains: bits 0 to 31 belong to the partitions, bits 32 to 39 to the top's own chains
source [file join [file dirname [info script]] sync_branch.chains.sdc]
source [file join [file dirname [info script]] anabatic_sync.chains.sdc]
for {set branch 0} {$branch < 4} {incr branch} {
    foreach {chain clock} $scan_chains {
        set bit [expr {8 * $branch + $chain}]
        budget_in [dict get $port_clock $clock] $scan_budget [get_ports "scan_in\[$bit\]"]
        budget_out [dict get $port_clock $clock] $scan_budget [get_ports "scan_out\[$bit\]"]
    }
}
foreach {chain clock} $top_scan_chains {
    set bit [expr {32 + $chain}]
    budget_in [dict get $port_clock $clock] $scan_budget [get_ports "scan_in\[$bit\]"]
    budget_out [dict get $port_clock $clock] $scan_budget [get_ports "scan_out\[$bit\]"]
}
