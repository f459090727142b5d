# Trees of one level brought to one insertion target
#
# The tree builder balances each clock on its own, so a tree with fewer registers comes out early.
# Each early tree gets a chain of buffers at its root, beside the clock pin, until its registers'
# mean arrival at the slow corner meets the latest tree's.

set corner [lindex $::env(CORNERS) 0]
set cell $::env(CTS_BALANCE_CELL)
set clocks $::env(CTS_BALANCE_CLOCKS)

proc ::mean_arrival {clock corner} {
    estimate_parasitics -placement
    mean_clock_arrival $clock $corner
}

set target 0.0
foreach clock $clocks {
    set target [expr {max($target, [::mean_arrival $clock $corner])}]
}
puts "balance: insertion target [format %.3f $target] ns at $corner"

foreach clock $clocks {
    set arrival [::mean_arrival $clock $corner]
    set gain 0.0
    set chain {}

    # Each buffer takes all loads of the pin's net, so the chain grows from the pin
    while {$target - $arrival > $gain / 2 && [llength $chain] < 40} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
        lappend chain [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${clock}_balance \
            -net_name ${clock}_balance]
        set later [::mean_arrival $clock $corner]
        set gain [expr {$later - $arrival}]
        set arrival $later
    }
    if {[llength $chain]} { set_dont_touch $chain }
    puts "balance: $clock [format %.3f $arrival] ns after [llength $chain] buffers"
}
