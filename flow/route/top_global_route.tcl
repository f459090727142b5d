# Global routing at the top

# Capacity, in place of that of the floorplan
# The top's long routes run along the channels and the input column, which hold few cells, so less
# of each layer is kept back for pin access than in a partition.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Long wires
# A net of the strip can run round two partitions: one of 4 mm on a single inverter passed the
# flow's extraction at 1.3 ns of slew and came to 2.8 ns, over the limit of 2.5, in sign-off's.
# Nets are cut into pieces of at most 0.7 mm, whose wire stays under the buffers' 300 fF, and the
# repairs aim at a lower slew.
set_max_transition $::env(TOP_MAX_TRANSITION_NS) [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_UM) -slew_margin 20 -cap_margin 20

# Diodes at the partitions' inputs
# The router's antenna check and sign-off's read a partition's input pins differently: long top
# wires into some of them passed the one and broke the other's ratio of 200. A diode beside every
# input of a partition protects them all, whatever the route.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(BLOCK_INPUT_DIODE)]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_TRUNK_BLOCK)} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gap [ord::microns_to_dbu 2.0]
        if {$y >= [$outline yMax] - $gap} {
            set y [expr {[$outline yMax] + $gap}]
        } elseif {$x <= [$outline xMin] + $gap} {
            set x [expr {[$outline xMin] - $gap - [$diode getWidth]}]
        } elseif {$x >= [$outline xMax] - $gap} {
            set x [expr {[$outline xMax] + $gap}]
        } else {
            set y [expr {[$outline yMin] - $gap - [$diode getHeight]}]
        }
        set cell [odb::dbInst_create $block $diode "block_diode_[incr count]"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
    }
}
global_connect
detailed_placement
puts "top_global_route: $count diodes at the partitions' inputs"
