# ============================================================================
# mask_repair.tcl : timing repair on the mask's cells
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] mask_common.tcl]

open_stage mask_3_routed 1
read_spef $results_dir/mask_3_routed.spef
set block [ord::get_db_block]

set record [open $results_dir/mask_repair_nets.tcl w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $record [list [$net getName] [net_pins $net]]
    }
}
close $record

proc violations {} {
    return [dict create \
        setup       [worst_slack -max] \
        hold        [worst_slack -min] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
}

proc violation_line {figures} {
    return [format "setup %+.3f ns, hold %+.3f ns, slew %d, capacitance %d, fanout %d" \
        {*}[dict values $figures]]
}

# ----------------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------------

# Repair may size and buffer the new cells and their nets only. A start
# cell keeps its master, since a larger one would not fit where it stands
# between locked neighbours.
set new_names [dict create]
foreach name [mask_cells ""] {
    dict set new_names $name 1
}
remove_fillers

set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}

# Nets of the base keep their pins too, so that no repair buffer takes over
# a start cell's input. A net counts as the base's when no new cell is on
# it; one that feeds a new cell stays open to repair, so that a hold buffer
# can stand in front of that cell alone.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set new_pin 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            set new_pin 1
        }
    }
    if {!$new_pin} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set before [violations]
set report [open $reports_dir/mask_repair.txt w]
puts $report "before [violation_line $before]"
puts "mask repair: before, [violation_line $before]"

set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
# Hold is repaired only where it fails, since a margin would buffer the
# base's own paths as well
repair_design
if {[dict get $before setup] < 0} {
    repair_timing -setup
}
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0.0
}

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# New repair cells join the record of new cells
set list [open $results_dir/mask_repair_cells.txt w]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        puts $list "added [list [$inst getName] repair]"
        incr added
    }
}
close $list

# Only the new cells find free sites
set locked {}
foreach inst $held_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set after [violations]
puts $report "after  [violation_line $after] (placement estimate for the repaired nets)"
puts $report "repair cells added: $added"
close $report
puts "mask repair: after, [violation_line $after], $added cells added"

save_stage mask_4_repaired
