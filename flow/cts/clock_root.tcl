# Clock roots of the top, before the tree
#
# Two kinds of sinks are taken off the clocks while the tree builder runs. The divider's
# flip-flops and the shift-mode inputs of its clock muxes: the builder would balance the divider
# against every register behind it and push the whole tree out to the divided clocks' last
# register. And the partitions' clock pins: the partitions block every routing layer, but the
# builder places its buffers as if they were open. The divided clocks are defined at the muxes'
# outputs meanwhile, so that each clock gets a tree of its own. post_cts.tcl puts the divider back
# on the clock pin's net, and trunks.tcl gives each partition pin a trunk of its own.

set block [ord::get_db_block]

proc ::detach {block name} {
    set iterm [$block findITerm $name]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
}

# Divider
set ::clock_root_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"] {
    if {[string match $::env(CLOCK_ROOT_CELLS) [get_full_name [get_property $pin instance]]]} {
        lappend ::clock_root_pins [get_full_name $pin]
    }
}
foreach name $::clock_root_pins { ::detach $block $name }
foreach {clock divide pin} $::env(CLOCK_ROOT_OUTPUTS) {
    create_generated_clock -name $clock -source [get_ports clk_core] -divide_by $divide [get_pins $pin]
}

# A divider flip-flop drives its clock buffer alone. Its other loads, the logic that reads the
# divider's state and the next flip-flop of its scan chain, move to a buffer of their own, since
# hold repair leaves a net of the clock's source path as it is.
foreach buffer $::env(CLOCK_ROOT_BUFFERS) {
    set source [get_nets -of_objects [get_pins $buffer/A]]
    set loads [lmap pin [get_pins -of_objects $source -filter "direction == input"] {
        expr {[get_full_name $pin] eq "$buffer/A" ? [continue] : $pin}
    }]
    if {[llength $loads]} {
        set_dont_touch [insert_buffer -buffer_cell $::env(CLOCK_ROOT_DATA_CELL) -load_pins $loads \
            -buffer_name divider_state -net_name divider_state]
    }
}

# Partitions' clock pins, with the root of each
set ::trunk_pins {}
foreach {clock root} $::env(CLOCK_TRUNK_ROOTS) {
    foreach pin [get_pins $::env(CLOCK_TRUNK_PINS)/$clock] {
        lappend ::trunk_pins [get_full_name $pin] $root
        ::detach $block [get_full_name $pin]
    }
}
puts "clock_root: [llength $::clock_root_pins] divider pins and [expr {[llength $::trunk_pins] / 2}] partition pins off their clocks during the tree"
