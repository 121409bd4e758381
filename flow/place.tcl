# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 4_pdn

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# Band centres from the macro pairs, and a zone of the east region around
# each, bounded halfway to the next band
set core    [$block getCoreArea]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set middle  [expr {($core_y1 + $core_y2) / 2}]

set macros    [column_macros]
set column_x2 0.0
set centres   {}
foreach {band lower upper} $bands {
    set bottom [microns [[[dict get $macros $lower] getBBox] yMax]]
    set top    [microns [[[dict get $macros $upper] getBBox] yMin]]
    lappend centres $band [expr {($bottom + $top) / 2}]
}
dict for {role inst} $macros {
    set column_x2 [expr {max($column_x2, [microns [[$inst getBBox] xMax]])}]
}

set zones {}
set names [dict keys $centres]
for {set index 0} {$index < [llength $names]} {incr index} {
    set centre [dict get $centres [lindex $names $index]]
    set low  $core_y1
    set high $core_y2
    if {$index > 0} {
        set low [expr {($centre + [dict get $centres [lindex $names $index-1]]) / 2}]
    }
    if {$index < [llength $names] - 1} {
        set high [expr {($centre + [dict get $centres [lindex $names $index+1]]) / 2}]
    }
    dict set zones [lindex $names $index] [list $low $high]
}

proc guide_region {name box patterns} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set path [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $path]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "guide %s: %d cells in %.0f %.0f %.0f %.0f" $name $count {*}$box]
    return $region
}

# Lane count from the register names; lanes share the clusters evenly
set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[(\d+)\]\.} [string map {\\ ""} [$inst getName]] -> lane]} {
        dict set lanes $lane 1
    }
}

# Each lane, with its delay and weight states, goes to the east region of
# its cluster's zone, and the ring node to the east end of the control
# band, above the reduction switch. The regions serve the first global
# placement only. Kept, they act as fences for every other cell and cost
# over 3 ns, since the shared table logic then lies far from some lanes.
set guides {}
foreach lane [lsort -integer [dict keys $lanes]] {
    set cluster  [expr {$lane * 4 / [dict size $lanes]}]
    lassign [dict get $zones cluster$cluster] low high
    set patterns [lmap unit $lane_units {string cat $unit {\[} $lane {\].*}}]
    lappend guides [guide_region lane$lane [list [expr {$column_x2 + $end_keepout}] $low $core_x2 $high] $patterns]
}
lassign [dict get $zones control] low high
lappend guides [guide_region ring [list [expr {$core_x2 - $guide_width}] $middle $core_x2 $high] [list $ring_unit.*]]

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
