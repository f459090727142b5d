# Top floorplan, after the outline is made

# Cells that the RTL places on clock paths keep their place in the netlist: the dividers' clock
# buffers, on which the divided clocks are defined, and the clock gates
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach pattern $::env(DONT_TOUCH_CELLS) {
    set clock_cells [concat $clock_cells [get_cells $pattern]]
}
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

source $::env(FLOW_DIR)/scan_swap.tcl
