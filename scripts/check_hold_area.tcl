# ============================================================================
# check_hold_area.tcl : hold buffer area against the standard-cell area
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set check_db   [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set hold_limit 8.0

read_db $check_db
set block [ord::get_db_block]

# A test case edits the design here to show that the check catches it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Hold repair names each buffer that it inserts hold<N>, in the tree stage
# and again after global routing, and nothing else in the flow takes that
# name. The cells added since the placed database would also hold the
# clock tree, setup repair and antenna diodes, so they are not used.
set cell_area 0.0
set hold_area 0.0
set masters   {}
set strangers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr masters [$master getName]
        if {[llength [$master getMTerms]] != 4 || [$master findMTerm A] eq "NULL" || [$master findMTerm X] eq "NULL"} {
            lappend strangers "[$inst getName] ([$master getName])"
        }
    }
}

puts "hold buffers, found by the repair's name hold<N>"
puts [format "%-16s %8s" master count]
dict for {master count} [lsort -stride 2 $masters] {
    puts [format "%-16s %8d" $master $count]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[dict size $masters] == 0} {
    puts "FAIL hold buffers: no cell is named hold<N>, so the repair's buffers cannot be told apart"
    exit 1
}
if {[llength $strangers] > 0} {
    puts "FAIL hold buffers: cells named like hold buffers are not buffers: [join [lrange $strangers 0 4] {, }]"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set detail [format "%.1f um2 of hold buffers in %.1f um2 of standard cells, %.2f %%, at most %.0f %%" \
    $hold_area $cell_area $share $hold_limit]
if {$share > $hold_limit} {
    puts "FAIL hold buffer area: $detail"
    exit 1
}
puts "PASS hold buffer area: $detail"
