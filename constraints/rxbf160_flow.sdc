# ============================================================================
# rxbf160_flow.sdc : layout constraints at 160 MHz, scan_en free
# ============================================================================

source [file join [file dirname [info script]] rxbf160_func.sdc]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# Layout releases scan_en, so that hold is repaired on the shift paths and
# the enable gets its buffer tree. Its input delay of 0 leaves the tree the
# whole core period; sign-off holds scan_en in each mode by its own file.
# It is timed against clk alone, and its branch to the ring flops falls
# under the crossing bound.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$clk_arrival -max 0.0 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_en]
