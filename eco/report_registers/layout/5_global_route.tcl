# ECO step 5: global routing of every net of the ECO'd top, as the release's last global routing
# was, so that its overflow compares with the release's. This database serves the judgement and
# the congestion map; the layout goes on from step 4's, with the released wires.
source [file join [file dirname [info script]] load.tcl]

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

# Nets are routed by congestion alone, without the router's priority for the nets of late paths:
# the ECO's read paths from the host side's held address, the latest at global routing, then took
# the shortest tracks across the strip between u_branch1 and u_branch0, which carries about 820
# vertical nets, and left 5 to 8 edges over there. By congestion alone the ECO'd top ends with 1,
# as the released top does either way.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
write_guides $::env(ECO_REPORTS)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_step global_route
