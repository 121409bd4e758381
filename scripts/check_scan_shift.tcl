# ============================================================================
# check_scan_shift.tcl : netlist and chain lengths for the shift test
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set check_db    [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set chain_file  [setting_from_env CHECK_CHAINS $results_dir/scan_chains.json]
set work_dir    [setting_from_env CHECK_WORK $project_dir/build/checks/scan]
set cell_models $pdk_dir/libs.ref/sg13g2_stdcell/verilog
set sram_models $sram_dir/verilog

read_db $check_db
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# The list is read as a stream of quoted strings and numbers, because the
# router's Tcl has no JSON package. Each record gives its chain, length and
# flops in that order.
set lengths {}
set flops   {}
set key     ""
foreach token [regexp -all -inline {"[^"]*"|\d+} [read [open $chain_file]]] {
    set value [string trim $token \"]
    if {$value in {chain clock scan_in scan_out length flops}} {
        set key $value
        continue
    }
    switch $key {
        chain  { set chain $value }
        length { dict set lengths $chain $value }
        flops  { dict lappend flops $chain $value }
    }
}

set chain_count [expr {$scan_chains_core + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain] || ![dict exists $flops $chain]
            || [llength [dict get $flops $chain]] != [dict get $lengths $chain]} {
        error "cannot read chain $chain from $chain_file"
    }
}
if {[dict size $lengths] != $chain_count} {
    error "$chain_file lists [dict size $lengths] chains, not $chain_count"
}

# A test case edits the design here to show that the shift test catches it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

write_verilog $work_dir/${design_name}_scan.v

# The macro's model needs FUNCTIONAL, which leaves out its timing checks,
# and the testbench instantiates the top named by DESIGN_TOP
set plan [open $work_dir/scan_plan.v w]
puts $plan "`define FUNCTIONAL"
puts $plan "`define DESIGN_TOP $design_name"
puts $plan "`define SCAN_CHAIN_LENGTHS \\"
dict for {chain length} $lengths {
    puts $plan "    length\[$chain\] = $length; \\"
}
puts $plan ""
close $plan

set files [open $work_dir/scan_shift.f w]
puts $files [join [list \
    $work_dir/scan_plan.v \
    $cell_models/sg13g2_udp.v \
    $cell_models/sg13g2_stdcell.v \
    $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram_models/$sram_master.v \
    $work_dir/${design_name}_scan.v \
    $project_dir/tb/scan/rxbf_scan_shift_tb.v] \n]
close $files

puts "scan shift: [dict size $lengths] chains of [join [dict values $lengths] { }] flops, netlist $work_dir/${design_name}_scan.v"
