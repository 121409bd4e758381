# ============================================================================
# report_lane_zones.tcl : share of each lane's cells in its guide zone
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

read_db $::env(ZONES_DB)

# Cells of each lane by the guide patterns, counted in its zone by centre
set boxes [guide_boxes]
puts [format "%-6s %8s %8s %7s   %s" lane cells "in zone" share "zone (um)"]
foreach lane [lane_numbers] {
    set patterns [lmap unit $lane_units {string cat $unit {\[} $lane {\].*}}]
    lassign [dict get $boxes lane$lane] x1 y1 x2 y2
    set cells  0
    set inside 0
    foreach inst [[ord::get_db_block] getInsts] {
        set path [unit_path $inst]
        foreach pattern $patterns {
            if {[string match $pattern $path]} {
                incr cells
                set box [$inst getBBox]
                set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    incr inside
                }
                break
            }
        }
    }
    if {$cells == 0} {
        error "lane $lane: no cell matches its guide patterns"
    }
    puts [format "%-6s %8d %8d %6.1f%%   %.0f %.0f %.0f %.0f" $lane $cells $inside \
        [expr {100.0 * $inside / $cells}] $x1 $y1 $x2 $y2]
}
