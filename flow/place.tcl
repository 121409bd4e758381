# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 4_pdn

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
save_stage 5_1_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
save_stage 5_2_stitched

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
save_stage 5_3_placed

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $reports_dir/place_timing.txt
report_worst_slack -max -digits 3          > $report
report_tns -max -digits 3                  >> $report
report_worst_slack -min -digits 3          >> $report
report_design_area                         >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3    >> $report
puts [exec head -8 $report]
