# Capacitance limits held in hand on the routed top
# Sign-off extracts more wire capacitance at the slow corner than the flow's rules do (303.6 fF
# against 272.7 fF on one repeater's 1.2 mm net, 11% more), while the routed repair acts only on
# pins that break a limit as the flow sees it. Each driver whose routed load has come within
# ROUTED_CAP_MARGIN_PCT of its Liberty limit therefore gets a limit of its own that much lower, so
# that the repair buffers its net. Expects the routed parasitics to be loaded.

# Output pins' max_capacitance, by cell, from the slow corner's Liberty files (the lowest limit a
# pin has among them; a file's default_max_capacitance stands where a pin gives none)
proc cap_limits_read {files} {
    set limits [dict create]
    foreach file $files {
        set chan [open $file]
        set default ""
        set cell ""
        set pin ""
        set direction ""
        set limit ""
        while {[gets $chan line] >= 0} {
            if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                set default $value
            } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                cap_limits_keep limits $cell $pin $direction $limit $default
                set cell $name
                set pin ""
            } elseif {[regexp {^\s*bus\s*\(} $line]} {
                cap_limits_keep limits $cell $pin $direction $limit $default
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                cap_limits_keep limits $cell $pin $direction $limit $default
                set pin $name
                set direction ""
                set limit ""
            } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> value]} {
                set direction $value
            } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                set limit $value
            }
        }
        cap_limits_keep limits $cell $pin $direction $limit $default
        close $chan
    }
    return $limits
}

proc cap_limits_keep {var cell pin direction limit default} {
    upvar $var limits
    if {$pin eq "" || $direction ne "output"} return
    if {$limit eq ""} { set limit $default }
    if {$limit eq ""} return
    set key "$cell/$pin"
    if {![dict exists $limits $key] || $limit < [dict get $limits $key]} {
        dict set limits $key $limit
    }
}

set cap_limits [cap_limits_read $::env(SLOW_LIB_FILES)]
set cap_keep [expr {1.0 - $::env(ROUTED_CAP_MARGIN_PCT) / 100.0}]
set cap_floor [expr {$cap_keep * [tcl::mathfunc::min {*}[dict values $cap_limits]]}]
set cap_count 0
foreach net [get_nets -hierarchical *] {
    set cap [get_property $net capacitance]
    if {$cap eq "" || $cap < $cap_floor} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set port [get_property $pin liberty_port]
        if {$port eq ""} continue
        set key "[get_property [get_property $port lib_cell] name]/[get_property $port name]"
        if {![dict exists $cap_limits $key]} {
            error "cap_limits: no Liberty limit found for $key"
        }
        set limit [expr {$cap_keep * [dict get $cap_limits $key]}]
        if {$cap > $limit} {
            set_max_capacitance $limit $pin
            incr cap_count
            puts [format "cap_limits: %s drives %.1f fF; limit %.1f fF held" \
                [get_full_name $pin] [expr {$cap * 1000}] [expr {$limit * 1000}]]
        }
    }
}
puts "cap_limits: $cap_count pins within $::env(ROUTED_CAP_MARGIN_PCT)% of their Liberty limit"
