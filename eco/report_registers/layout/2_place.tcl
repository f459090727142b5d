# ECO step 2: the patch's cells placed with every start cell locked, and its flip-flops stitched
# into the top's scan chains
source [file join [file dirname [info script]] load.tcl]

# Targets
# Each branch's report registers, their clock gates and the logic in front of them go beside that
# branch's report count pins in the strip, as the partitions' report budget asks: to the nearest
# 60 um square of the strip with room for half of them, and that leaves the strip's first 48 um
# free; the legalizer spreads the rest into the squares around it. Those columns carry the top's north-south traffic along the partitions' edges with
# 18 of their 22 vertical tracks, and the first placement, 12 um from the pins in the fullest
# part of the strip, spread the cells up to 290 um and left 9 gcell edges over capacity there.
# The read select of each branch goes to the strip's east quarter at that branch's height, whose
# columns carry half the vertical wires of the west ones, so the long wires to the read data
# register climb there. Every other new cell goes to the mean of the pins that it joins, over a
# few rounds; nets of more than 16 pins (reset, scan enable) pull nothing.
set strip_offset [ord::microns_to_dbu 48.0]
set square [ord::microns_to_dbu 60.0]
set east_column [expr {[[$block getCoreArea] xMax] - [ord::microns_to_dbu 60.0]}]
set strip_west [[[$block findInst u_branch0] getBBox] xMax]
set strip_east [[$block getCoreArea] xMax]

# Room in the strip, by square: core area less the start cells' area
set taken [dict create]
foreach inst [$block getInsts] {
    if {![is_start_cell $inst] || [[$inst getMaster] isBlock]} continue
    lassign [centre $inst] x y
    if {$x < $strip_west} continue
    set key [list [expr {($x - $strip_west) / $square}] [expr {$y / $square}]]
    set box [$inst getBBox]
    dict incr taken $key [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1000000}]
}
proc room {key} {
    set area [expr {$::square / 1000 * $::square / 1000}]
    expr {$area - ([dict exists $::taken $key] ? [dict get $::taken $key] : 0)}
}

proc branch_of {inst} {
    set name [$inst getName]
    if {[regexp {_count\\\[(\d+)\\\]} $name -> bit]} { return [expr {$bit / 8}] }
    if {[regexp {g_branch\\\[(\d+)\\\]} $name -> branch]} { return $branch }
    return -1
}

set target [dict create]
set anchored [dict create]
foreach branch {0 1 2 3} {
    set xs {}
    set ys {}
    foreach iterm [[$block findInst u_branch$branch] getITerms] {
        if {![string match {rpt_count*} [[$iterm getMTerm] getName]]} continue
        lassign [centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set pin_x [tcl::mathfunc::max {*}$xs]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set cells [lmap inst [patch_cells] { expr {[branch_of $inst] == $branch ? $inst : [continue]} }]
    set need [expr {0.5 * [tcl::mathop::+ {*}[lmap inst $cells {
        expr {[[$inst getMaster] getWidth] / 1000.0 * [[$inst getMaster] getHeight] / 1000.0}
    }]]}]

    set best ""
    for {set i 0} {$strip_west + ($i + 1) * $square <= $strip_east} {incr i} {
        set x [expr {$strip_west + $i * $square + $square / 2}]
        if {$x - $square / 2 < $strip_west + $strip_offset} continue
        for {set j [expr {($pin_y - 6 * $square) / $square}]} {$j <= ($pin_y + 6 * $square) / $square} {incr j} {
            if {[room [list $i $j]] < $need} continue
            set y [expr {$j * $square + $square / 2}]
            set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $x $y] }
        }
    }
    if {$best eq ""} { utl::error ECO 11 "no square of the strip has room for branch $branch's cells" }
    lassign $best gap x y
    puts "eco: branch $branch's report registers at ([expr {$x / 1000}], [expr {$y / 1000}]) um, [expr {$gap / 1000}] um from its report pins"
    dict set anchor_y $branch $y
    foreach inst $cells {
        dict set target $inst [list $x $y]
        dict set anchored $inst 1
    }
}

