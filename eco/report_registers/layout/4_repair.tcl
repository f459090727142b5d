# ECO step 4: repairs of the new nets on the placement's wire estimate; start cells stay as they are
source [file join [file dirname [info script]] load.tcl]

# Nets that no ECO cell touches stay as the release left them: the repairs may buffer and size
# only the nets of the ECO's cells. Without this the wire length repair put 40 buffers on
# released nets that the release had passed.
set touched [dict create]
foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched $net]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "eco: $kept released nets kept as they are, [dict size $touched] nets of the ECO's cells"

set before [llength [eco_cells]]

# Hold margin of the estimate outputs
# The port budgets count from the register nearest the clock's mean arrival. The ECO's sinks move
# that mean, and with it the reference register of the estimate outputs in shift mode, whose flat
# hold at the fast corner then went from +0.024 to -0.015 ns on 18 of the 33 ports, on released
# cells and wires. A delay cell before each estimate output's port buffer gives them their margin
# back; these outputs have about 15 ns of setup to spare.
set delay_master [[ord::get_db] findMaster $::env(ECO_PORT_DELAY_CELL)]
set delayed 0
foreach bterm [$block getBTerms] {
    if {![string match est_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set port_buffer [[driver_of [$bterm getNet]] getInst]
    if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        utl::error ECO 40 "[$bterm getName] is driven by [$port_buffer getName], not by a port buffer"
    }
    set input [$port_buffer findITerm A]
    set source [$input getNet]
    set delay [odb::dbInst_create $block $delay_master [db_name "${prefix}port_delay_[$bterm getName]"]]
    set net [odb::dbNet_create $block [db_name "${prefix}port_delayed_[$bterm getName]"]]
    lassign [centre $port_buffer] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $source setDoNotTouch 0
    $port_buffer setDoNotTouch 0
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    $port_buffer setDoNotTouch 1
    incr delayed
}
global_connect
puts "eco: $delayed estimate outputs behind a delay cell"
estimate_parasitics -placement

# As at the release's global routing, with the same margins. Hold is repaired only once the layout
# is routed and extracted: on this estimate the released paths, routed and extracted at the
# release, read up to 0.1 ns of false hold misses. Setup is repaired with 0.3 ns in hand, which
# only the ECO's cells and nets can give: the read paths through the new logic run from the host
# side's held address to the branches and back under the register port's 7.8 ns bound, and
# sign-off's extraction read them 0.5 ns slower than the flow's.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_UM) -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3

detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "eco: [expr {[llength [eco_cells]] - $before}] cells added by the repairs, [llength [eco_cells]] ECO cells in all"
save_step repair
