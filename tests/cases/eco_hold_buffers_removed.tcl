# ============================================================================
# eco_hold_buffers_removed.tcl : routed design with hold and load faults
# ============================================================================

# Sixty hold buffers are taken out, their loads joined to their inputs, and
# the eight data buffers with the most loads are cut to the smallest size,
# as if the routed design had come back with hold misses and slew faults.
# The ECO round must repair both and route the changed nets again.
set block [ord::get_db_block]

set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_buffers [list [$inst getName] $inst]
    }
}
foreach entry [lrange [lsort -dictionary -index 0 $hold_buffers] 0 59] {
    set inst   [lindex $entry 1]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbNet_destroy $output
}

set small [[ord::get_db] findMaster sg13g2_buf_1]
set buffers {}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [set net [$output getNet]] eq "NULL"
            || [$net getSigType] eq "CLOCK"} {
        continue
    }
    lappend buffers [list [llength [$net getITerms]] $inst]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $buffers] 0 7] {
    [lindex $entry 1] swapMaster $small
}
puts "case: 60 hold buffers removed, 8 data buffers cut to sg13g2_buf_1"
