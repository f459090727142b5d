# Synthesis of a patched level: the release's script, with the patch's own modules kept whole,
# their ports as written, so that the layout's ECO can copy their cells as they come
rename link_design link_design_whole
proc link_design {args} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
    link_design_whole {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
