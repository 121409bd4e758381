# ============================================================================
# clock_macro_late_feed.tcl : a window macro clocked behind three buffers
# ============================================================================

# Window 7 gets three buffers between its feed buffer and its clock pin,
# about 0.3 ns at the slow corner, as a feed taken from a late net would
# give. Its lead over its read registers as timed falls below the floor,
# and the macro lead check must name it.
set block     [ord::get_db_block]
set clock_pin [[dict get [column_macros] {window 7}] findITerm A_CLK]
set feed      [$clock_pin getNet]
set master    [[ord::get_db] findMaster sg13g2_buf_1]
$clock_pin disconnect
for {set index 0} {$index < 3} {incr index} {
    set buffer [odb::dbInst_create $block $master case_macro_delay_$index]
    set output [odb::dbNet_create $block case_macro_delay_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    set feed $output
}
$clock_pin connect $feed
puts "case: window 7 A_CLK behind 3 buffers"
