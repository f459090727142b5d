# Port budgets of the branch partition, shared by both modes

# The partition sits behind the top's input column on the west and the top's strip on the east,
# so each budget is the top's outside budget plus the top's own share of the path:
#   fe_*      14 ns of clk_qtr outside the top, 1 ns for the input buffer column: 15 ns
#   pil_*     7.8 ns of clk_half outside, 1 ns across the strip: 8.8 ns
#   fft_*     6.9 ns of clk_half outside, 1 ns across the strip: 7.9 ns
#   ctl_*     a top clk_qtr launch register in the strip, up to 2 mm of repeated wire along the
#             channel, and the capture register at the pin: 24 ns outside, 7 ns inside
#   slot_phase, conf_*, rpt_*  clk_core between a top register in the strip and a partition
#             register near the pin: the top takes 4 ns of the 7.8 ns period
#   resets    released by the top's last pipeline stage: 3 ns, the rest for the reset trees

# Front end
budget_in clk_qtr 15.0 [get_ports {fe_valid fe_i[*] fe_q[*]}]

# Control broadcast
budget_in clk_qtr 24.0 [get_ports {ctl_*}]

# Slot phase and configuration
budget_in clk_core 4.0 [get_ports {slot_phase[*] conf_*}]

# FFT samples and pilots
budget_out clk_half 7.9 [get_ports {fft_valid fft_i[*] fft_q[*] fft_start}]
budget_in clk_half 8.8 [get_ports {pil_valid pil_index[*] pil_i[*] pil_q[*]}]

# Reports
budget_out clk_core 4.0 [get_ports {rpt_*}]

# Resets
budget_in clk_core 3.0 [get_ports rst_core_n]
budget_in clk_half 3.0 [get_ports rst_half_n]
budget_in clk_qtr 3.0 [get_ports rst_qtr_n]

# Scan chains, each in the domain that the chain table gives it, with the mode's budget
source [file join [file dirname [info script]] sync_branch.chains.sdc]
foreach {chain clock} $scan_chains {
    budget_in $clock $scan_budget [get_ports "scan_in\[$chain\]"]
    budget_out $clock $scan_budget [get_ports "scan_out\[$chain\]"]
}
