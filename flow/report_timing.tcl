# Setup slack per clock after placement, at the slow corner with estimated wires and ideal clocks
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report [format "%-10s %10s %10s %8s" clock wns_ns tns_ns failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set tns 0.0
    foreach end $ends { set tns [expr {$tns + [get_property $end slack]}] }
    puts $report [format "%-10s %10s %10.3f %8d" $clock $wns $tns [llength $ends]]
}
puts $report ""
puts $report [format "hold, worst: %.3f ns (no clock tree yet)" [worst_slack -min]]
puts $report ""
puts $report "Worst setup paths"
foreach end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.3f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report
