# ============================================================================
# spares.tcl : spare cell groups on a grid over the logic area
# ============================================================================

# Sourced by the placement stage after the first global placement, once the
# lane guides are gone and before the chains are stitched

set block [ord::get_db_block]

set core    [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# ----------------------------------------------------------------------------
# Kept regions
# ----------------------------------------------------------------------------

# The west strip and the reduction switch's box stay closed to other cells
# through the flow, so a group that falls in one must join it
set kept {}
foreach name {inputs reduce} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "spares: no region $name in the database"
    }
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        error "spares: region $name has [llength $boxes] boxes, expected one"
    }
    dict set kept $name [list $region [box_microns [lindex $boxes 0]]]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A grid for each kind of logic area. The west strip takes one column at
# its centre, and the east region columns from half a pitch inside its west
# edge to half a pitch inside the core's east edge, both on rows from half a
# pitch inside the south edge to half a pitch inside the north edge. Each
# band between the macros takes two rows, one clear of each mouth, since a
# single row leaves the cells at the band's edges out of reach. Counts round
# to the nearest whole pitch. Bands are numbered from south to north, and
# the area names (strip, east, band0 to band4) name the gated branches.
proc grid_line {first last pitch} {
    set steps [expr {max(1, round(($last - $first) / $pitch))}]
    set step  [expr {($last - $first) / $steps}]
    set values {}
    for {set index 0} {$index <= $steps} {incr index} {
        lappend values [expr {$first + $index * $step}]
    }
    return $values
}

set row_height  [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width  [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set group_rows  3
set mouth_clear [expr {$group_rows * $row_height / 2 + $row_height}]

set macros      [column_macros]
set macro_boxes {}
set mouths      {}
set column_x1   Inf
set column_x2   -Inf
dict for {role inst} $macros {
    set box [box_microns [$inst getBBox]]
    lappend macro_boxes $box
    lassign $box x1 y1 x2 y2
    set column_x1 [expr {min($column_x1, $x1)}]
    set column_x2 [expr {max($column_x2, $x2)}]
    if {[$inst getOrient] eq "R0"} {
        lappend mouths [list $x1 [expr {$y1 - $mouth_keepout}] $x2 $y1] -1
    } else {
        lappend mouths [list $x1 $y2 $x2 [expr {$y2 + $mouth_keepout}]] 1
    }
}
set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_boxes [box_microns [$blockage getBBox]]
    }
}

lassign [lindex [dict get $kept inputs] 1] strip_x1 strip_y1 strip_x2 strip_y2
set east_x1 [expr {$column_x2 + $end_keepout}]
set rows    [grid_line [expr {$core_y1 + $spare_pitch / 2}] [expr {$core_y2 - $spare_pitch / 2}] $spare_pitch]
set areas   {}
lappend areas strip [list [expr {($strip_x1 + $strip_x2) / 2}]] $rows
lappend areas east [grid_line [expr {$east_x1 + $spare_pitch / 2}] [expr {$core_x2 - $spare_pitch / 2}] $spare_pitch] $rows
set band_columns [grid_line [expr {$column_x1 + $spare_pitch / 2}] [expr {$column_x2 - $spare_pitch / 2}] $spare_pitch]
set band_number  0
set band_names   {}
foreach {band lower upper} $bands {
    set bottom [expr {[lindex [box_microns [[dict get $macros $lower] getBBox]] 3] + $mouth_keepout + $mouth_clear}]
    set top    [expr {[lindex [box_microns [[dict get $macros $upper] getBBox]] 1] - $mouth_keepout - $mouth_clear}]
    lappend areas band$band_number $band_columns [list $bottom $top]
    dict set band_names band$band_number $band
    incr band_number
}

# A point on a macro or a hard blockage is dropped. One in a macro's mouth
# moves out of it towards the band's centre, since a group there would take
# the tracks that the macro's pins fan out on.
set points      {}
set dropped     0
set moved       0
set area_counts {}
foreach {area columns area_rows} $areas {
    set count 0
    foreach y $area_rows {
        foreach x $columns {
            set blocked 0
            foreach box [concat $macro_boxes $hard_boxes] {
                if {[inside $x $y $box]} {
                    set blocked 1
                }
            }
            if {$blocked} {
                incr dropped
                continue
            }
            set point_y $y
            foreach {box side} $mouths {
                if {[inside $x $point_y $box]} {
                    lassign $box x1 y1 x2 y2
                    set point_y [expr {$side < 0 ? $y1 - $mouth_clear : $y2 + $mouth_clear}]
                    incr moved
                }
            }
            lappend points [list $x $point_y $area]
            incr count
        }
    }
    dict set area_counts $area $count
}

