# ============================================================================
# mask_route.tcl : route the nets that the mask changed
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] mask_common.tcl]

set route_input [setting_from_env MASK_ROUTE_INPUT mask_2_placed]
set route_stage [setting_from_env MASK_ROUTE_STAGE mask_3_routed]

open_stage $route_input 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets whose pins changed
# ----------------------------------------------------------------------------

set base_pins [dict create]
set record [open $results_dir/[setting_from_env MASK_ROUTE_RECORD mask_base_nets.tcl]]
while {[gets $record line] >= 0} {
    dict set base_pins [lindex $line 0] [lindex $line 1]
}
close $record

set touched {}
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $base_pins $name]} {
        lappend touched $net
        incr new_nets
    } elseif {[dict get $base_pins $name] ne [net_pins $net]} {
        lappend touched $net
    }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The incremental router takes the nets that change in its session, so
# each touched net loses its wire and is joined again pin by pin
global_route -start_incremental

set rewired 0
foreach net $touched {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

global_route -end_incremental

set report [open $reports_dir/$route_stage.txt w]
puts $report [format "nets routed again: %d (%d new, %d with a base wire removed)" [llength $touched] $new_nets $rewired]
puts $report "touched nets: [lsort [lmap net $touched {$net getName}]]"
puts $report "unchanged start nets: [expr {[dict size $base_pins] - [llength $touched] + $new_nets}] of [dict size $base_pins]"

detailed_route -output_drc $reports_dir/${route_stage}_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Rerouted long nets can break the antenna rule again
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports_dir/${route_stage}_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}
set antenna_faults [check_antennas -report_file $reports_dir/${route_stage}_antenna.rpt]
puts $report "antenna faults: $antenna_faults"
close $report
puts "mask route: [llength $touched] nets routed again ($new_nets new, $rewired rewired), $antenna_faults antenna faults"

filler_placement $filler_cells
global_connect
check_placement
save_stage $route_stage

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/$route_stage.spef
