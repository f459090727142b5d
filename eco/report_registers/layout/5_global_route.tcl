# ECO step 5: global routing of every net again, judged before detailed routing
source [file join [file dirname [info script]] load.tcl]

# The released wires go, since the repairs put cells into the strip that incremental routing
# would have to route around
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
}
puts "eco: wires of $cleared nets cleared"

# Capacity as at the release's global routing of the top
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
write_guides $::env(ECO_REPORTS)/route.guide
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(ECO_REPORTS)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}

save_step global_route
