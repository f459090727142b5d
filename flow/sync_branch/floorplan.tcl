# Partition floorplan, after the outline is made

# Cells that the RTL places on clock paths keep their place in the netlist
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

source $::env(FLOW_DIR)/scan_swap.tcl