# The join of each bit, an OR of the register file's read value (on nets that step 1 marks) and
# the report fields, goes beside the multiplexer's last gate, which drove the read data register
# over about 300 um. The OR then drives that wire in its place, and the multiplexer's last gates,
# the released cells of the tightest read paths (0.48 ns to spare at sign-off, set by the
# register port's 7.8 ns bound from the host side), see a short wire instead. Beside the read
# data register it cost those paths 0.2 ns more at global routing.
foreach inst [patch_cells] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[odb::dbBoolProperty_find [$iterm getNet] eco_register_value] eq "NULL"} continue
        dict set target $inst [centre [driver_of [$iterm getNet]]]
        dict set anchored $inst 1
    }
}

# The address decode, the cells that the host side's held address alone feeds (step 1 marks those
# nets), goes beside the held address registers. Placed at the mean of its pins, between the
# north end and the four branches, it put a long wire on each address bit and its selects
# reached the branches 4.5 ns after the held address changed, and six read paths missed the
# register port's 7.8 ns bound from the host side by up to 0.09 ns at sign-off.
set decode_inputs {}
set decode [dict create]
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_held_address] ne "NULL"} { lappend decode_inputs $net }
}
set held_xs {}
set held_ys {}
foreach net $decode_inputs {
    lassign [centre [[driver_of $net] getInst]] x y
    lappend held_xs $x
    lappend held_ys $y
}
set held_centre [list [expr {[tcl::mathop::+ {*}$held_xs] / [llength $held_xs]}] [expr {[tcl::mathop::+ {*}$held_ys] / [llength $held_ys]}]]
set grown 1
while {$grown} {
    set grown 0
    foreach inst [patch_cells] {
        if {[dict exists $decode $inst] || [[$inst getMaster] isSequential]} continue
        set inputs 0
        set fed 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            incr inputs
            set net [$iterm getNet]
            set driver [driver_of $net]
            if {[lsearch -exact $decode_inputs $net] >= 0} continue
            if {$driver ne "NULL" && [dict exists $decode [$driver getInst]]} continue
            set fed 0
        }
        if {$inputs && $fed} {
            dict set decode $inst 1
            dict set target $inst $held_centre
            dict set anchored $inst 1
            set grown 1
        }
    }
}
puts "eco: [dict size $decode] address decode cells beside the held address registers"

# A read select cell takes a branch's register outputs and leads to the joined read value
proc feeds_read_value {inst} {
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        if {[dict exists $seen $cell]} continue
        dict set seen $cell 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[string match "$::prefix*read_value*" [$net getName]]} { return 1 }
            foreach load [$net getITerms] {
                set next [$load getInst]
                if {![is_start_cell $next] && ![[$next getMaster] isSequential]} { lappend pending $next }
            }
        }
    }
    return 0
}

foreach inst [patch_cells] {
    if {[dict exists $anchored $inst] || [[$inst getMaster] isSequential]} continue
    set branches {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {![is_start_cell $source] && [[$source getMaster] isSequential]} { lappend branches [branch_of $source] }
    }
    set branches [lsort -unique $branches]
    if {[llength $branches] != 1 || ![feeds_read_value $inst]} continue
    dict set target $inst [list $east_column [dict get $anchor_y [lindex $branches 0]]]
    dict set anchored $inst 1
}

proc pull_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[dict exists $::target $cell]} {
                lassign [dict get $::target $cell] x y
            } elseif {[is_start_cell $cell]} {
                lassign [centre $other] x y
            } else continue
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [centre $bterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst [patch_cells] {
        if {[dict exists $anchored $inst]} continue
        set pull [pull_of $inst]
        if {[llength $pull]} { dict set target $inst $pull }
    }
}
if {[dict size $target] != [llength [patch_cells]]} {
    utl::error ECO 10 "[expr {[llength [patch_cells]] - [dict size $target]}] new cells have no target"
}

# Legal places around the locked start cells
foreach inst [eco_cells] {
    lassign [dict get $target $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Reset and scan enable
# Step 1 put the new cells' reset and scan enable pins on the root nets of the released top's trees.
# Each now goes to the nearest net of its tree, with room for a few more pins, so that neither
# tree runs a new wire along the strip.
proc tree_nets {root} {
    set nets [list $root]
    for {set k 0} {$k < [llength $nets]} {incr k} {
        foreach iterm [[lindex $nets $k] getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_start_cell $cell]} continue
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
            set out [[$cell findITerm X] getNet]
            if {$out ne "NULL" && $out ni $nets} { lappend nets $out }
        }
    }
    return $nets
}

