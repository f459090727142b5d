# Trunks to the partitions' clock pins, and the top's own trees brought to the partitions' registers
#
# The partitions block every routing layer, so a wire from a clock root in the strip reaches a
# partition's clock pin only along the strip and then the channel above that partition. Each pin
# gets a chain of buffers of its own along that way: from the root west to a spine beside the
# partitions' east edges, along the spine to the channel's middle, and along the channel to the pin.
# Then every trunk is lengthened at its root to the latest one, so that the twelve pins see one
# arrival, and each clock's own tree gets buffers at its root until the top's registers meet the
# partitions' registers, whose tree delay inside the partition the partition's timing model gives.
# clk_cfg and the shift-mode path through the clock muxes are brought to the same target, since
# the tester runs all clocks as one while the chains shift.

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set cell $::env(CLOCK_TRUNK_CELL)
set step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP_UM)]

proc ::centre_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::root_net {root} {
    set port [get_ports -quiet $root]
    if {[llength $port]} { return [get_nets -of_objects $port] }
    get_nets -of_objects [get_pins $root]
}

proc ::root_place {block root} {
    set port [$block findBTerm $root]
    if {$port ne "NULL"} { return [::centre_of [lindex [$port getBPins] 0]] }
    ::centre_of [[$block findITerm $root] getInst]
}

# Points every step along a path of corners, from its start, not nearer the end than half a step
proc ::points_along {corners step} {
    set points {}
    set left $step
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set at $left
        while {$at <= $length} {
            set share [expr {double($at) / $length}]
            lappend points [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
            set at [expr {$at + $step}]
        }
        set left [expr {$at - $length}]
    }
    lassign [lindex $corners end] xe ye
    while {[llength $points]} {
        lassign [lindex $points end] x y
        if {abs($xe - $x) + abs($ye - $y) >= $step / 2} break
        set points [lrange $points 0 end-1]
    }
    return $points
}

proc ::microns {point} {
    lmap value $point { ord::dbu_to_microns $value }
}

# Spine beside the partitions, and the middle of each partition's channel
set east 0
set channel_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_TRUNK_BLOCK)} continue
    set box [$inst getBBox]
    set east [expr {max($east, [$box xMax])}]
    dict set channel_of [$inst getName] [expr {[$box yMax] + [ord::microns_to_dbu $::env(CHANNEL_UM)] / 2}]
}
set spine [expr {$east + [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPINE_UM)]}]

# A buffer before the given loads; clock gates among them are held by dont_touch, which would
# stop the insertion, so they are let go meanwhile
proc ::insert_before {block loads cell name args} {
    set held {}
    foreach pin $loads {
        set inst [[$block findITerm [get_full_name $pin]] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name {*}$args]
    foreach inst $held { $inst setDoNotTouch 1 }
    lappend ::trunk_cells $buffer
    return $buffer
}

proc ::pin_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

# The divider's flip-flops get a buffer of their own at the root, so that no register hangs on the
# clock pin itself
set ::trunk_cells {}
set flops [lmap name $::clock_root_pins { expr {[get_property [get_property [get_pins $name] instance] is_sequential] ? [get_pins $name] : [continue]} }]
set divider_clock [::insert_before $block $flops $::env(CLOCK_ROOT_CELL) divider_clock \
    -location [::microns [::root_place $block clk_core]]]
lappend ::clock_root_pins [get_full_name [get_pins -of_objects $divider_clock -filter "direction == input"]]

# One chain a pin, built from the pin back to the root
set ::trunk_entry {}
foreach {name root} $::trunk_pins {
    set net [::root_net $root]
    set iterm [$block findITerm $name]
    $iterm connect [$block findNet [get_full_name $net]]
    lassign [::root_place $block $root] rx ry
    lassign [::centre_of $iterm] px py
    set cy [dict get $channel_of [[$iterm getInst] getName]]
    set points [::points_along [list [list $rx $ry] [list $spine $ry] [list $spine $cy] [list $px $cy] [list $px $py]] $step]

    set clock [lindex [split $name /] end]
    set load [get_pins $name]
    foreach point [lreverse $points] {
        set buffer [::insert_before $block $load $cell ${clock}_trunk -location [::microns $point]]
        set load [get_pins [get_full_name $buffer]/A]
    }
    dict set ::trunk_entry $name $load
    puts "trunks: $name [llength $points] buffers from $root"
}

# A strong buffer at each root drives the trunks and the clock's own tree, so that the divider's
# flip-flops and muxes see a light load
set ::root_of {}
foreach {clock root} $::env(CLOCK_TRUNK_ROOTS) {
    set loads [lmap pin [get_pins -of_objects [::root_net $root] -filter "direction == input"] {
        expr {[get_full_name $pin] in $::clock_root_pins ? [continue] : $pin}
    }]
    set buffer [::insert_before $block $loads $::env(CLOCK_ROOT_CELL) ${clock}_root \
        -location [::microns [::root_place $block $root]]]
    dict set ::root_of $clock [get_full_name $buffer]/X
}

# The partition's own tree delay behind each clock pin, midway between its earliest and latest
# register, from the timing model at the pin's slew
proc ::model_table {text pin kind} {
    set at [string first "pin(\"$pin\")" $text]
    set at [string first "timing_type : $kind;" $text $at]
    set rise [string first "cell_rise" $text $at]
    regexp -start $rise {cell_rise\(([^)]*)\)} $text -> template
    regexp -start $rise {values\("([^"]*)"\)} $text -> delays
    set defined [string first "lu_table_template($template)" $text]
    regexp -start $defined {index_1\("([^"]*)"\)} $text -> slews
    list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $delays] ,]
}

