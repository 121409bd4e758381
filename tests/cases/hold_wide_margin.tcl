# ============================================================================
# hold_wide_margin.tcl : hold repair asked for far too much margin
# ============================================================================

# Hold is repaired again at the fast corner with 0.6 ns of margin in place
# of the flow's 0.1 ns, which buffers most short paths. The hold
# buffer area must then exceed its limit.
foreach {corner cell_suffix sram_suffix} $corners {
    if {$corner eq "fast"} {
        read_liberty [glob $kit_dir/*_$cell_suffix.lib]
        read_liberty $sram_dir/lib/${sram_master}_$sram_suffix.lib
    }
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $layer_rc_file
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.6
