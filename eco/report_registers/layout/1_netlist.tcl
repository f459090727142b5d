# ECO step 1: the patch's cells, as the resynthesized top gives them, copied into the released top
source [file join [file dirname [info script]] load.tcl]
source $::env(PATCH_CELLS)

remove_fillers
set start [$block getInsts]

# A net of the released top, followed up through buffers to the net that their first cell drives
proc root_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return $net }
        set cell [$driver getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return $net }
        set net [[$cell findITerm A] getNet]
    }
}

# Port bits of the patch module on nets of the released top
# The reset and the scan enable are those of the combiner's landing registers, which sit on the
# same reset of the core domain (rst_core_n[4]) as the patch.
set landing [find_register {u_combiner_loops.landed_valid[0]}]
set port_net [dict create]
dict set port_net rst_n [root_net [[$landing findITerm RESET_B] getNet]]
dict set port_net scan_en [root_net [[$landing findITerm SCE] getNet]]
foreach branch {0 1 2 3} {
    set partition [$block findInst u_branch$branch]
    dict set port_net "rpt_valid\[$branch\]" [[$partition findITerm rpt_valid] getNet]
    for {set bit 0} {$bit < 8} {incr bit} {
        set iterm [$partition findITerm "rpt_count\[$bit\]"]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [db_name "u_branch$branch.rpt_count\[$bit\]"]]
            $iterm connect $net
        }
        dict set port_net "rpt_count_all\[[expr {8 * $branch + $bit}]\]" $net
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    set held [find_register "u_port_host.held_address\[$bit\]"]
    dict set port_net "held_address\[$bit\]" [[$held findITerm Q] getNet]
    odb::dbBoolProperty_create [[$held findITerm Q] getNet] eco_held_address 1
}

# The read data register takes the joined value, and the register file's value goes into the join
set read_registers {}
for {set bit 0} {$bit < 32} {incr bit} {
    set register [find_register "u_port_core.read_data\[$bit\]"]
    set d [$register findITerm D]
    dict set port_net "register_value\[$bit\]" [$d getNet]
    odb::dbBoolProperty_create [$d getNet] eco_register_value 1
    set joined [odb::dbNet_create $block [db_name "${prefix}read_value\[$bit\]"]]
    $d disconnect
    $d connect $joined
    dict set port_net "read_value\[$bit\]" $joined
}

# Clock pins stay open here and are joined to the tree in its own step
foreach port $patch_ports {
    lassign $port direction name bits
    foreach bit $bits {
        if {$name eq "clk_core"} continue
        if {![dict exists $port_net $bit]} { utl::error ECO 2 "no net of the top is given for $bit" }
    }
}

# Inner nets and cells. Flip-flops go in as their scan twins, which the scan chains need.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
foreach name $patch_nets {
    dict set port_net $name [odb::dbNet_create $block [db_name "$prefix$name"]]
}
set created 0
set flops 0
foreach cell $patch_cells {
    lassign $cell name master connections
    if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
        incr flops
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name "$prefix$name"]]
    if {$inst eq "NULL"} { utl::error ECO 3 "cell $prefix$name of $master was not created" }
    foreach {pin net} $connections {
        if {$net eq "clk_core"} continue
        [$inst findITerm $pin] connect [dict get $port_net $net]
    }
    if {[$inst findITerm SCE] ne "NULL" && [string match sg13g2_sdf* $master]} {
        [$inst findITerm SCE] connect [dict get $port_net scan_en]
    }
    incr created
}
global_connect

# Start cells stay as they are from here on: no step resizes, removes or moves one
foreach inst $start {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

puts "eco: $created cells added, $flops of them scan flip-flops, [llength $patch_nets] nets added"
puts "eco: the read data register's D pins moved to the join of 32 bits"
save_step netlist