proc ::interpolate {table slew} {
    lassign $table slews delays
    if {$slew <= [lindex $slews 0]} { return [lindex $delays 0] }
    for {set k 1} {$k < [llength $slews]} {incr k} {
        set high [lindex $slews $k]
        if {$slew <= $high || $k == [llength $slews] - 1} {
            set low [lindex $slews $k-1]
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $delays $k-1] + $share * ([lindex $delays $k] - [lindex $delays $k-1])}]
        }
    }
}

set model [open $::env(CLOCK_TRUNK_MODEL)]
set model_text [read $model]
close $model

proc ::inside_delay {text name} {
    set clock [lindex [split $name /] end]
    set slew [get_property [get_pins $name] slew_max_rise]
    set early [::interpolate [::model_table $text $clock min_clock_tree_path] $slew]
    set late [::interpolate [::model_table $text $clock max_clock_tree_path] $slew]
    expr {($early + $late) / 2}
}

# Every trunk to the latest pin. A buffer added at one root also loads the others a little, so
# the rounds go on until none adds one.
proc ::lengthen {block name root target} {
    set added 0
    set gain 0.0
    set arrival [::pin_arrival $name]
    while {$target - $arrival > max($gain, $::env(CLOCK_TRUNK_TOLERANCE_NS)) / 2 && $added < 40} {
        set buffer [::insert_before $block [dict get $::trunk_entry $name] $::env(CLOCK_DELAY_CELL) trunk_delay \
            -location [::microns [::root_place $block $root]]]
        dict set ::trunk_entry $name [get_pins [get_full_name $buffer]/A]
        estimate_parasitics -placement
        set later [::pin_arrival $name]
        set gain [expr {$later - $arrival}]
        set arrival $later
        incr added
    }
    return $added
}

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set target 0.0
    foreach {name root} $::trunk_pins {
        set target [expr {max($target, [::pin_arrival $name])}]
    }
    set added 0
    foreach {name root} $::trunk_pins {
        incr added [::lengthen $block $name $root $target]
    }
    puts "trunks: round $round, target [format %.3f $target] ns at the pins, $added buffers added"
    if {!$added} break
}
foreach {name root} $::trunk_pins {
    puts "trunks: $name [format %.3f [::pin_arrival $name]] ns"
}

# Each clock's own tree to the partitions' registers
set goals {}
foreach {clock root} $::env(CLOCK_TRUNK_ROOTS) {
    set pins [dict keys [dict filter $::trunk_entry key */$clock]]
    set goal 0.0
    foreach name $pins {
        set goal [expr {$goal + [::pin_arrival $name] + [::inside_delay $model_text $name]}]
    }
    set goal [expr {$goal / [llength $pins]}]

    set keep [concat $::clock_root_pins [lmap name $pins { get_full_name [dict get $::trunk_entry $name] }]]
    set arrival [mean_clock_arrival $clock $corner]
    set added 0
    set gain 0.0
    while {$goal - $arrival > $gain / 2 && $added < 60} {
        set loads [lmap pin [get_pins -of_objects [::root_net [dict get $::root_of $clock]] -filter "direction == input"] {
            expr {[get_full_name $pin] in $keep ? [continue] : $pin}
        }]
        ::insert_before $block $loads $::env(CLOCK_DELAY_CELL) ${clock}_delay
        estimate_parasitics -placement
        set later [mean_clock_arrival $clock $corner]
        set gain [expr {$later - $arrival}]
        set arrival $later
        incr added
    }
    puts "trunks: $clock registers [format %.3f $arrival] ns, partitions' registers [format %.3f $goal] ns, $added buffers"
    lappend goals $goal
}

# Clocks that the tester runs with the others in shift mode, clk_cfg, meet the same target
set goal [expr {[tcl::mathop::+ {*}$goals] / [llength $goals]}]
foreach {clock root} $::env(CLOCK_FOLLOWER_ROOTS) {
    set arrival [mean_clock_arrival $clock $corner]
    set added 0
    set gain 0.0
    while {$goal - $arrival > $gain / 2 && $added < 60} {
        ::insert_before $block [get_pins -of_objects [::root_net $root] -filter "direction == input"] \
            $::env(CLOCK_DELAY_CELL) ${clock}_delay
        estimate_parasitics -placement
        set later [mean_clock_arrival $clock $corner]
        set gain [expr {$later - $arrival}]
        set arrival $later
        incr added
    }
    puts "trunks: $clock registers [format %.3f $arrival] ns, target [format %.3f $goal] ns, $added buffers"
}

# Shift-mode inputs of the clock muxes
# In shift mode the muxes pass clk_core itself, which skips the divider's flip-flop and clock
# buffer. A chain of buffers before each mux's shift-mode input makes up that time, so that the
# clocks stay balanced in shift mode too, where the tester runs them as one.
foreach {bypass divided} $::env(CLOCK_BYPASS_PINS) {
    estimate_parasitics -placement
    set arrival [::pin_arrival $bypass]
    set gain 0.0
    set added 0
    while {[::pin_arrival $divided] - $arrival > $gain / 2 && $added < 40} {
        ::insert_before $block [get_pins $bypass] $::env(CLOCK_DELAY_CELL) shift_delay
        estimate_parasitics -placement
        set later [::pin_arrival $bypass]
        set gain [expr {$later - $arrival}]
        set arrival $later
        incr added
    }
    puts "trunks: $bypass [format %.3f $arrival] ns after $added buffers, $divided [format %.3f [::pin_arrival $divided]] ns"
}

set_dont_touch $::trunk_cells
