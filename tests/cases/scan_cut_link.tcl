# ============================================================================
# scan_cut_link.tcl : one link of a scan chain left open
# ============================================================================

# The scan input of the thousandth flop of chain 3 is disconnected, as if
# stitching had dropped that link. Chain 3 must fail the shift test and
# the other chains must still pass.
set name [lindex [dict get $flops 3] 999]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
        [$inst findITerm SCD] disconnect
        puts "case: scan input of $name left open"
    }
}
