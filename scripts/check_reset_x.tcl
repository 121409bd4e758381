# ============================================================================
# check_reset_x.tcl : netlist for the four-state reset test
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set check_db    [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set work_dir    [setting_from_env CHECK_WORK $project_dir/build/checks/reset]
set cell_models $pdk_dir/libs.ref/sg13g2_stdcell/verilog
set sram_models $sram_dir/verilog

read_db $check_db
file mkdir $work_dir

# A test case edits the design here to show that the reset test catches it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

write_verilog $work_dir/${design_name}_reset.v

# The macro's model needs FUNCTIONAL, which leaves out its timing checks,
# and the testbench instantiates the top named by DESIGN_TOP
set defines [open $work_dir/reset_defines.v w]
puts $defines "`define FUNCTIONAL"
puts $defines "`define DESIGN_TOP $design_name"
close $defines

set files [open $work_dir/reset_x.f w]
puts $files [join [list \
    $work_dir/reset_defines.v \
    $cell_models/sg13g2_udp.v \
    $cell_models/sg13g2_stdcell.v \
    $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram_models/$sram_master.v \
    $work_dir/${design_name}_reset.v \
    $project_dir/tb/reset/rxbf_reset_x_probe.v \
    $project_dir/tb/reset/rxbf_reset_x_tb.v] \n]
close $files

puts "reset X: netlist $work_dir/${design_name}_reset.v"
