# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 4_pdn

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

proc guide_region {name box patterns} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set count 0
    set matched [lrepeat [llength $patterns] 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set path [unit_path $inst]
        set index 0
        foreach pattern $patterns {
            if {[string match $pattern $path]} {
                $region addInst $inst
                lset matched $index [expr {[lindex $matched $index] + 1}]
                incr count
                break
            }
            incr index
        }
    }

    # A pattern that matches nothing stops the flow, since the placement
    # would otherwise go on without its guide
    foreach pattern $patterns number $matched {
        if {$number == 0} {
            error "guide $name: $::instance_prefix$pattern matches no cell"
        }
    }
    puts [format "guide %s: %d cells in %.0f %.0f %.0f %.0f" $name $count {*}$box]
    return $region
}

# Each lane, with its delay and weight states, goes to the east region of
# its cluster's zone, and the ring node to the east end of the control
# band, above the reduction switch. The regions serve the first global
# placement only. Kept, they act as fences for every other cell and cost
# over 3 ns, since the shared table logic then lies far from some lanes.
set boxes  [guide_boxes]
set guides {}
foreach lane [lane_numbers] {
    set patterns [lmap unit $lane_units {string cat $unit {\[} $lane {\].*}}]
    lappend guides [guide_region lane$lane [dict get $boxes lane$lane] $patterns]
}
lappend guides [guide_region ring [dict get $boxes ring] [list $ring_unit.*]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

foreach region $guides {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# Spare groups stand fixed on their grid before the placement goes on
source $flow_dir/spares.tcl

global_placement -incremental -timing_driven -routability_driven -density $place_density
save_stage 5_1_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
save_stage 5_2_stitched

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer, so that the outside load and
# driver meet one known cell. Clock inputs and constant ports are left out.
buffer_ports -inputs -outputs

# Supplies of the scan output gates and the port buffers
global_connect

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