if {![info exists spare_groups] || [llength $points] != $spare_groups} {
    error [format "spares: the grids give %d groups (%s), the design settings hold %s" [llength $points] \
        [join [lmap {area count} $area_counts {string cat $area " " $count}] ", "] \
        [expr {[info exists spare_groups] ? $spare_groups : "none"}]]
}

# ----------------------------------------------------------------------------
# Nets the flops join
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: port $name has no net"
    }
    return [$bterm getNet]
}

# A domain's reset is the output of the mux behind its synchronizer, which
# passes the reset pin in scan mode
proc reset_net {unit} {
    set name "$::instance_prefix$unit.sync"
    set flop ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$name*" [string map {\\ ""} [$inst getName]]] && [$inst findITerm Q] ne "NULL"} {
            set flop $inst
        }
    }
    if {$flop eq ""} {
        error "spares: no flop $name"
    }
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0" && [[$iterm getInst] findITerm X] ne "NULL"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "spares: no reset mux behind $name"
}

set core_reset  [reset_net $core_reset_unit]
set ring_reset  [reset_net $ring_reset_unit]
set core_clock  [port_net $core_clock_port]
set ring_clock  [port_net $ring_clock_port]
set enable_net  [port_net $scan_enable_port]

# The group nearest the ring node carries the ring domain's flops
set ring_x 0.0
set ring_y 0.0
set ring_cells 0
foreach inst [$block getInsts] {
    if {[string match "$ring_unit.*" [unit_path $inst]]} {
        lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
        set ring_x [expr {$ring_x + ($x1 + $x2) / 2}]
        set ring_y [expr {$ring_y + ($y1 + $y2) / 2}]
        incr ring_cells
    }
}
if {$ring_cells == 0} {
    error "spares: no cell below $instance_prefix$ring_unit"
}
set ring_x [expr {$ring_x / $ring_cells}]
set ring_y [expr {$ring_y / $ring_cells}]
set ring_group 0
set nearest Inf
set number 0
foreach point $points {
    lassign $point x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set ring_group $number
    }
    incr number
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no cell $name in the approved views"
    }
    return $found
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Three rows about the point: flops, gates, then ties and the diode
proc place_row {insts x y} {
    set width 0.0
    foreach inst $insts {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $insts {
        $inst setLocation [dbu [expr {round(($left - $::core_x1) / $::site_width) * $::site_width + $::core_x1}]] \
            [dbu [expr {round(($y - $::core_y1) / $::row_height) * $::row_height + $::core_y1}]]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [microns [[$inst getMaster] getWidth]]}]
    }
}

# A group in a kept region joins it with every cell it adds
proc join_kept {insts x y} {
    set joined 0
    dict for {name entry} $::kept {
        lassign $entry region box
        if {[inside $x $y $box]} {
            foreach inst $insts {
                $region addInst $inst
            }
            set joined 1
        }
    }
    return $joined
}

