# ============================================================================
# floorplan.tcl : outline, macro column, bands and keep-outs
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

read_views
read_verilog $netlist_file
link_design $design_name
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The area is kept in the database, so that later checks can hold the
# outline to it after scan and repair have grown the cells
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# The outline is frozen; the synthesized area only reports the fill it gives
set core_width  [expr {$frozen_core_sites * $site_width}]
set core_height [expr {$frozen_core_rows * $row_height}]
set core_rows   $frozen_core_rows
puts [format "outline: core %.2f by %.2f um, filled %.1f%% by the synthesized cells and macros" \
    $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The core's corner stands on the site and row grid
set margin_x   [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y   [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Band height
# ----------------------------------------------------------------------------

# Band edges lie on row boundaries. A macro pair that stands back to back
# takes whole rows with its gap, and so do the bottom and top macros.
set macros [column_macros]
if {[dict size $macros] != 10} {
    error "expected 10 macros of $sram_master, found [dict size $macros]"
}
set macro_width  [microns [[[lindex [dict values $macros] 0] getMaster] getWidth]]
set macro_height [microns [[[lindex [dict values $macros] 0] getMaster] getHeight]]

set end_rows  [expr {int(ceil($macro_height / $row_height))}]
set pair_rows [expr {int(ceil((2 * $macro_height + $back_gap_min) / $row_height))}]
set band_rows [expr {($core_rows - 2 * $end_rows - 4 * $pair_rows) / 5}]
set band_height [expr {$band_rows * $row_height}]
set back_gap    [expr {$pair_rows * $row_height - 2 * $macro_height}]

if {$band_height < $band_height_min} {
    error [format "band height %.1f um is under %.1f um: the floorplan must be redesigned" \
        $band_height $band_height_min]
}

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------

# The lower macro of a pair is mirrored so that both pin edges face the band
set column_x   [expr {$margin_x + round($west_strip_width / $site_width) * $site_width}]
set band_start $end_rows
set band_boxes {}
foreach {band lower upper} $bands {
    set bottom [expr {$margin_y + $band_start * $row_height}]
    set top    [expr {$bottom + $band_height}]
    foreach {role orient y} [list $lower MX [expr {$bottom - $macro_height}] $upper R0 $top] {
        set inst [dict get $macros $role]
        $inst setOrient $orient
        $inst setLocation [dbu $column_x] [dbu $y]
        $inst setPlacementStatus FIRM
    }
    dict set band_boxes $band [list $margin_x $bottom [expr {$margin_x + $core_width}] $top]
    set band_start [expr {$band_start + $band_rows + $pair_rows}]
}

cut_rows -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo

# The rows left between an end macro and the core edge are blocked. A cell
# there joins its n-well to the wells at the macro's edge, which the kit's
# deck then reads as wells of another net too close together (NW.b1).
set core_y1 $margin_y
set core_y2 [expr {$margin_y + $core_height}]
dict for {role inst} $macros {
    set box [$inst getBBox]
    set x1 [expr {[microns [$box xMin]] - $end_keepout}]
    set x2 [expr {[microns [$box xMax]] + $end_keepout}]
    set y1 [microns [$box yMin]]
    set y2 [microns [$box yMax]]
    if {$core_y2 - $y2 < $band_height_min} {
        odb::dbBlockage_create $block [dbu $x1] [dbu $y2] [dbu $x2] [dbu $core_y2]
    }
    if {$y1 - $core_y1 < $band_height_min} {
        odb::dbBlockage_create $block [dbu $x1] [dbu $core_y1] [dbu $x2] [dbu $y1]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Soft blockages keep the global placer out of each macro's mouth and ends,
# so that its pins can fan out, while repair buffers may still land there
dict for {role inst} $macros {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set mouth [list $x1 [expr {$y1 - $mouth_keepout}] $x2 $y1]
    } else {
        set mouth [list $x1 $y2 $x2 [expr {$y2 + $mouth_keepout}]]
    }
    set west [list [expr {$x1 - $end_keepout}] $y1 $x1 $y2]
    set east [list $x2 $y1 [expr {$x2 + $end_keepout}] $y2]
    foreach keepout [list $mouth $west $east] {
        lassign $keepout bx1 by1 bx2 by2
        set blockage [odb::dbBlockage_create $block [dbu $bx1] [dbu $by1] [dbu $bx2] [dbu $by2]]
        $blockage setSoft
    }
}

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# The sample registers keep to the west strip, whatever pulls their loads,
# and the placer keeps all other cells out of it. They are found by
# connectivity: each flop whose data comes from a sample pin, directly or
# through buffers.
proc port_registers {pattern} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set queue [list [$bterm getNet]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                    lappend registers $inst
                } elseif {[$inst findITerm X] ne "NULL" && [[$inst getMaster] findMTerm B] eq "NULL"} {
                    lappend queue [[$inst findITerm X] getNet]
                }
            }
        }
    }
    return $registers
}

set inputs [odb::dbRegion_create $block inputs]
$inputs setRegionType INCLUSIVE
odb::dbBox_create $inputs [dbu $margin_x] [dbu $margin_y] [dbu [expr {$column_x - $end_keepout}]] \
    [dbu [expr {$margin_y + $core_height}]]
foreach inst [port_registers smp_*] {
    $inputs addInst $inst
}

# The reduction switch, with its cluster-sum and output registers, stays at
# mid-height by the beam pins. The placer closes a region to all other
# cells, so the box is sized to the unit's own cells. The lanes and the
# ring node are guided for the first global placement only.
set members {}
foreach inst [$block getInsts] {
    set parts [split [unit_path $inst] .]
    if {[llength $parts] > 1 && [string match $reduce_unit [lindex $parts 0]]} {
        lappend members $inst
    }
}

# A guide that matches nothing stops the flow, since the placement would
# otherwise go on without it
if {[llength $members] == 0} {
    error "guide reduce: $instance_prefix$reduce_unit matches no cell"
}

set reduce_area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set reduce_area [expr {$reduce_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The box stands against the east edge and ends at mid-height, with the
# height that gives the guide density
set middle  [expr {$margin_y + $core_height / 2}]
set core_x2 [expr {$margin_x + $core_width}]
set height  [expr {ceil($reduce_area / $guide_density / $guide_width / $row_height) * $row_height}]
set region  [odb::dbRegion_create $block reduce]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$core_x2 - $guide_width}]] [dbu [expr {$middle - $height}]] \
    [dbu $core_x2] [dbu $middle]
foreach inst $members {
    $region addInst $inst
}
puts [format "guide reduce: %d cells in %.0f by %.0f um at the east edge" [llength $members] \
    $guide_width $height]

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

repair_tie_fanout -separation $tie_separation $tie_low_port
repair_tie_fanout -separation $tie_separation $tie_high_port

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/floorplan.txt w]
puts $report [format "%-22s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.1f x %.1f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.1f %%" "utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-22s %10.1f um (%d rows)" "band height" $band_height $band_rows]
puts $report [format "%-22s %10.2f um" "back-to-back gap" $back_gap]
dict for {band box} $band_boxes {
    puts $report [format "%-22s %10.1f to %.1f um" "band $band" [lindex $box 1] [lindex $box 3]]
}
dict for {role inst} $macros {
    set box [$inst getBBox]
    puts $report [format "%-22s %10.1f %.1f %s  %s" $role [microns [$box xMin]] [microns [$box yMin]] \
        [$inst getOrient] [$inst getName]]
}
close $report
puts [read [open $reports_dir/floorplan.txt]]

save_stage 1_floorplan
