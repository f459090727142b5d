# Self-contained constraints of one level and mode, written from a timing session of the final layout

set design $::env(DESIGN)
set corners {slow fast}

# Views
foreach lef $::env(LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(NETLIST)
link_design $design

# The parasitics come first, so that the port budgets count from the extracted clock tree. The
# budgets then come out as numbers against the register clock pin nearest the mean arrival of
# their clock at both corners.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set raw $::env(OUT).raw
write_sdc -digits 6 $raw

# The timer writes no comments, so every exception, case analysis and clock-to-clock uncertainty
# gets the comment block that stands above it in the constraints, and the file is not written
# where one has none.
namespace eval handoff {}

# Commands whose written reason goes with them
set handoff::commented {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
    set_case_analysis set_clock_groups set_clock_uncertainty}

# Whole statements of a written file, each as its text with continued lines joined and as its lines
proc handoff::statements {file} {
    set channel [open $file]
    set statements {}
    set text ""
    set lines {}
    while {[gets $channel line] >= 0} {
        lappend lines $line
        if {[string index $line end] eq "\\"} {
            append text [string range $line 0 end-1]
            continue
        }
        append text $line
        if {![info complete $text]} {
            append text "\n"
            continue
        }
        lappend statements [list $text [join $lines "\n"]]
        set text ""
        set lines {}
    }
    close $channel
    return $statements
}

# The arguments of a statement as the timer sees them, with each collection of objects turned
# into its sorted names. A statement is evaluated in a scope of its own, so one that uses variables
# (a loop's, say) fails there: its collections are then left open and match every object list.
proc handoff::capture {args} {
    set ::handoff::captured $args
}

proc handoff::names {value} {
    set names {}
    foreach item [concat {*}$value] {
        if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
            return ""
        }
        if {[catch {get_full_name $item} name]} {
            set name [get_name $item]
        }
        lappend names $name
    }
    return [lsort -unique $names]
}

proc handoff::evaluate {probe} {
    eval $probe
}

proc handoff::arguments {statement} {
    regsub {^\s*\S+} $statement ::handoff::capture probe
    if {![catch {evaluate $probe}]} {
        set words {}
        foreach word $::handoff::captured {
            set names [names $word]
            if {$names ne ""} {
                lappend words [list objects $names]
            } elseif {[string is double -strict $word]} {
                lappend words [list number $word]
            } else {
                lappend words [list word $word]
            }
        }
        return $words
    }
    set text [string trim $statement]
    while {[regsub -all {\[[^][]*\]} $text { any } text]} {}
    set words {}
    foreach word [lrange $text 1 end] {
        if {$word eq "any"} {
            lappend words {objects any}
        } elseif {[string is double -strict $word]} {
            lappend words [list number $word]
        } else {
            lappend words [list word $word]
        }
    }
    return $words
}

# Options and their values; a rise or fall form counts as the plain option
proc handoff::options {words} {
    set options {}
    set count [llength $words]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $words $i] kind value
        if {$kind eq "word" && [string index $value 0] eq "-"} {
            regsub {^-(rise|fall)_(from|to|through)$} $value {-\2} value
            set next [lindex $words [expr {$i + 1}]]
            if {$next ne "" && !([lindex $next 0] eq "word" && [string index [lindex $next 1] 0] eq "-")} {
                dict lappend options $value $next
                incr i
            } else {
                dict lappend options $value {}
            }
        } else {
            dict lappend options "" [list $kind $value]
        }
    }
    return $options
}

# A written statement matches a source statement with the same options and numbers whose object
# lists hold its own
proc handoff::matches {written source} {
    if {[lsort [dict keys $written]] ne [lsort [dict keys $source]]} {
        return 0
    }
    dict for {option values} $written {
        set others [dict get $source $option]
        if {[llength $values] != [llength $others]} {
            return 0
        }
        foreach value $values other $others {
            lassign $value kind text
            lassign $other other_kind other_text
            if {$kind ne $other_kind} {
                return 0
            }
            switch $kind {
                number { if {abs($text - $other_text) > 1e-6} { return 0 } }
                word { if {$text ne $other_text} { return 0 } }
                objects {
                    if {$other_text eq "any"} continue
                    foreach name $text {
                        if {$name ni $other_text} { return 0 }
                    }
                }
            }
        }
    }
    return 1
}

