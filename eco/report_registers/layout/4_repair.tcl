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
# release, read up to 0.1 ns of false hold misses. Setup is repaired with 0.3 ns in hand, which
# only the ECO's cells and nets can give: the read paths through the new logic run from the host
# side's held address to the branches and back under the register port's 7.8 ns bound, and
# sign-off's extraction read them 0.5 ns slower than the flow's.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_UM) -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3

detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "eco: [expr {[llength [eco_cells]] - $before}] cells added by the repairs, [llength [eco_cells]] ECO cells in all"
save_step repair
