# ============================================================================
# synth.tcl : gatesyn synthesis of rxbf and rxbf8 on the approved cells
# ============================================================================

set out_dir $::env(SYNTH_DIR)
set kit_dir $::env(KIT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty file sets the units, so the macro comes last
read_liberty $kit_dir/sg13g2_stdcell_approved_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB_SLOW)

read_lef -tech $::env(TECH_LEF)
read_lef $kit_dir/sg13g2_stdcell_approved.lef
read_lef $::env(SRAM_LEF)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers pair by name and polarity with the RTL for the sign-off checks,
# also those that are constant or equal from reset on
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n ring_rst_n}

# A counting build keeps the units as modules, with logic still optimised
# across their borders. It costs some slack, so the design's netlist comes
# from a flat build.
set keep_units [expr {$::env(SYNTH_KEEP_UNITS) eq "1"}]
if {$keep_units} {
    set_keep_hierarchy -all -across
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set include_options {}
foreach folder $::env(SYNTH_INCLUDE) {
    lappend include_options -include $folder
}
set top $::env(SYNTH_TOP)
set parameters {}
if {$::env(SYNTH_LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$include_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled gate would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == rxbf_clock_gate"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {$keep_units} {
    report_cell_usage > $out_dir/cells_by_unit.rpt
}
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area      > $out_dir/area.rpt
report_results          > $out_dir/results.rpt
report_estimate         > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
