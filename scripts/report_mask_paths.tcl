# ============================================================================
# report_mask_paths.tcl : slack of the channel mask's paths, one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set corner    [setting_from_env CHECK_CORNER slow]
set mode      [setting_from_env CHECK_MODE func]
set sdc_file  [setting_from_env CHECK_SDC ""]
set check_db  [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set spef_file [setting_from_env CHECK_SPEF $results_dir/${design_name}_final_$corner.spef]

# ----------------------------------------------------------------------------
# Timing of one corner
# ----------------------------------------------------------------------------

# Several corners in one session mix their arrivals, so each runs alone
set views {}
foreach {name cell_suffix sram_suffix} $corners {
    if {$name eq $corner} {
        set views [list [glob $kit_dir/*_$cell_suffix.lib] $sram_dir/lib/${sram_master}_$sram_suffix.lib]
    }
}
if {[llength $views] == 0 || ![file readable $sdc_file] || ![file readable $spef_file]} {
    puts "FAIL mask paths: corner '$corner', constraints '$sdc_file' or parasitics '$spef_file' missing"
    exit 1
}
read_db $check_db
foreach view $views {
    read_liberty $view
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# A test case may tighten the constraints here, so that the report must fail
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Each group ends at the pins that its pattern finds; a pattern that finds
# no pin fails the report
set groups {
    "weight AND"             {*u_lane.position_weight*/D}
    "mask bit select"        {*u_apod.g_lane*mask_out*/D}
    "line copy"              {*u_line_seq.line_mask*/D}
    "mask register"          {*u_regs.channel_mask*/D}
    "read mux to reply"      {*u_cdc.reply_hold*/D}
    "ring node status"       {*u_node.status*/D}
    "ring node state"        {*u_node.state*/D}
    "ring request toggle"    {*u_cdc.request_toggle*/D}
    "ring node read data"    {*u_node.held_data*/D}
    "new gate enables"       {*u_mask_gate.u_gate/GATE *u_line_mask_gate.u_gate/GATE}
}

proc worst {kind pins} {
    set paths [find_timing_paths -path_delay $kind -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        return "unconstrained"
    }
    return [format %+.3f [get_property [lindex $paths 0] slack]]
}

set failed 0
foreach {name patterns} $groups {
    set pins [get_pins -quiet $patterns]
    if {[llength $pins] == 0} {
        puts "FAIL mask paths: $name finds no pin ($patterns)"
        incr failed
        continue
    }
    set setup [worst max $pins]
    set hold  [worst min $pins]
    puts [format "mask paths %-7s %-5s %-22s %3d pins  setup %-13s hold %s" $corner $mode $name [llength $pins] $setup $hold]
    foreach value [list $setup $hold] {
        if {[string is double -strict $value] && $value < 0} {
            incr failed
        }
    }
}

foreach {name patterns} $groups {
    set pins [get_pins -quiet $patterns]
    if {[llength $pins] > 0} {
        report_checks -path_delay max -to $pins -digits 3 -format full_clock_expanded
        report_checks -path_delay min -to $pins -digits 3 -format full_clock_expanded
    }
}
puts "mask paths $corner $mode: $failed failed"
exit [expr {$failed > 0}]
