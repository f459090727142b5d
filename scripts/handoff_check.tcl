# Read-back of one level's hand-off views at one mode and corner

set context "$::env(DESIGN) $::env(MODE) $::env(CORNER)"
set problems {}

# Every read must be silent. A warning or error while the views are read means a view that
# another timer will not take as we meant it, such as a constraint that matches nothing. Note that
# an error inside with_output_to_variable comes back in its output, not as an error.
proc quiet {step script} {
    set clean 1
    if {[catch {with_output_to_variable text [list uplevel #0 $script]} error]} {
        lappend ::problems "$step: [string trim $error]"
        return 0
    }
    foreach line [split $text "\n"] {
        if {[regexp -nocase {\m(warning|error)\M} $line]} {
            lappend ::problems "$step: [string trim $line]"
            set clean 0
        }
    }
    return $clean
}

proc finish {} {
    foreach problem $::problems {
        puts "FAIL  $::context: $problem"
    }
    return [llength $::problems]
}

# Names that check_setup lists under its warning line
proc listed {check} {
    with_output_to_variable text [list check_setup -verbose $check]
    set names {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp -nocase {^warning} $line]} continue
        lappend names $line
    }
    return $names
}

# Views
foreach file [concat $::env(LEFS) $::env(LIBS) [list $::env(NETLIST) $::env(SDC) $::env(SPEF)]] {
    if {![file readable $file]} {
        lappend problems "missing view: $file"
    }
}
if {[finish]} { exit 1 }

foreach lef $::env(LEFS) {
    quiet "read_lef [file tail $lef]" [list read_lef $lef]
}
foreach lib $::env(LIBS) {
    quiet "read_liberty [file tail $lib]" [list read_liberty $lib]
}
quiet "read_verilog" [list read_verilog $::env(NETLIST)]
if {![quiet "link_design" [list link_design $::env(DESIGN)]]} {
    finish
    exit 1
}
quiet "read_sdc" [list read_sdc $::env(SDC)]
quiet "read_spef" [list read_spef $::env(SPEF)]

# Constraint gaps
foreach check {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
    foreach name [listed $check] {
        lappend problems "check_setup $check: $name"
    }
}

# A port without a delay passes only where an exception still times its paths (the resets'
# max delay in functional mode, say)
foreach {check direction} {-no_input_delay -from -no_output_delay -to} {
    foreach name [listed $check] {
        set port [get_ports -quiet $name]
        if {$port eq "" || ![llength [find_timing_paths $direction $port -path_delay max]]} {
            lappend problems "check_setup $check: $name reaches no timed path"
        }
    }
}

# Worst slacks
set worst {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend problems "no constrained $check path"
        dict set worst $check -
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    dict set worst $check [format %+.3f $slack]
    if {$slack < 0} {
        lappend problems [format "%s slack %.3f ns at %s" $check $slack \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Clock arrival at the register pins that the port budgets count from, midway between the early
# and late arrival as in the budgets
set channel [open $::env(SDC)]
set references {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $channel
set arrivals {}
dict for {clock pins} $references {
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend problems "reference pin $name is not in the netlist"
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend arrivals [format "REFERENCE %-14s %-6s %-16s %-9s early %6.3f late %6.3f mean %6.3f ns  %s" \
            $::env(DESIGN) $::env(MODE) $::env(CORNER) $clock $early $late [expr {($early + $late) / 2}] $name]
    }
}

# Worst slack from each port named in SLACK_PORTS
if {[info exists ::env(SLACK_PORTS)]} {
    foreach name $::env(SLACK_PORTS) {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -from [get_ports $name] -path_delay $delay -sort_by_slack]
            if {![llength $paths]} {
                lappend problems "no timed path from $name"
                lappend slacks -
                continue
            }
            lappend slacks [format %+.3f [get_property [lindex $paths 0] slack]]
        }
        lappend arrivals [format "PORT      %-14s %-6s %-16s %-9s setup %s hold %s ns" $::env(DESIGN) $::env(MODE) \
            $::env(CORNER) $name {*}$slacks]
    }
}

set failed [finish]
puts [join $arrivals "\n"]
puts [format "READBACK %-14s %-6s %-16s setup %8s ns  hold %8s ns  %s" $::env(DESIGN) $::env(MODE) \
    $::env(CORNER) [dict get $worst setup] [dict get $worst hold] [expr {$failed ? "FAIL" : "PASS"}]]
if {$failed} { exit 1 }
