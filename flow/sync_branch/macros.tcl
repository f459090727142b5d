# SRAM row along the south edge
#
# The SRAMs stand in one row on the core's south edge, mirrored so that their pins, which lie on
# the bottom edge of the macro, face the logic above. From the west they are the delay-line SRAMs
# in name order, then the pilot SRAM under the pilot unit. A keep-out covers the row, the channels
# between the SRAMs and a margin on the pin side. The row starts a little in from the west edge, so
# that the SRAMs' Metal5 straps end inside the outline and the supply pins stay on TopMetal1.

set block [ord::get_db_block]
set core [$block getCoreArea]
set gap [ord::microns_to_dbu $::env(SRAM_GAP_UM)]
set margin [ord::microns_to_dbu $::env(SRAM_KEEPOUT_UM)]
set site [[lindex [$block getRows] 0] getSite]

proc srams_of {block master} {
    lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
    }]
}
set delay_line [srams_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set pilot [srams_of $block RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $delay_line] != 3 || [llength $pilot] != 1} {
    utl::error FLW 910 "expected three delay-line SRAMs and one pilot SRAM, found $delay_line and $pilot"
}

set x [expr {[$core xMin] + [ord::microns_to_dbu $::env(SRAM_WEST_UM)]}]
set top [$core yMin]
foreach name [concat $delay_line $pilot] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$core yMin]]] \
        -orientation MX -exact
    $inst setPlacementStatus FIRM
    set top [expr {max($top, [$core yMin] + [$master getHeight])}]
    set right [expr {$x + [$master getWidth]}]
    set x [expr {$right + $gap}]
    set x [expr {(($x + [$site getWidth] - 1) / [$site getWidth]) * [$site getWidth]}]
}

odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$right + $margin}] [expr {$top + $margin}]
