# ECO step 3: the patch's clock gates joined to the released clk_core tree, each with a leaf
# buffer of its own
source [file join [file dirname [info script]] load.tcl]

# A gate drives its eight flip-flops through a leaf buffer, as the tree's other leaves do: on its
# own, a gate's 8-sink net reached a slew of 415 ps at the typical corner, where sign-off allows
# 150. Each gate then hangs on the net of the released tree whose arrival, plus the gate's and
# the buffer's delay, comes nearest the arrival of the released registers around it, so that the
# new flip-flops are clocked when their neighbours are. Hung one level above the leaves, the first
# placement's flip-flops came 0.5 ns late, at 5.13 ns against the limit of 5.1.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout_limit 8
set search [ord::microns_to_dbu 300.0]
set near [ord::microns_to_dbu 150.0]

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Leaf buffers
set gates [lmap inst [patch_cells] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]} }]
set count 0
foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set xs [lmap iterm $sinks { lindex [centre $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [centre $iterm] 1 }]
    set buffer [odb::dbInst_create $block $leaf_master "${prefix}clock_leaf_buffer_[incr count]"]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "${prefix}clock_leaf_$count"]
    $leaf setSigType CLOCK
    $out setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $out
    [$buffer findITerm X] connect $leaf
    global_connect
}
detailed_placement
estimate_parasitics -placement

# Candidate nets: the ungated clk_core tree, driven by its clock buffers
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_*_clk_core [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lappend candidates [list $net $driver]
}
puts "eco: [llength $candidates] nets of the clk_core tree"

# Arrival that each gate's flip-flops should have: the mean of the released registers near it
proc neighbours_arrival {point} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set inst [$::block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || ![is_start_cell $inst]} continue
        if {[distance [centre $inst] $point] > $::near} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} { return "" }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Two rounds: the first guesses the delay through the gate and its leaf buffer, the second
# takes the delay that the first measured
set delay_guess 0.45
foreach round {1 2} {
    foreach gate $gates {
        set clk [$gate findITerm CLK]
        if {[$clk getNet] ne "NULL"} { $clk disconnect }
    }
    foreach gate $gates {
        set clk [$gate findITerm CLK]
        set here [centre $gate]
        set goal [neighbours_arrival $here]
        if {$goal eq ""} { utl::error ECO 22 "no released register near [$gate getName]" }
        set through [expr {[info exists measured($gate)] ? $measured($gate) : $delay_guess}]
        set best ""
        foreach candidate $candidates {
            lassign $candidate net driver
            set fanout [expr {[llength [$net getITerms]] - 1}]
            if {$fanout >= $fanout_limit} continue
            set gap [distance [centre $driver] $here]
            if {$gap > $search} continue
            set error [expr {abs([arrival $driver] + $through - $goal)}]
            set cost [expr {$error + $gap / 1000.0 * 0.001}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $driver $goal $error] }
        }
        if {$best eq ""} { utl::error ECO 21 "no tree net within reach has room for [$gate getName]" }
        lassign $best cost net driver goal error
        $clk connect $net
        set choice($gate) [list $net $driver $goal]
    }
    estimate_parasitics -placement
    foreach gate $gates {
        lassign $choice($gate) net driver goal
        set buffer [$block findInst "${prefix}clock_leaf_buffer_[expr {[lsearch $gates $gate] + 1}]"]
        set at [arrival [$buffer findITerm X]]
        set measured($gate) [expr {$at - [arrival $driver]}]
        puts "eco: round $round, [$gate getName] on [$net getName]: flip-flops at [format %.3f $at] ns, neighbours at [format %.3f $goal] ns"
    }
}

save_step clock
