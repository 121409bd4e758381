# ============================================================================
# route.tcl : global route, repair, antennas, fillers and detailed route
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 6_cts 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
save_stage 7_1_global_route

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fillers only, placed before the detailed route so that it sees
# their rails; decap cells break the kit's Metal1 rules
filler_placement $filler_cells
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

check_antennas -report_file $reports_dir/antenna.rpt
save_stage 7_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/7_route.spef
read_spef $results_dir/7_route.spef
set report $reports_dir/route_timing.txt
report_worst_slack -max -digits 3           > $report
report_tns -max -digits 3                   >> $report
report_worst_slack -min -digits 3           >> $report
report_tns -min -digits 3                   >> $report
report_design_area                          >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
puts [exec head -5 $report]
