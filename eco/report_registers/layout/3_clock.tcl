# ECO step 3: the patch's clock gates joined to the released clk_core tree
source [file join [file dirname [info script]] load.tcl]

# Each gate takes the place of a leaf buffer: it hangs on a net that drives the tree's leaf
# buffers, so the eight flip-flops behind it are clocked about when their neighbours are. The
# nearest such net with room under the fanout limit of 8 is taken.
set fanout_limit 8

proc is_leaf_parent {net} {
    if {![string match clknet_*_clk_core [$net getName]]} { return 0 }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {![string match clkbuf_leaf_* [$cell getName]]} { return 0 }
        incr loads
    }
    expr {$loads > 0}
}

set parents [lmap net [$block getNets] { expr {[is_leaf_parent $net] ? $net : [continue]} }]
puts "eco: [llength $parents] nets of clk_core drive leaf buffers"

proc reach {net point} {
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

set joined 0
foreach gate [patch_cells] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set clk [$gate findITerm CLK]
    if {[$clk getNet] ne "NULL"} { utl::error ECO 20 "[$gate getName] is already clocked" }
    set here [centre $gate]
    set choice [lsort -real -index 0 [lmap net $parents {
        if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
        list [reach $net $here] $net
    }]]
    if {![llength $choice]} { utl::error ECO 21 "no tree net has room for [$gate getName]" }
    lassign [lindex $choice 0] gap net
    $clk connect $net
    incr joined
    puts "eco: [$gate getName] on [$net getName], [format %.1f [expr {$gap / 1000.0}]] um from its nearest pin"
}
puts "eco: $joined clock gates joined to the tree"

save_step clock
