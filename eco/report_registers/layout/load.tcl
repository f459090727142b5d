# A step's database with both corners' libraries and the released top's constraints

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)

set block [ord::get_db_block]
set prefix "u_$::env(ECO_MODULE)."

# Step 1 marks every cell of the released top as dont_touch and locks its place, so that no later
# step resizes, moves or removes one. The ECO's cells are the others: the patch's, and the buffers
# and diodes that repairs add.
proc is_start_cell {inst} {
    $inst isDoNotTouch
}

proc eco_cells {} {
    lmap inst [$::block getInsts] { expr {[is_start_cell $inst] ? [continue] : $inst} }
}

proc patch_cells {} {
    lmap inst [$::block getInsts] { expr {[string match "$::prefix*" [$inst getName]] ? $inst : [continue]} }
}

# Names in the database escape the brackets of bus bits, and patterns escape them once more
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc glob_escape {text} {
    string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $text
}

# The flip-flop of a register bit, by its name in the RTL; the tie cell beside a flip-flop without
# reset carries the same name with a number after it
proc find_register {name} {
    set pattern "[glob_escape [db_name $name]]*"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error ECO 1 "[llength $found] flip-flops match $name" }
    return [lindex $found 0]
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc save_step {name} {
    write_db $::env(ECO_OUT)
    puts "eco: $name saved as [file tail $::env(ECO_OUT)]"
}
