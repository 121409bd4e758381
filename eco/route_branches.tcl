# ============================================================================
# route_branches.tcl : routes the patch's branches around held wiring
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set phase       [setting_from_env BRANCH_PHASE  upper]
set scratch_def [setting_from_env BRANCH_INPUT  $results_dir/9_2_cut.def]
set plan_file   [setting_from_env BRANCH_PLAN   $results_dir/9_2_plan.txt]
set output_def  [setting_from_env BRANCH_OUTPUT $results_dir/9_3_$phase.def]

set_thread_count $thread_count

# The session starts from the DEF, since held nets cannot be made special in
# a database that was read whole
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $scratch_def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# route NET tap INST PIN pins INST PIN ...: a net with new pins
# upper NET: its base wire reaches above Metal3
set routes {}
set upper {}
set file [open $plan_file]
while {[gets $file line] >= 0} {
    # Names keep their backslashes, so the line is split by hand
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "upper"} {
        lappend upper [lindex $words 1]
    } elseif {[lindex $words 0] eq "route"} {
        lappend routes $words
    }
}
close $file

# This session routes the nets of its phase and holds the others
set keep [dict create]
foreach words $routes {
    if {([lsearch -exact $upper [lindex $words 1]] >= 0) != ($phase eq "upper")} {
        continue
    }
    set name [lindex $words 1]
    set pins {}
    if {[lindex $words 3] ne "-"} {
        lappend pins [list [lindex $words 3] [lindex $words 4]]
    }
    foreach {inst pin} [lrange $words 6 end] {
        lappend pins [list $inst $pin]
    }
    dict set keep $name $pins
}

# ----------------------------------------------------------------------------
# Hold every base wire
# ----------------------------------------------------------------------------

proc hold_wire {net holder} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $holder ROUTED]
    $::iterator begin $wire
    set count 0
    while {[$::iterator next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$::shape xMin] - [$box xMin]}]
            set y [expr {[$::shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
                [$::shape xMax] [$::shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# Every net outside the plan becomes special, its wire turned into special
# wiring, so that the router treats it as fixed metal
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[dict exists $keep [$net getName]]} {
        continue
    }
    set count [hold_wire $net $net]
    if {$count > 0} {
        lappend held $net
        incr held_shapes $count
    }
    if {![$net isSpecial]} {
        $net setSpecial
    }
}

set planned {}
dict for {name pins} $keep {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "branches: no net $name"
    }
    lappend planned $net
}
puts "branches: $held_shapes shapes of [llength $held] nets held as special wiring"
puts "branches: [llength $planned] nets to route"

# ----------------------------------------------------------------------------
# Route on the lower layers
# ----------------------------------------------------------------------------

# In the upper phase a planned net's base wire may reach Metal5, so the
# router's top layer stays there, since it would route anew a net with wire
# above it, and the nets are held to the branch layers as far as it goes.
# In the lower phase no planned net has wire above Metal3.
set top_layer [expr {$phase eq "upper" ? "Metal5" : "Metal3"}]
set report $results_dir/9_3_${phase}_drc.rpt
if {[llength $planned] > 0} {
    set_routing_layers -signal Metal2-$top_layer
    set_net_routing -layers Metal2-Metal3 $planned
    global_route -allow_congestion

    # A further call goes on from the wires of the one before, which can
    # close the last violations beside the pins
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -skip_antennas -no_timing \
            -output_drc $report
        set left [regexp -all -line {^violation type} [read [set handle [open $report]]]]
        close $handle
        puts "branches: call $call of the router in the $phase phase leaves $left violations"
        if {$left == 0} {
            break
        }
    }
}

# Only the planned nets' wiring is read back. The held wiring is dropped
# first, since patches of it are no valid special wiring in a DEF.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $output_def
