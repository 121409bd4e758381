# ============================================================================
# eco.tcl : timing and electrical repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

read_views
read_db $eco_input
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# Master and place of every instance, and the pins of every signal net, so
# that the nets whose pins change or move can be found after the repair
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set instance_record [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set instance_record [$inst getName] [instance_state $inst]
    }
}
set net_record [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_record [$net getName] [net_pins $net]
    }
}

# A test case edits the routed design here, after the record, so that the
# round repairs and routes again what it broke
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    source $::env(ECO_CASE)
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

read_spef [file rootname $eco_input].spef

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

set before [violations]
set design_faults [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
set setup_fault   [expr {[dict get $before setup] < 0}]
set hold_fault    [expr {[dict get $before hold] < 0}]
puts "eco: before, [violation_line $before]"

set report [open $reports_dir/eco.txt w]
puts $report "input  $eco_input"
puts $report "before [violation_line $before]"

if {!$design_faults && !$setup_fault && !$hold_fault} {
    puts "eco: nothing to fix, the routed design is saved unchanged"
    puts $report "nothing to fix"
    close $report
    save_stage $eco_stage
    file copy -force [file rootname $eco_input].spef $results_dir/$eco_stage.spef
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

if {$design_faults} {
    repair_design
}
if {$setup_fault} {
    repair_timing -setup
}
if {$hold_fault} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Only new, resized and moved cells are legalized; the others are locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instance_record $name]
            && [dict get $instance_record $name] eq [instance_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net is touched when it gained or lost a pin, or when one of its cells
# is new, resized or moved. Its wires are removed, so that the router lays
# them again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instance_record $name] && [dict get $instance_record $name] eq [instance_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $net_record $name] || [dict get $net_record $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

set new_cells 0
set changed_cells 0
set cell_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    incr cell_count
    if {![dict exists $instance_record $name]} {
        incr new_cells
    } elseif {[dict get $instance_record $name] ne [instance_state $inst]} {
        incr changed_cells
    }
}
set removed_cells [expr {[dict size $instance_record] + $new_cells - $cell_count}]

set rewired 0
dict for {name net} $touched {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts [format "eco: %d cells added, %d resized or moved, %d removed; %d nets to route again" \
    $new_cells $changed_cells $removed_cells [dict size $touched]]
puts $report [format "cells  %d added, %d resized or moved, %d removed" $new_cells $changed_cells $removed_cells]
puts $report [format "nets   %d touched, %d of them routed before" [dict size $touched] $rewired]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -end_incremental

detailed_route -output_drc $reports_dir/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Rerouted long nets can break the antenna rule again
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports_dir/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}
check_antennas -report_file $reports_dir/eco_antenna.rpt

filler_placement $filler_cells
global_connect
check_placement
save_stage $eco_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/$eco_stage.spef
read_spef $results_dir/$eco_stage.spef

set after [violations]
puts "eco: after, [violation_line $after]"
puts $report "after  [violation_line $after]"
close $report

set timing $reports_dir/eco_timing.txt
report_worst_slack -max -digits 3           > $timing
report_tns -max -digits 3                   >> $timing
report_worst_slack -min -digits 3           >> $timing
report_tns -min -digits 3                   >> $timing
report_design_area                          >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 >> $timing
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $timing
