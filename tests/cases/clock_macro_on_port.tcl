# ============================================================================
# clock_macro_on_port.tcl : a macro on the clock port, a late ring register
# ============================================================================

# Window 0 leaves its feed buffer and hangs on the clock port's own net, as
# a macro would on a short tree of its own. It is then clocked about 2 ns
# ahead of the flops, and the skew and macro lead checks must fail.
set block [ord::get_db_block]
set clock_pin [[dict get [column_macros] {window 0}] findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm $core_clock_port] getNet]

# The first ring register gets 32 buffers in its clock, about 3 ns at the
# slow corner, so that the ring_clk insertion delay and skew checks fail.
# The new nets have no parasitics, which the check has already counted.
foreach inst [$block getInsts] {
    if {[string match "${ring_unit}*" [unit_path $inst]]
            && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        set ring_flop $inst
        break
    }
}
set chain_master [[ord::get_db] findMaster sg13g2_buf_1]
set ring_pin [$ring_flop findITerm CLK]
set feed [$ring_pin getNet]
$ring_pin disconnect
for {set index 0} {$index < 32} {incr index} {
    set buffer [odb::dbInst_create $block $chain_master case_ring_delay_$index]
    set output [odb::dbNet_create $block case_ring_delay_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    set feed $output
}
$ring_pin connect $feed
