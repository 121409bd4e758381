# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x2  [microns [$die xMax]]
set die_y2  [microns [$die yMax]]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set middle  [expr {($core_y1 + $core_y2) / 2}]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pins on one edge from a start point onwards, each on the layer's track grid
proc place_edge_pins {edge names start step} {
    set position $start
    foreach name $names {
        switch $edge {
            west  { set layer $::pin_layer_side; set xy [list 0.0 [on_track $position $::track_pitch_y]] }
            east  { set layer $::pin_layer_side; set xy [list $::die_x2 [on_track $position $::track_pitch_y]] }
            south { set layer $::pin_layer_end;  set xy [list [on_track $position $::track_pitch_x] 0.0] }
            north { set layer $::pin_layer_end;  set xy [list [on_track $position $::track_pitch_x] $::die_y2] }
        }
        place_pin -pin_name $name -layer $layer -location $xy -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# West: samples in channel order
# ----------------------------------------------------------------------------

# Channel 0 is at the south. The valid sits between channels 15 and 16, at
# mid-height, where it is nearest to all four clusters.
set samples [ports_matching smp_data*]
set half    [expr {[llength $samples] / 2}]
set west    [concat [lrange $samples 0 [expr {$half - 1}]] smp_valid [lrange $samples $half end]]
set step    [expr {($core_y2 - $core_y1) / [llength $west]}]
place_edge_pins west $west [expr {$core_y1 + $step / 2}] $step

# ----------------------------------------------------------------------------
# East: beam below mid-height, clocks at it, ring above
# ----------------------------------------------------------------------------

set core_clock  [list $core_clock_port rst_n]
set beam        [concat [ports_matching beam_data*] beam_valid [ports_matching beam_depth*]]
set ring        [concat [ports_matching ring_in_data*] ring_in_valid $ring_clock_port ring_rst_n \
                     [ports_matching ring_out_data*] ring_out_valid]

place_edge_pins east $core_clock $middle $clock_pin_space
place_edge_pins east [lreverse $beam] [expr {$middle - $clock_pin_space}] -$pin_pitch_east
place_edge_pins east $ring [expr {$middle + 2 * $clock_pin_space}] $pin_pitch_east

# ----------------------------------------------------------------------------
# North: line start above the east region
# ----------------------------------------------------------------------------

set column_x2 0.0
dict for {role inst} [column_macros] {
    set column_x2 [expr {max($column_x2, [microns [[$inst getBBox] xMax]])}]
}
place_edge_pins north line_start [expr {($column_x2 + $core_x2) / 2}] 0

# The line start is registered at its pin, so that its fixed delay to the
# line sequencer counts in the latency and not in the port's budget. Its
# register stands in the top row below the pin.
set top_row ""
foreach row [$block getRows] {
    if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
        set top_row $row
    }
}
lassign [$top_row getOrigin] row_x row_y
set site_width [[$top_row getSite] getWidth]
set pin_box    [[$block findBTerm line_start] getBBox]
set site_x     [expr {$row_x + ([$pin_box xMin] - $row_x) / $site_width * $site_width}]
set queue      [list [[$block findBTerm line_start] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            $inst setOrient [$top_row getOrient]
            $inst setLocation $site_x $row_y
            $inst setPlacementStatus FIRM
        } elseif {[$inst findITerm X] ne "NULL" && [[$inst getMaster] findMTerm B] eq "NULL"} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# South: scan
# ----------------------------------------------------------------------------

# Chains on clk take the south edge in eighths, each with its input and
# output side by side, so that a chain can run north and back in its own
# stripe. The ring chain sits at the east end, and the enables in the middle
# between two stripes.
set stripe [expr {($core_x2 - $core_x1) / $scan_chains_core}]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set x [expr {$core_x1 + ($chain + 0.5) * $stripe}]
    place_edge_pins south [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] \
        [expr {$x - $pin_pitch_south / 2}] $pin_pitch_south
}
place_edge_pins south [list "$scan_in_port\[$scan_chain_ring\]" "$scan_out_port\[$scan_chain_ring\]"] \
    [expr {$core_x2 - 4 * $pin_pitch_south}] $pin_pitch_south
place_edge_pins south [list $scan_enable_port scan_mode] \
    [expr {($core_x1 + $core_x2 - $pin_pitch_south) / 2}] $pin_pitch_south

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

save_stage 2_pins
