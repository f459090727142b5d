# Scan chains stitched by location, after the first global placement
#
# Every chain holds flip-flops of one clock domain, as the chain table in the constraints gives
# it, and is ordered along a serpentine through the domain's cells so that its wires stay short.

source $::env(SCAN_CHAIN_TABLE)
set table [set $::env(SCAN_CHAIN_LIST)]
set first_port $::env(SCAN_FIRST_PORT)
set max_length $::env(SCAN_MAX_LENGTH)
set band [ord::microns_to_dbu $::env(SCAN_BAND_UM)]
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_sync_first {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# A net that nothing reads any more goes, with the tie cells and buffers that only fed it
proc drop_dead_net {net} {
    if {$net eq "NULL"} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set kind [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $kind] && ![string match sg13g2_buf_* $kind]} return
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $driver
    foreach input $inputs { drop_dead_net $input }
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { utl::error FLW 901 "scan port $name is missing" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan_q"]
        $q connect $net
    }
    return $net
}

# Flip-flops by clock domain
# The timer also finds a generated clock's master at the registers behind it, so generated clocks
# are taken first and each flip-flop joins the first domain that finds it.
set domain {}
set taken {}
set clocks [lsort -command {apply {{a b} {
    expr {[get_property $b is_generated] - [get_property $a is_generated]}
}}} [all_clocks]]
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name [$pin instance]]
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ni $scan_masters || [dict exists $taken $name]} continue
        dict set taken $name 1
        dict lappend domain [get_name $clock] $inst
    }
}
set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr total }
}
set found [tcl::mathop::+ 0 {*}[lmap {clock insts} $domain { llength $insts }]]
if {$found != $total} {
    utl::error FLW 902 "[expr {$total - $found}] of $total scan flip-flops are clocked by none of the constraints' clocks"
}

# Chains of each domain
set chains_of {}
foreach {chain clock} $table { dict lappend chains_of $clock $chain }
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock insts} $domain {
    if {![dict exists $chains_of $clock]} { utl::error FLW 903 "no scan chain is given for $clock" }
    set chains [dict get $chains_of $clock]
    set count [llength $chains]
    set length [expr {([llength $insts] + $count - 1) / $count}]
    if {$length > $max_length} {
        utl::error FLW 904 "$clock needs chains of $length flip-flops with $count chains, over $max_length"
    }

    # Slices across x, one a chain, each walked in bands up the core, alternately east and west
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    foreach chain $chains {
        set slice [lrange $by_x 0 $length-1]
        set by_x [lrange $by_x $length end]
        set ordered [lsort -command [list apply {{band a b} {
            set row_a [expr {[lindex $a 2] / $band}]
            set row_b [expr {[lindex $b 2] / $band}]
            if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
            set east [expr {$row_a % 2 ? -1 : 1}]
            return [expr {$east * ([lindex $a 1] - [lindex $b 1])}]
        }} $band] $slice]
        set order [lmap entry $ordered { lindex $entry 0 }]

        # The chain's last flip-flop drives scan_out, which must not be a synchronizer's first stage
        if {[is_sync_first [lindex $order end] $sync_first]} {
            for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
                if {![is_sync_first [lindex $order $k] $sync_first]} break
            }
            if {$k < 0} { utl::error FLW 905 "chain $chain holds only synchronizer first stages" }
            set last [lindex $order $k]
            set order [concat [lreplace $order $k $k] [list $last]]
        }

        set port [expr {$first_port + $chain}]
        set net [port_net $block "scan_in\[$port\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [output_net $block $inst]
        }
        set out [$block findBTerm "scan_out\[$port\]"]
        set old [$out getNet]
        $out disconnect
        drop_dead_net $old
        $out connect $net

        puts $report "chain $port $clock [llength $order] [join [lmap inst $order { $inst getName }]]"
        puts "scan_stitch: chain $port on $clock, [llength $order] flip-flops"
    }
}
close $report
