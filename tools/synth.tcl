# Synthesis of one level with gatesyn; tools.mk passes the settings in the environment

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 8]

# Libraries: slow standard cells first, since the first file sets the units
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# Registers stay as written, so the register check and equivalence can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach box [setting SYNTH_BLACKBOXES] { lappend boxes -blackbox $box }
# Parameter overrides and kept hierarchy serve only the counts per unit, never the flow's netlist
set parameters {}
foreach assignment [setting SYNTH_PARAMETERS] { lappend parameters -parameter $assignment }
read_rtl -top $top {*}$boxes {*}$parameters [setting SYNTH_SOURCES]
if {[setting SYNTH_KEEP_HIERARCHY] ne ""} { set_keep_hierarchy -all }
link_design $top
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Clock gates are instantiated through a wrapper; an always-open one would otherwise be swept
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

# Inner stages guide the equivalence checker and leave the netlist as it is
set stages {}
if {[setting SYNTH_STAGES] ne ""} { set stages [list -stages [setting SYNTH_STAGES]] }
synthesize -effort [setting SYNTH_EFFORT medium] {*}$stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
