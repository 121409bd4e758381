# ============================================================================
# clock_macro_on_port.tcl : a macro clocked straight from the clock port
# ============================================================================

# Window 0 leaves its feed buffer and hangs on the clock port's own net, as
# a macro would on a short tree of its own. It is then clocked about 2 ns
# ahead of the flops, and the skew and macro lead checks must fail.
set block [ord::get_db_block]
set clock_pin [[dict get [column_macros] {window 0}] findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm $core_clock_port] getNet]
