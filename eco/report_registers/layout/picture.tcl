# Picture of the ECO'd top with the ECO's cells highlighted, and a close view of the strip. The
# highlights need the GUI, which runs without a display here.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# ECO cells: the patch's and the repairs', which the released DEF does not hold; fill cells are
# placed again around them and are left out
set released [dict create]
set file [open $::env(START_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} { dict set released $name 1 }
}
close $file

set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {![dict exists $released [$inst getName]]} { lappend added $inst }
}
puts "picture: [llength $added] cells not in the released layout"
gui::clear_highlights -1
foreach inst $added { gui::highlight_inst [$inst getName] 0 }

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
set die [$block getDieArea]
save_image -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $v }] -width $::env(WIDTH) {*}$options $::env(PNG)
set strip [list [expr {[ord::dbu_to_microns [[[$block findInst u_branch0] getBBox] xMax]] - 40}] \
                [ord::dbu_to_microns [[$block getDieArea] yMin]] \
                [ord::dbu_to_microns [[$block getDieArea] xMax]] \
                [ord::dbu_to_microns [[$block getDieArea] yMax]]]
save_image -area $strip -width [expr {$::env(WIDTH) / 4}] {*}$options $::env(STRIP_PNG)
exit
