# Top floorplan, after the outline is made

# Cells that the RTL places on clock paths keep their place in the netlist: the dividers' clock
# buffers, on which the divided clocks are defined, and the clock gates
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach pattern $::env(DONT_TOUCH_CELLS) {
    set clock_cells [concat $clock_cells [get_cells $pattern]]
}
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

source $::env(FLOW_DIR)/scan_swap.tcl

# Clock root
# The divider sits beside the clk_core pin, at mid-height on the east edge, so that the divided
# clocks start where clk_core enters and every partition is the same way from both. A region
# keeps its flip-flops, clock buffers and muxes there through global placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set size [ord::microns_to_dbu $::env(CLOCK_ROOT_UM)]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set region [odb::dbRegion_create $block clock_root]
odb::dbBox_create $region [expr {[$core xMax] - $size}] [expr {$middle - $size / 2}] [$core xMax] [expr {$middle + $size / 2}]
set group [odb::dbGroup_create $region clock_root]
foreach inst [get_cells $::env(CLOCK_ROOT_CELLS)] {
    $group addInst [$block findInst [get_full_name $inst]]
}
