# Global routing of every net again, after the repairs

# The repairs on the global routes put about 1,100 buffers into the strip and resized about 2,700
# cells. Their nets are routed incrementally, around the routes already in place, and the strip
# ended 67 edges over capacity, where a full route of the same netlist leaves four. The antennas
# and the guides then follow the new routes.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
