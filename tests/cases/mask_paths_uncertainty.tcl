# ============================================================================
# mask_paths_uncertainty.tcl : case that the mask paths must fail
# ============================================================================

# 4 ns of setup uncertainty on clk leaves the mask bit's select short of
# time at 7.35 ns
set_clock_uncertainty -setup 4.0 [get_clocks clk]
puts "case: setup uncertainty of clk set to 4.0 ns"
