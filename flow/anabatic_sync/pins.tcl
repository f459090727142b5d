# Top pins by edge
#
# Each branch's front end enters on the west and its FFT ports leave on the east, level with the
# branch's partition. The register port, the estimates and the host clock are on the north, over
# the strip's north end, and the core clock, divider alignment and reset enter at mid-height on
# the east beside the clock root. The test pins are on the south, below the strip.

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set band [expr {([$core dy]) / 4.0}]
set channel [ord::microns_to_dbu $::env(CHANNEL_UM)]

for {set branch 0} {$branch < 4} {incr branch} {
    set high [ord::dbu_to_microns [expr {int([$core yMax] - $branch * $band - $channel)}]]
    set low [ord::dbu_to_microns [expr {int([$core yMax] - ($branch + 1) * $band)}]]
    set_io_pin_constraint -region left:$low-$high -pin_names "fe${branch}_*"
    set_io_pin_constraint -region right:$low-$high -pin_names "fft${branch}_* pil${branch}_*"
}

set strip [expr {$width - 300.0}]
set_io_pin_constraint -region top:$strip-$width -pin_names {est_* cfg_* clk_cfg rst_cfg_n}
set middle [expr {$height / 2}]
set_io_pin_constraint -region right:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names {clk_core div_sync rst_n}
set_io_pin_constraint -region bottom:$strip-$width -pin_names {scan_en scan_mode scan_in* scan_out*}
