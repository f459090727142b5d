# Partition pins by edge
#
# The front end enters on the west above the SRAM row, the FFT ports and reports leave on the
# east towards the top's strip, and all that comes from the top's channel enters on the north:
# the control broadcast and slot phase over the Farrow, the clocks and resets at the centre, the
# configuration over the correlator and the test pins at the east end.

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# The SRAM row and its keep-out fill the south of the west edge
set row_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set row_height [expr {max($row_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
    }
}
set above_srams [expr {$row_height + $::env(SRAM_KEEPOUT_UM)}]

proc north {from to} {
    upvar width width
    format "top:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]
}

set_io_pin_constraint -region left:$above_srams-$height -pin_names {fe_valid fe_i* fe_q*}
set_io_pin_constraint -region right:* -pin_names {fft_* pil_* rpt_*}
set_io_pin_constraint -region [north 0.08 0.46] -pin_names {ctl_* slot_phase*}
set_io_pin_constraint -region [north 0.48 0.52] -pin_names {clk_core clk_half clk_qtr rst_core_n rst_half_n rst_qtr_n}
set_io_pin_constraint -region [north 0.72 0.90] -pin_names {conf_*}
set_io_pin_constraint -region [north 0.90 0.98] -pin_names {scan_en scan_mode scan_in* scan_out*}
