# Insertion delay and skew of the final layout at one corner, and the crossing groups between the
# synchronous clocks. At the top the partitions' netlists and parasitics are read under their
# instances, so every register of the block is timed flat.
#
# A register's arrival is midway between its early and late arrival, as for the port budgets.
# Fails where the latest arrival of a synchronous clock is over MAX_INSERTION_NS, where the
# arrivals of one clock spread by more than MAX_SKEW_NS, or where the launch and capture registers
# of a crossing path are more than MAX_SKEW_NS apart.

foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach {path spef} $::env(SPEFS) {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

set synchronous $::env(CLOCKS)
set max_insertion $::env(MAX_INSERTION_NS)
set max_skew $::env(MAX_SKEW_NS)
set report [open $::env(REPORT) w]
set failed 0

proc note {report text} {
    puts $report $text
    puts $text
}

proc verdict {ok} {
    expr {$ok ? "pass" : "FAIL"}
}

# Arrival of every register and macro clock pin, by clock. The divider's flip-flops, which make
# the divided clocks, stand at the root by design and are no sinks of the tree (ROOT_REGISTERS).
set arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    foreach {edge offset} [list rise 0.0 fall [expr {$period / 2}]] {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set cell [get_property $pin instance]
            if {[string match $::env(ROOT_REGISTERS) [get_full_name $cell]]} continue
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            dict set arrival $name [get_full_name $cell] [expr {($early + $late) / 2 - $offset}]
        }
    }
}

note $report [format "%-10s %8s %8s %8s %8s %8s  %s" clock registers min_ns mean_ns max_ns skew_ns verdict]
foreach name [lsort [dict keys $arrival]] {
    set values [dict values [dict get $arrival $name]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set ok [expr {$skew <= $max_skew && ($name ni $synchronous || $high <= $max_insertion)}]
    if {!$ok} { set failed 1 }
    note $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f  %s" $name [llength $values] $low $mean $high $skew [verdict $ok]]
}
note $report "limits: insertion $max_insertion ns on $synchronous, skew $max_skew ns in each clock"

# Mean arrival by level: the top's own registers and each partition's
set groups {}
dict for {name registers} $arrival {
    dict for {instance time} $registers {
        set group [expr {[string first / $instance] > 0 ? [lindex [split $instance /] 0] : "top"}]
        dict lappend groups $name,$group $time
    }
}
note $report ""
note $report [format "%-10s %-12s %8s %8s" clock level registers mean_ns]
foreach key [lsort [dict keys $groups]] {
    lassign [split $key ,] name group
    set times [dict get $groups $key]
    note $report [format "%-10s %-12s %8d %8.3f" $name $group [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Crossing groups: worst setup and hold, and the largest arrival gap between launch and capture
# register over every start point that reaches a capturing register
note $report ""
note $report [format "%-22s %8s %10s %10s %10s  %s" crossing ends setup_ns hold_ns spread_ns verdict]
foreach launch $synchronous {
    foreach capture $synchronous {
        if {$launch eq $capture || ![dict exists $arrival $launch] || ![dict exists $arrival $capture]} continue
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            note $report [format "%-22s %8d %10s %10s %10s  %s" "$launch -> $capture" 0 - - - none]
            continue
        }
        set setup [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
        set holds [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
            -group_path_count 1 -endpoint_path_count 1]
        set hold [expr {[llength $holds] ? [format %.3f [get_property [lindex $holds 0] slack]] : "-"}]

        set spread 0.0
        set worst ""
        foreach end $ends {
            set target [get_full_name [get_property [get_property $end endpoint] instance]]
            if {![dict exists $arrival $capture $target]} continue
            set captured [dict get $arrival $capture $target]
            foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat] {
                set source [get_full_name [get_property $start instance]]
                if {![dict exists $arrival $launch $source]} continue
                set gap [expr {abs($captured - [dict get $arrival $launch $source])}]
                if {$gap > $spread} {
                    set spread $gap
                    set worst "$source -> $target"
                }
            }
        }
        set ok [expr {$spread <= $max_skew}]
        if {!$ok} { set failed 1 }
        note $report [format "%-22s %8d %10.3f %10s %10.3f  %s  %s" "$launch -> $capture" [llength $ends] $setup $hold \
            $spread [verdict $ok] $worst]
    }
}

note $report ""
note $report "$::env(DESIGN) at $::env(CORNER): [expr {$failed ? {FAIL} : {PASS}}]"
close $report
if {$failed} { exit 1 }