proc nearest_pin {net point} {
    lassign $point x y
    set best ""
    foreach iterm [$net getITerms] {
        if {![is_start_cell [$iterm getInst]]} continue
        lassign [centre $iterm] px py
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < $best} { set best $gap }
    }
    return $best
}

set tree_room 12
foreach root [list [[$block findInst [[find_register {u_combiner_loops.landed_valid[0]}] getName]] findITerm RESET_B] \
                   [[$block findInst [[find_register {u_combiner_loops.landed_valid[0]}] getName]] findITerm SCE]] {
    set net [$root getNet]
    while {[set driver [driver_of $net]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets [tree_nets $net]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[is_start_cell [$iterm getInst]]} continue
        set here [centre $iterm]
        set choice [lsort -integer -index 0 [lmap candidate $nets {
            if {[llength [$candidate getITerms]] > $tree_room} continue
            list [nearest_pin $candidate $here] $candidate
        }]]
        if {![llength $choice]} continue
        $iterm disconnect
        $iterm connect [lindex $choice 0 1]
        incr moved
    }
    puts "eco: $moved pins from [$net getName] to the nearest of its [llength $nets] tree nets"
}

# Scan chains
# Each branch's sixteen flip-flops go into the clk_core chain of the released top that passes
# nearest to them, after that chain's nearest flip-flop, in the order of a walk from there to the
# next nearest. The chain's last flip-flop, which drives scan_out, stays last.
set chains {}
set report [open $::env(SCAN_REPORT_IN)]
while {[gets $report line] >= 0} {
    # Split, not read as a list, which would take the backslashes out of the names
    set names [lassign [split [string trim $line] " "] word port clock length]
    lappend chains [list $port $clock $names]
}
close $report

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach branch {0 1 2 3} {
    set group {}
    foreach inst [patch_cells] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[branch_of $inst] != $branch} continue
        lappend group $inst
    }
    set middle [list [expr {[tcl::mathop::+ {*}[lmap i $group { lindex [centre $i] 0 }]] / [llength $group]}] \
                     [expr {[tcl::mathop::+ {*}[lmap i $group { lindex [centre $i] 1 }]] / [llength $group]}]]

    # Nearest flip-flop of a clk_core chain, not the last of its chain
    set best ""
    for {set c 0} {$c < [llength $chains]} {incr c} {
        lassign [lindex $chains $c] port clock names
        if {$clock ne "clk_core"} continue
        for {set k 0} {$k < [llength $names] - 1} {incr k} {
            set inst [$block findInst [lindex $names $k]]
            set gap [distance [centre $inst] $middle]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $c $k] }
        }
    }
    lassign $best gap c k
    lassign [lindex $chains $c] port clock names
    set after [$block findInst [lindex $names $k]]
    set before [$block findInst [lindex $names $k+1]]

    # Walk
    set order {}
    set here [centre $after]
    while {[llength $group]} {
        set next [lindex [lsort -integer -index 0 [lmap i $group { list [distance [centre $i] $here] $i }]] 0 1]
        lappend order $next
        set here [centre $next]
        set group [lsearch -all -inline -not -exact $group $next]
    }

    # Stitch: after -> order -> before
    set net [[$after findITerm Q] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }
    set scd [$before findITerm SCD]
    $before setDoNotTouch 0
    $scd disconnect
    $scd connect $net
    $before setDoNotTouch 1
    set names [linsert $names [expr {$k + 1}] {*}[lmap inst $order { $inst getName }]]
    lset chains $c [list $port $clock $names]
    puts "eco: branch $branch's [llength $order] flip-flops into chain $port after [$after getName]"
}

set report [open $::env(SCAN_REPORT_OUT) w]
foreach chain $chains {
    lassign $chain port clock names
    puts $report "chain $port $clock [llength $names] [join $names]"
    puts "eco: chain $port on $clock, [llength $names] flip-flops"
}
close $report

save_step place
