# ECO step 4: repairs of the new nets on the placement's wire estimate; start cells stay as they are
source [file join [file dirname [info script]] load.tcl]

# Nets that no ECO cell touches stay as the release left them: the repairs may buffer and size
# only the nets of the ECO's cells. Without this the wire length repair put 40 buffers on
# released nets that the release had passed.
set touched [dict create]
foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched $net]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "eco: $kept released nets kept as they are, [dict size $touched] nets of the ECO's cells"

set before [llength [eco_cells]]
estimate_parasitics -placement

# As at the release's global routing, with the same margins. Hold is repaired only once the layout
# is routed and extracted: on this estimate the released paths, routed and extracted at the
# release, read up to 0.1 ns of false hold misses, whose buffers would sit on start nets. Setup
# is repaired where a path misses by more than the 0.6 ns that this estimate reads below the
# routed layout's timing, which leaves the released paths alone.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_UM) -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin -0.6

detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "eco: [expr {[llength [eco_cells]] - $before}] cells added by the repairs, [llength [eco_cells]] ECO cells in all"
save_step repair
