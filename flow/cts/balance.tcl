# Trees of one level brought to one insertion target
#
# The tree builder balances each clock on its own, so a tree with fewer registers comes out early.
# Each early tree gets a chain of buffers at its root, beside the clock pin, until its registers'
# mean arrival at the slow corner meets the latest tree's or the target given.

set corner [lindex $::env(CORNERS) 0]
set cell $::env(CTS_BALANCE_CELL)
set clocks $::env(CTS_BALANCE_CLOCKS)
set block [ord::get_db_block]

proc mean_arrival {clock corner} {
    estimate_parasitics -placement
    mean_clock_arrival $clock $corner
}

set target 0.0
if {[info exists ::env(CTS_INSERTION_TARGET)]} { set target $::env(CTS_INSERTION_TARGET) }
foreach clock $clocks {
    set target [expr {max($target, [mean_arrival $clock $corner])}]
}
puts "balance: insertion target [format %.3f $target] ns at $corner"

foreach clock $clocks {
    set port [$block findBTerm $clock]
    set root [$port getNet]
    set place [lindex [$port getBBox] 0]
    set location [list [ord::dbu_to_microns [$place xMin]] [ord::dbu_to_microns [$place yMin]]]
    set arrival [mean_arrival $clock $corner]
    set step 0.0
    set count 0

    # Each buffer goes between the pin and the last one, so the chain grows from the pin
    while {$target - $arrival > $step / 2 && $count < 40} {
        set buffer [insert_buffer -net [$root getName] -buffer_cell $cell -location $location \
            -buffer_name ${clock}_balance -net_name ${clock}_balance]
        set_dont_touch $buffer
        set later [mean_arrival $clock $corner]
        set step [expr {$later - $arrival}]
        set arrival $later
        incr count
    }
    puts "balance: $clock [format %.3f $arrival] ns after $count buffers"
}
