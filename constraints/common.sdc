# Margins and port environment, shared by both levels and modes

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc budget_in {clock budget ports} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc budget_out {clock budget ports} {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0 $ports
}
