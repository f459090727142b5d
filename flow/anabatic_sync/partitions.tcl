# Partitions as horizontal bands, stacked north to south with u_branch0 at the north
#
# Each band reaches from the input column beside the west edge to the top's strip on the east,
# and has a channel above it for the clock trunks, the broadcast and configuration buses and the
# reset and scan enable trees. The channels keep global placement out with soft blockages, so
# that the top's logic gathers in the strip and only repair buffers go into them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set column [ord::microns_to_dbu $::env(INPUT_COLUMN_UM)]
set channel [ord::microns_to_dbu $::env(CHANNEL_UM)]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sync_branch"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    }
}
if {[llength $partitions] != 4} { utl::error FLW 920 "expected four partitions, found [llength $partitions]" }

set top [$core yMax]
foreach entry [lsort -integer -index 0 $partitions] {
    set inst [lindex $entry 1]
    set height [[$inst getMaster] getHeight]
    set y [expr {$top - $channel - $height}]
    set x [expr {[$core xMin] + $column}]
    place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set blockage [odb::dbBlockage_create $block $x [expr {$y + $height}] $right $top]
    $blockage setSoft
    set top $y
}

# The input column is kept for the front-end input buffers, which legalization puts beside their
# pins, and global placement stays out of it too
set column_box [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[$core xMin] + $column}] [$core yMax]]
$column_box setSoft