set spares   {}
set number   0
set joined   0
set branches {}
foreach point $points {
    lassign $point x y area
    set group  [format "spare_g%03d" $number]
    set ring   [expr {$number == $ring_group}]
    set branch [expr {$ring ? "ring" : $area}]

    # Flops, clocked once their branch stands
    set flops {}
    for {set index 0} {$index < $spare_flops} {incr index} {
        set flop [odb::dbInst_create $block [master $spare_flop] ${group}_flop$index]
        [$flop findITerm RESET_B] connect [expr {$ring ? $ring_reset : $core_reset}]
        [$flop findITerm SCE] connect $enable_net
        lappend flops $flop
    }

    # Gates and the diode
    set gates {}
    foreach {name count} $spare_gates {
        set kind [regsub {_\d+$} [regsub {^sg13g2_} $name ""] ""]
        for {set index 0} {$index < $count} {incr index} {
            lappend gates [odb::dbInst_create $block [master $name] ${group}_${kind}_$index]
        }
    }
    set diode [odb::dbInst_create $block [master $spare_diode] ${group}_diode]

    # Ties: every gate and diode input and each flop's data pin, shared out
    # evenly within the fanout limit
    set loads {}
    foreach inst [concat $gates [list $diode]] {
        lappend loads {*}[input_pins $inst]
    }
    foreach flop $flops {
        lappend loads [$flop findITerm D]
    }
    set tie_count [expr {int(ceil([llength $loads] / double($spare_tie_fanout)))}]
    set ties {}
    for {set index 0} {$index < $tie_count} {incr index} {
        set tie [odb::dbInst_create $block [master $spare_tie] ${group}_tie$index]
        set net [odb::dbNet_create $block ${group}_low$index]
        [$tie findITerm L_LO] connect $net
        lappend ties $tie
    }
    set index 0
    foreach load $loads {
        set tie [lindex $ties [expr {$index * $tie_count / [llength $loads]}]]
        $load connect [[$tie findITerm L_LO] getNet]
        incr index
    }

    place_row $flops $x [expr {$y - $row_height}]
    place_row $gates $x $y
    place_row [concat $ties [list $diode]] $x [expr {$y + $row_height}]

    set members [concat $flops $gates [list $diode] $ties]
    incr joined [join_kept $members $x $y]
    dict lappend branches $branch [list $x $y $flops]
    foreach inst [concat $gates [list $diode] $ties] {
        $inst setDoNotTouch 1
    }
    foreach tie $ties {
        [[$tie findITerm L_LO] getNet] setDoNotTouch 1
    }
    lappend spares {*}$members
    incr number
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The flops of each area, and those of the ring group, hang on one clock
# gate whose enable is held low by a tie of its own, so they take no clock
# in functional use. The test enable passes the clock in shift. A metal-only
# fix that uses a flop moves the gate's enable to the tie-high beside it.
# The branch cells take the row just above the group nearest the area's
# centre, or just below the ring group.
set branch_report {}
dict for {branch members} $branches {
    set centre_x 0.0
    set centre_y 0.0
    foreach member $members {
        lassign $member x y
        set centre_x [expr {$centre_x + $x / [llength $members]}]
        set centre_y [expr {$centre_y + $y / [llength $members]}]
    }
    set nearest Inf
    foreach member $members {
        lassign $member x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $nearest} {
            set nearest  $distance
            set branch_x $x
            set branch_y [expr {$branch eq "ring" ? $y - 2 * $row_height : $y + 2 * $row_height}]
        }
    }

    set name   spare_branch_$branch
    set gate   [odb::dbInst_create $block [master $spare_branch_gate] ${name}_gate]
    set tielo  [odb::dbInst_create $block [master $spare_tie] ${name}_tielo]
    set tiehi  [odb::dbInst_create $block [master $spare_branch_on] ${name}_tiehi]
    set off    [odb::dbNet_create $block ${name}_off]
    set gated  [odb::dbNet_create $block ${name}_clk]
    $gated setSigType CLOCK
    [$tielo findITerm L_LO] connect $off
    [$gate findITerm GATE] connect $off
    [$gate findITerm SCE] connect $enable_net
    [$gate findITerm CLK] connect [expr {$branch eq "ring" ? $ring_clock : $core_clock}]
    [$gate findITerm GCLK] connect $gated
    set flop_count 0
    foreach member $members {
        foreach flop [lindex $member 2] {
            [$flop findITerm CLK] connect $gated
            incr flop_count
        }
    }

    set cells [list $gate $tielo $tiehi]
    place_row $cells $branch_x $branch_y
    join_kept $cells $branch_x $branch_y
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    $off setDoNotTouch 1
    lappend spares {*}$cells
    lappend branch_report [format "%-26s %3d flops, gate at %.1f %.1f um" "branch $branch" $flop_count \
        $branch_x $branch_y]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell is legalized once here, and the groups are fixed where they
# land, so that the next global placement and every later stage work around
# them. The flops stay free of dont-touch, which would stop the tree builder.
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
odb::dbIntProperty_create $block spare_groups $number

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

set report [open $reports_dir/spares.txt w]
foreach {area columns area_rows} $areas {
    set title [expr {[dict exists $band_names $area] ? "$area ([dict get $band_names $area])" : $area}]
    puts $report [format "%-26s %d columns from %.1f um, %d rows from %.1f um, %d groups" "grid $title" \
        [llength $columns] [lindex $columns 0] [llength $area_rows] [lindex $area_rows 0] [dict get $area_counts $area]]
}
puts $report [format "%-26s %d" "points dropped" $dropped]
puts $report [format "%-26s %d" "points moved out of mouths" $moved]
puts $report [format "%-26s %d" "groups" $number]
puts $report [format "%-26s %d" "groups in kept regions" $joined]
puts $report [format "%-26s %s" "ring group" [format "spare_g%03d" $ring_group]]
puts $report [join $branch_report \n]
puts $report [format "%-26s %d" "cells" [llength $spares]]
puts $report [format "%-26s %.1f um2" "area" $spare_area]
puts $report [format "%-26s %.2f %% of the core" "fill with spares" [expr {100 * $cell_area / $core_area}]]
puts $report [format "%-26s %.2f %% of the core" "fill without spares" [expr {100 * ($cell_area - $spare_area) / $core_area}]]
close $report
puts [read [open $reports_dir/spares.txt]]