# Constraint files that the level's file sources from its own folder, in order
proc handoff::files {file} {
    set files [list $file]
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {line name} [regexp -all -inline -line {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
        lappend files {*}[files [file join [file dirname $file] $name]]
    }
    return $files
}

# Source statements with the comment block that stands last above them, line by line, so that a
# statement inside an if or a loop keeps the comment above its block
proc handoff::reasons {file} {
    set found {}
    foreach name [files $file] {
        set channel [open $name]
        set block {}
        set current {}
        set previous ""
        set text ""
        while {[gets $channel line] >= 0} {
            set trimmed [string trim $line]
            if {[string index $trimmed 0] eq "#"} {
                if {[string index $previous 0] ne "#"} {
                    set block {}
                }
                lappend block $trimmed
            } elseif {$trimmed ne ""} {
                if {[string index $previous 0] eq "#"} {
                    set current $block
                }
                append text $trimmed
                if {[string index $text end] eq "\\"} {
                    set text "[string range $text 0 end-1] "
                    set previous $trimmed
                    continue
                }
                set command [lindex [split $text] 0]
                if {$command in $::handoff::commented && [info complete $text]} {
                    lappend found [list $command [options [arguments $text]] $current]
                }
                set text ""
            }
            set previous $trimmed
        }
        close $channel
    }
    return $found
}

set sources [handoff::reasons $::env(SDC)]

# Units in force, which the written numbers use
with_output_to_variable units { report_units }
set unit_options {}
foreach {quantity option} {time -time capacitance -capacitance resistance -resistance} {
    if {![regexp "(?n)^\\s*$quantity\\s+(\\S+)" $units -> unit]} {
        error "report_units gives no $quantity unit"
    }
    lappend unit_options $option $unit
}

# The written file with the reasons, and the driving cell without the slow library's name, so that
# a session with another corner's libraries finds it
set out [open $::env(OUT) w]
puts $out "# $design, mode $::env(MODE): constraints of the final layout, written by\
    scripts/write_handoff_sdc.tcl"
puts $out "# from [file tail $::env(SDC)] and the files it sources, in one session with both corners'\
    extracted parasitics."
puts $out "# Port delays count from the clock arrival at the register clock pin after -reference_pin."
puts $out "set_units $unit_options"
puts $out ""
set last_reason {}
set missing 0
foreach entry [handoff::statements $raw] {
    lassign $entry statement lines
    set command [lindex [split [string trim $statement]] 0]
    if {$command eq "set_driving_cell"} {
        regsub { -library \S+} $lines {} lines
    }
    set reason {}
    set interclock [regexp {\s-(rise_|fall_)?(from|to)\s} $statement]
    if {$command in $handoff::commented && ($command ne "set_clock_uncertainty" || $interclock)} {
        set options [handoff::options [handoff::arguments $statement]]
        set reason ""
        foreach source $sources {
            lassign $source source_command source_options comment
            if {$source_command eq $command && [handoff::matches $options $source_options]} {
                set reason $comment
                break
            }
        }
        if {$reason eq ""} {
            puts "no written reason for: $statement"
            set missing 1
        }
    }
    if {$reason ne "" && $reason ne $last_reason} {
        puts $out ""
        puts $out [join $reason "\n"]
    } elseif {$reason eq "" && $last_reason ne ""} {
        puts $out ""
    }
    set last_reason $reason
    puts $out $lines
}
close $out
file delete $raw
if {$missing} {
    file delete $::env(OUT)
    error "[file tail $::env(OUT)]: constraints without a written reason"
}
puts "wrote $::env(OUT)"
