# ECO step 6: routes for the nets that the ECO touched, around the released wires
source [file join [file dirname [info script]] load.tcl]

# The released nets keep their wires, so the released paths keep the parasitics that they were
# signed off with: a first run that routed every net again in detail took the release's worst
# path (register file to u_branch3's conf_k0, +0.449 ns) to -0.005 ns on released cells and nets
# alone. The nets of the ECO's cells lose their wires and are routed again, in an incremental
# session on the released global routes that the database keeps; detailed routing then wires
# them and leaves the others.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# As in step 5, by congestion alone
global_route -start_incremental -critical_nets_percentage 0
set cleared 0
foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr cleared
    }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_incremental.rpt
puts "eco: $cleared nets of the ECO's cells to be routed again"

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3

save_step route_guides
