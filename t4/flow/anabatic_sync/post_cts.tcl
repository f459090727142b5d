# T4's top after the tree: trunks, the top's trees trimmed to the partitions' registers, the long
# nets to the partitions' conf_* and ctl_* pins buffered, then timing repaired

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# The divider back on the clock pin's own net, ahead of the trees
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
foreach name $::clock_root_pins {
    set inst [[$block findITerm $name] getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$block findITerm $name] connect $root
    $inst setDoNotTouch $held
}
source $::env(LEVEL_SDC)

# Trunks and the top's trees, as in release 1.2
source $::env(FLOW_DIR)/cts/trunks.tcl
detailed_placement
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Top's trees trimmed to the partitions' registers
# trunks.tcl aims each tree at the partitions' pins' late arrival, which carries the 5% derate,
# plus the partition's mean tree delay, and measures the top's registers before the legalization
# that follows. At T4's slow corner it saw the top's clk_qtr registers 0.04 ns late, and they were
# 0.28 ns late once legalized: 0.08 ns from the derate and 0.16 ns from legalization, which moves
# the delay buffers piled at the roots by up to 60 um. Routed, they were 0.40 ns after u_branch0's.
# Here both sides are taken without the derates at the slow corner, the latest of those loaded, on
# the legalized tree, and delay buffers come off (or go onto) each tree's root until its registers
# meet the partitions'. That is the clock tree check's figure, which takes a register's arrival
# midway between early and late.
proc ::nominal_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc ::top_registers_mean {clock} {
    set values {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set inst [get_property $pin instance]
        if {[string match $::env(CLOCK_ROOT_CELLS) [get_full_name $inst]]} continue
        if {[get_property $inst ref_name] eq $::env(CLOCK_TRUNK_BLOCK)} continue
        lappend values [::nominal_arrival $pin]
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ::partition_registers_mean {clock text} {
    set values {}
    foreach pin [get_pins $::env(CLOCK_TRUNK_PINS)/$clock] {
        lappend values [expr {[::nominal_arrival $pin] + [::inside_delay $text [get_full_name $pin]]}]
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# One root delay buffer off a tree, its loads moved to its input net, or one more on it.
# remove_buffers leaves these clock buffers in place, so the buffer is taken out in the database.
proc ::trim_once {block clock direction} {
    if {$direction < 0} {
        set chain [lsort [lmap inst [$block getInsts] {
            expr {[string match ${clock}_delay* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        if {![llength $chain]} { return 0 }
        set inst [$block findInst [lindex $chain end]]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $held
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    } else {
        set keep [concat $::clock_root_pins [lmap {name entry} $::trunk_entry { get_full_name $entry }]]
        set loads [lmap pin [get_pins -of_objects [::root_net [dict get $::root_of $clock]] -filter "direction == input"] {
            expr {[get_full_name $pin] in $keep ? [continue] : $pin}
        }]
        ::insert_before $block $loads $::env(CLOCK_DELAY_CELL) ${clock}_delay
    }
    return 1
}

proc ::trim_tree {block clock goal} {
    estimate_parasitics -placement
    set arrival [::top_registers_mean $clock]
    set first $arrival
    set gain 0.1
    set moves 0
    while {abs($arrival - $goal) > $gain / 2 && $moves < 20} {
        set direction [expr {$arrival > $goal ? -1 : 1}]
        if {![::trim_once $block $clock $direction]} break
        estimate_parasitics -placement
        set later [::top_registers_mean $clock]
        set gain [expr {max(abs($later - $arrival), 0.02)}]
        set arrival $later
        incr moves
    }
    puts "post_cts: $clock top registers [format %.3f $first] -> [format %.3f $arrival] ns, partitions' [format %.3f $goal] ns, $moves buffers moved"
}

set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
estimate_parasitics -placement
set goals {}
foreach clock {clk_core clk_half clk_qtr} {
    set goal [::partition_registers_mean $clock $model_text]
    lappend goals $goal
    ::trim_tree $block $clock $goal
}
set goal [expr {[tcl::mathop::+ {*}$goals] / [llength $goals]}]
foreach {clock root} $::env(CLOCK_FOLLOWER_ROOTS) {
    dict set ::root_of $clock $root
    ::trim_tree $block $clock $goal
}
detailed_placement
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Long nets to the partitions' conf_* and ctl_* pins
# The register file sits at the strip's north end, and its conf_* nets run down the strip and
# along each channel to all four partitions, up to 2.6 mm. The top's own repairs leave them on
# the smallest cells: placement's repair cuts wires only for the 2.5 ns slew limit, timing repair
# sees placement's short estimate, and global routing's repair cuts at 0.7 mm. In T4's first pass
# one such net crossed 2.3 mm on two inv_1 and two buf_1 at slews up to 1.06 ns and missed setup
# by 0.012 ns in sign-off. So every net from the last register to these pins loses its buffers and
# is buffered again here, for a tight slew and a short wire, while every other net is held.
proc ::class_nets {pins} {
    set nets {}
    set buffers {}
    set todo [lmap pin $pins { get_nets -of_objects $pin }]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set name [get_full_name $net]
        if {[dict exists $nets $name]} continue
        dict set nets $name 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_property $driver instance]
            set cell [lindex [get_lib_cells -quiet */[get_property $inst ref_name]] 0]
            if {$cell eq ""} continue
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
            set held [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]
            if {[get_property $cell is_buffer] && !$held} { lappend buffers [get_full_name $inst] }
            lappend todo [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        }
    }
    list [dict keys $nets] $buffers
}

lassign [::class_nets [get_pins $::env(CLASS_PINS)]] nets removed
if {[llength $removed]} {
    remove_buffers $removed
}
lassign [::class_nets [get_pins $::env(CLASS_PINS)]] nets buffers
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getName] in $nets} continue
    $net setDoNotTouch 1
    lappend held $net
}
# The smallest buffers and inverters meet the slew over 400 um too, but at 0.55 ns a stage: a
# chain of seven sg13g2_buf_1 missed setup by 0.90 ns. They are kept out of this repair.
set small {}
foreach name $::env(CLASS_SMALL_CELLS) {
    foreach cell [get_lib_cells */$name] {
        if {![get_property $cell dont_use]} { lappend small $cell }
    }
}
set_dont_use $small
estimate_parasitics -placement
repair_design -slew_margin $::env(CLASS_SLEW_MARGIN) -cap_margin $::env(CLASS_SLEW_MARGIN) \
    -max_wire_length $::env(CLASS_MAX_WIRE_UM)
unset_dont_use $small
foreach net $held {
    $net setDoNotTouch 0
}

# The new chains are held, since the timing repair below rebuilds the buffering of paths that meet
# for area, and global routing's repair then cuts what it left at 0.7 mm with the smallest buffer.
# Hold and the routed repair may still add buffers to these nets.
set chain 0
foreach pin [get_pins $::env(CLASS_PINS)] {
    set todo [list [get_nets -of_objects $pin]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [$block findInst [get_full_name [get_property $driver instance]]]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq "" || (![get_property $cell is_buffer] && ![get_property $cell is_inverter])} continue
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr chain
            }
            lappend todo [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
        }
    }
}
detailed_placement
puts "post_cts: [llength $nets] nets to [llength [get_pins $::env(CLASS_PINS)]] partition pins buffered again, [llength $removed] buffers removed first, $chain buffers held"

# Hold pads at the estimate outputs
# Their budgets count from the register nearest the clock's mean arrival. The top's own timing
# finds it among the top's registers, but the block's is taken over the partitions' registers too,
# which at the fast corner arrive about 0.05 ns after the top's once the trees are trimmed. Flat
# timing then gave est_data[16] -0.005 ns of hold, against +0.155 ns in the top's own timing. One
# delay cell before each port covers that, and the 12.5 ns budget leaves its setup 15 ns to spare.
set pads {}
foreach port [get_ports $::env(HOLD_PAD_PORTS)] {
    set net [get_nets -of_objects $port]
    lappend pads [insert_buffer -buffer_cell $::env(HOLD_PAD_CELL) -net $net -buffer_name hold_pad \
        -net_name hold_pad]
}
set_dont_touch $pads
detailed_placement
puts "post_cts: [llength $pads] hold pads at [join $::env(HOLD_PAD_PORTS)]"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
