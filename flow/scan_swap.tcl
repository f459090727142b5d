# Scan flip-flops in place of the plain ones, before the power grid is built

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {}}]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    if {[matches_any $name $skip]} continue

    # The twin has the same pins plus SCD and SCE, so the nets move over by pin name
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $plain]] "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"
