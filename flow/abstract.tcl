# Abstract of the routed partition for one corner: timing model from the extracted wires, and the LEF once
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The model's arcs start at the partition's clock pins, so no source latency goes into them
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sync_branch_$::env(CORNER) $::env(OUT)/sync_branch_$::env(CORNER).lib
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/sync_branch.lef
}
