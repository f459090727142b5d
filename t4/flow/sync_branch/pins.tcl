# Partition pins by edge
#
# The front end enters on the west above the SRAM row, the FFT ports and reports leave on the
# east towards the top's strip, and all that comes from the top's channel enters on the north:
# the control broadcast and slot phase over the Farrow, the clocks and resets at the centre, then
# the test pins and the configuration at the east end. The pilot SRAM and its keep-out take the
# north-east corner, where no wire could reach a pin, so these pins move west of it. The east pins
# keep to the edge between the SRAM row's keep-out and the pilot SRAM's, beside the strip under the
# pilot SRAM that carries their wires, since the 27 um column beside the row is too narrow for them.
# The configuration comes last, nearest the strip, because it is timed at the core clock and the
# test pins only at the shift clock. The macros are placed after these constraints are set, so the
# spans come from the SRAMs' sizes.

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]

proc master_size {block name} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $name} {
            return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
        }
    }
    utl::error FLW 911 "no instance of $name"
}
set row_height [lindex [master_size $block $::env(DELAY_LINE_SRAM)] 1]
lassign [master_size $block $::env(PILOT_SRAM)] pilot_width pilot_height

set above_srams [expr {[ord::dbu_to_microns [$core yMin]] + $row_height + $::env(SRAM_KEEPOUT_UM)}]
set below_pilot [expr {[ord::dbu_to_microns [$core yMax]] - $pilot_height - $::env(SRAM_KEEPOUT_UM)}]
set north_end [expr {[ord::dbu_to_microns [$core xMax]] - $::env(SRAM_EDGE_UM) - $pilot_width - $::env(SRAM_KEEPOUT_UM)}]

# Spans of the north edge west of the pilot SRAM, as fractions of it
proc north {from to} {
    upvar north_end north_end
    format "top:%.2f-%.2f" [expr {$from * $north_end}] [expr {$to * $north_end}]
}

set_io_pin_constraint -region left:$above_srams-$height -pin_names {fe_valid fe_i* fe_q*}
set_io_pin_constraint -region right:$above_srams-$below_pilot -pin_names {fft_* pil_* rpt_*}
set_io_pin_constraint -region [north 0.08 0.46] -pin_names {ctl_* slot_phase*}
set_io_pin_constraint -region [north 0.58 0.62] -pin_names {clk_core clk_half clk_qtr rst_core_n rst_half_n rst_qtr_n}
set_io_pin_constraint -region [north 0.70 0.80] -pin_names {scan_en scan_mode scan_in* scan_out*}
set_io_pin_constraint -region [north 0.80 0.98] -pin_names {conf_*}
