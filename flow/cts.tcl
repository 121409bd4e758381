# ============================================================================
# cts.tcl : clock trees, gate buffers and timing repair
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 5_3_placed

set block [ord::get_db_block]

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder gives the macros a short tree of their own, a whole
# insertion delay ahead of the registers. Their clock pins leave the net
# here and join the register tree's leaves after it is built.
set clock_net [[$block findBTerm $core_clock_port] getNet]
set macro_clocks {}
dict for {role inst} [column_macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            dict set macro_clocks $role $iterm
            $iterm disconnect
        }
    }
}
if {[dict size $macro_clocks] != 10} {
    error "expected 10 macro clock pins on $core_clock_port, found [dict size $macro_clocks]"
}

# Leaves drive eight sinks, the Liberty fanout limit. The builder lays the
# trunk from the clock pin itself: a trunk built by hand to each band left
# the gated branches unbalanced (see the run records). Each clock gate,
# those of the spare branches included, stands at the root of its own
# subtree, which the builder balances against the rest of the tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_fanout -max_slew $clock_slew_aim -max_skew $clock_skew_spend \
    -distance_between_buffers $clock_buffer_distance

# ----------------------------------------------------------------------------
# Clock gate loads
# ----------------------------------------------------------------------------

# A clock gate exists at x1 only, so one that still drives more than six
# clock pins gets a buffer to drive them
set gate_buffers 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {$iterm ne $output} {
                lappend loads [get_pins [string map {\\ ""} [$iterm getName]]]
            }
        }
    }
    if {[llength $loads] > $gate_fanout} {
        set name [$inst getName]
        insert_buffer -buffer_cell $gate_buffer -load_pins $loads \
            -buffer_name ${name}_drive -net_name ${name}_drive_clk
        incr gate_buffers
    }
}
puts "clock gates given a buffer: $gate_buffers"

# ----------------------------------------------------------------------------
# Slew at the clock pins
# ----------------------------------------------------------------------------

# Worst slew at a pin at one corner, rising or falling
proc corner_slew {pin corner} {
    with_output_to_variable text {report_slews -corner $corner -digits 4 $pin}
    set worst 0.0
    foreach {pair low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
        set worst [expr {max($worst, $high)}]
    }
    return $worst
}

# Buffers of the tree with the clock pins that they drive: flops, and the
# clock gates at the roots of the gated subtrees
proc clock_pin_drivers {kind} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set flop [expr {[$load findITerm Q] ne "NULL"}]
            set gate [expr {[$load findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
            if {$iterm ne $output && (($kind in {flop any} && $flop) || ($kind in {gate any} && $gate))} {
                lappend pins [get_pins [string map {\\ ""} [$iterm getName]]]
            }
        }
        if {[llength $pins] > 0} {
            dict set drivers $inst $pins
        }
    }
    return $drivers
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [corner_slew $pin $::leaf_slew_corner])}]
    }
    return $worst
}

# A buffer whose flops or gates see more than the limit takes the next
# size up, until none is left over it or the largest size is reached. The
# builder holds its slew aim at the flops alone, and a gate far up the tree
# can be left on a slow edge.
estimate_parasitics -placement
set drivers [clock_pin_drivers any]
set resized 0
for {set round 0} {$round < [llength $clock_buffers]} {incr round} {
    set over 0
    dict for {inst pins} $drivers {
        set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $clock_buffers] - 1 && [worst_slew $pins] > $leaf_slew_limit} {
            replace_cell [get_cells [string map {\\ ""} [$inst getName]]] [lindex $clock_buffers $index+1]
            incr over
        }
    }
    if {$over == 0} {
        break
    }
    incr resized $over
    estimate_parasitics -placement
}
puts "tree buffers sized up for slew: $resized"

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pin, fed from a net
# of the tree that has room for one more load and no clock gate on its way
# from the port. Of the feeds within reach whose arrival suits best, each
# is tried in turn and timed, and the one that clocks the macro closest to
# its lead over the registers' mean is kept. An early macro clock helps the
# hold at its inputs; a far feed costs more in wire than arrival shows.
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [string map {\\ ""} [$iterm getName]]] arrival_max_rise]
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]
                && [get_full_name [get_property $pin clocks]] eq $::core_clock_port} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set feeds        {}
set leaf_delays  {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [driver_of $net]] eq ""
            || [set input [$driver findITerm A]] eq "NULL"} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] findITerm D] ne "NULL"} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaf_delays [expr {[pin_arrival [$driver findITerm X]] - [pin_arrival $input]}]
    }
    if {$loads < $clock_fanout && [ungated $net]} {
        dict set feeds $net [list $driver [pin_arrival [$driver findITerm X]]]
    }
}
set lead_arrival [expr {[mean [register_arrivals]] - $macro_clock_lead}]
set feed_aim     [expr {$lead_arrival - [mean $leaf_delays]}]

# A feed's driver takes the macro's buffer as one more load, and is sized up
# with it where the slew at its loads passes the limit, before the macro's
# arrival is judged
proc fit_driver {driver} {
    set output [$driver findITerm X]
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
            lappend pins [get_pins [string map {\\ ""} [$iterm getName]]]
        }
    }
    while {[worst_slew $pins] > $::leaf_slew_limit} {
        set index [lsearch -exact $::clock_buffers [[$driver getMaster] getName]]
        if {$index < 0 || $index >= [llength $::clock_buffers] - 1} {
            break
        }
        replace_cell [get_cells [string map {\\ ""} [$driver getName]]] [lindex $::clock_buffers $index+1]
        estimate_parasitics -placement
    }
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
if {$macro_feed_rule eq "tree"} {
dict for {role iterm} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set name   [join $role _]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$name]
    set net    [odb::dbNet_create $block macro_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x [expr {[[$iterm getInst] getOrient] eq "R0" ? $y - [dbu 10] : $y + [dbu 10]}]
    $buffer setPlacementStatus PLACED

    # Feeds within reach, tried in the order of their arrival's fit; the
    # reach doubles while the best leaves the macro off by the tolerance
    set best  ""
    set tried {}
    for {set reach $macro_feed_reach} {$reach <= 8 * $macro_feed_reach} {set reach [expr {2 * $reach}]} {
        set candidates {}
        dict for {feed entry} $feeds {
            lassign $entry driver arrival
            lassign [$driver getLocation] dx dy
            if {abs($dx - $x) + abs($dy - $y) <= [dbu $reach] && $feed ni $tried} {
                lappend candidates [list [expr {abs($arrival - $feed_aim)}] $feed]
            }
        }
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$macro_feed_trials - 1}]] {
            set feed [lindex $candidate 1]
            set driver [lindex [dict get $feeds $feed] 0]
            set original [[$driver getMaster] getName]
            lappend tried $feed
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            fit_driver $driver
            set miss [expr {abs([pin_arrival $iterm] - $lead_arrival)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $feed [[$driver getMaster] getName]]
            }
            [$buffer findITerm A] disconnect
            if {[[$driver getMaster] getName] ne $original} {
                replace_cell [get_cells [string map {\\ ""} [$driver getName]]] $original
                estimate_parasitics -placement
            }
        }
        if {$best ne "" && [lindex $best 0] <= $macro_clock_tolerance} {
            break
        }
    }
    lassign $best miss feed size
    set driver [lindex [dict get $feeds $feed] 0]
    if {[[$driver getMaster] getName] ne $size} {
        replace_cell [get_cells [string map {\\ ""} [$driver getName]]] $size
    }
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    dict unset feeds $feed
    puts [format "%-22s fed from %s, %.3f ns off its lead" $role [$feed getName] $miss]
}
} else {

# Read-gate feeds: each macro hangs on the net that clocks the gate of its
# own read registers, so that the read path's launch and capture share the
# tree down to that net and the reconvergence credit takes back its derate.
# The gate and its subtree delay the registers by about 0.8 ns, so the
# macro gets a short chain of buffers, whose length and size are chosen so
# that the macro leads its earliest read register by the aim at the slow
# corner, as the timer sees it: the register's early arrival plus the
# credit, against the macro's late arrival.
proc read_registers {macro} {
    set outputs [get_pins -of_objects [get_cells [string map {\\ ""} [$macro getName]]] -filter "direction == output"]
    return [get_fanout -from $outputs -endpoints_only -only_cells]
}

proc gate_of {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set net  [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return $driver
        }
        if {[$driver findITerm A] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A hold check at the macro's inputs takes its late clock arrival, and a
# setup check of its read path the registers' early arrival and the credit
proc timer_lead {macro registers} {
    set cell   [get_cells [string map {\\ ""} [$macro getName]]]
    set hold   [lindex [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] \
                    -path_delay min -corner $::macro_lead_corner] 0]
    set late   [$hold target_clk_delay]
    set leads  {}
    foreach end [find_timing_paths -from $cell -to $registers -path_delay max -corner $::macro_lead_corner \
                     -group_path_count [llength $registers] -endpoint_path_count 1] {
        lappend leads [expr {[$end target_clk_delay] + [$end check_crpr] - $late}]
    }
    return [expr {1e9 * [tcl::mathfunc::min {*}$leads]}]
}

proc place_chain {names master iterm feed} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    set y [expr {[[$iterm getInst] getOrient] eq "R0" ? $y - [dbu 10] : $y + [dbu 10]}]
    set input $feed
    foreach name $names {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_clk]
        $input setSigType CLOCK
        [$buffer findITerm X] connect $input
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $iterm connect $input
}

proc remove_chain {names iterm} {
    set block [ord::get_db_block]
    $iterm disconnect
    foreach name $names {
        set buffer [$block findInst $name]
        set net    [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

dict for {role iterm} $macro_clocks {
    set macro     [$iterm getInst]
    set registers [read_registers $macro]
    set gates     {}
    foreach register $registers {
        if {[set gate [gate_of $register]] ne ""} {
            dict incr gates $gate
        }
    }
    if {[dict size $gates] == 0} {
        error "$role: no clock gate clocks the read registers of [$macro getName]"
    }
    set gate   [lindex [lsort -stride 2 -index 1 -integer -decreasing $gates] 0]
    set feed   [[$gate findITerm CLK] getNet]
    set driver [driver_of $feed]
    if {[llength [$feed getITerms]] - 1 >= $clock_fanout} {
        set feed   [[$driver findITerm A] getNet]
        set driver [driver_of $feed]
    }

    set name [join $role _]
    set best ""
    for {set length 1} {$length <= $macro_chain_limit} {incr length} {
        set names {}
        for {set stage 1} {$stage < $length} {incr stage} {
            lappend names macro_clock_delay_${name}_$stage
        }
        lappend names macro_clock_buffer_$name
        foreach master $macro_feed_buffers {
            place_chain $names $master $iterm $feed
            estimate_parasitics -placement
            set lead [timer_lead $macro $registers]
            if {$best eq "" || abs($lead - $macro_lead_aim) < abs([lindex $best 2] - $macro_lead_aim)} {
                set best [list $names $master $lead]
            }
            remove_chain $names $iterm
        }
    }
    lassign $best names master lead
    place_chain $names $master $iterm $feed
    estimate_parasitics -placement
    fit_driver $driver
    puts [format "%-22s fed from %s beside %s, %d x %s, lead %.3f ns over %d read registers" $role \
        [$feed getName] [$gate getName] [llength $names] $master [timer_lead $macro $registers] [llength $registers]]
}
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival of the tree, so the constraints
# are read again now that it stands
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]

# Repair can take out the buffer of an input port and leave the port on
# logic. Such a port gets a buffer of its own again. Ports that the
# constraints hold constant are left as they are.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [$bterm getName]
    insert_buffer -buffer_cell $port_buffer -load_pins [lmap iterm $loads {get_pins [string map {\\ ""} [$iterm getName]]}] \
        -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
    puts "port $name given its buffer again"
}

detailed_placement
check_placement
save_stage 6_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $reports_dir/cts.txt
report_cts                                  > $report.tree
report_worst_slack -max -digits 3           > $report
report_tns -max -digits 3                   >> $report
report_worst_slack -min -digits 3           >> $report
report_tns -min -digits 3                   >> $report
set hold_share [expr {100.0 * $hold_area / [cell_area]}]
puts [format "hold buffer area %.1f um2, %.2f %% of the cell area" $hold_area $hold_share]
exec echo [format "hold buffer area %.1f um2 (%.2f %% of cell area)" $hold_area $hold_share] >> $report
foreach {corner cell_suffix sram_suffix} $corners {
    report_clock_latency -corner $corner -digits 3 >> $report
}
report_clock_skew -setup -digits 3          >> $report

# Arrivals at the slow corner, late derate alone: spread over every sink
# and each macro's lead over the registers' mean
set arrivals [register_arrivals]
set register_mean [mean $arrivals]
set offsets [open $reports_dir/cts_arrivals.txt w]
puts $offsets [format "%-22s %8.3f" "register earliest" [tcl::mathfunc::min {*}$arrivals]]
puts $offsets [format "%-22s %8.3f" "register mean" $register_mean]
puts $offsets [format "%-22s %8.3f" "register latest" [tcl::mathfunc::max {*}$arrivals]]
puts $offsets [format "%-22s %8s %8s" macro arrival early]
set all_arrivals $arrivals
dict for {role iterm} $macro_clocks {
    set arrival [pin_arrival $iterm]
    lappend all_arrivals $arrival
    puts $offsets [format "%-22s %8.3f %8.3f" $role $arrival [expr {$register_mean - $arrival}]]
}
puts $offsets [format "%-22s %8.3f" "skew, every sink" \
    [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
close $offsets
puts [read [open $reports_dir/cts_arrivals.txt]]
report_clock_skew -hold -digits 3           >> $report

# Leaf buffers by size, with the worst slew at their flops, and the worst
# slew at a clock gate
set sizes {}
set worst_leaf {0.0 none}
dict for {inst pins} [clock_pin_drivers flop] {
    dict incr sizes [[$inst getMaster] getName]
    set slew [worst_slew $pins]
    if {$slew > [lindex $worst_leaf 0]} {
        set worst_leaf [list $slew [$inst getName]]
    }
}
set worst_gate {0.0 none}
dict for {inst pins} [clock_pin_drivers gate] {
    foreach pin $pins {
        set slew [corner_slew $pin $leaf_slew_corner]
        if {$slew > [lindex $worst_gate 0]} {
            set worst_gate [list $slew [get_full_name $pin]]
        }
    }
}
set leaf_report [open $reports_dir/cts_leaves.txt w]
puts $leaf_report [format "%-22s %8s" "leaf buffer" count]
foreach master [lsort [dict keys $sizes]] {
    puts $leaf_report [format "%-22s %8d" $master [dict get $sizes $master]]
}
foreach {title worst} [list "worst leaf slew" $worst_leaf "worst gate slew" $worst_gate] {
    puts $leaf_report [format "%-22s %8.3f ns at %s, at %s, limit %.3f" $title \
        [lindex $worst 0] $leaf_slew_corner [lindex $worst 1] $leaf_slew_limit]
}
close $leaf_report
puts [read [open $reports_dir/cts_leaves.txt]]

# Each clock gate: its own loads, the buffers and levels of its subtree,
# and the buffers ahead of it that serve it alone and so run in every cycle
proc subtree {net} {
    set buffers 0
    set levels  0
    set sinks   0
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [subtree [$output getNet]] below depth count
            incr buffers [expr {$below + 1}]
            set levels [expr {max($levels, $depth + 1)}]
            incr sinks $count
        } else {
            incr sinks
        }
    }
    return [list $buffers $levels $sinks]
}

set gates [open $reports_dir/cts_gates.txt w]
puts $gates [format "%-58s %5s %7s %6s %5s %5s" "clock gate" loads buffers levels sinks ahead]
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set ahead 0
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getITerms]] == 2 && [set driver [driver_of $net]] ne ""
            && [set input [$driver findITerm A]] ne "NULL"} {
        incr ahead
        set net [$input getNet]
    }
    lassign [subtree [$output getNet]] buffers levels sinks
    puts $gates [format "%-58s %5d %7d %6d %5d %5d" [string map {\\ ""} [$inst getName]] \
        [expr {[llength [[$output getNet] getITerms]] - 1}] $buffers $levels $sinks $ahead]
}
close $gates

# Trunk of the core tree: its top levels from the clock pin, with the length
# of each wire from the cell before
proc trunk_lines {net x y level} {
    set lines {}
    if {$level >= $::trunk_levels} {
        return $lines
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [set output [$inst findITerm X]] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] cx cy
        lappend lines [format "%s%-30s %-14s %7.0f %7.0f %7.0f" [string repeat "  " $level] [$inst getName] \
            [[$inst getMaster] getName] [microns $cx] [microns $cy] [microns [expr {abs($cx - $x) + abs($cy - $y)}]]]
        lappend lines {*}[trunk_lines [$output getNet] $cx $cy [expr {$level + 1}]]
    }
    return $lines
}

set clock_pin [[$block findBTerm $core_clock_port] getBBox]
set trunk [open $reports_dir/cts_trunk.txt w]
puts $trunk [format "%-32s %-14s %7s %7s %7s" cell master "x (um)" "y (um)" wire]
puts $trunk [join [trunk_lines $clock_net [$clock_pin xMin] [$clock_pin yMin] 0] \n]
close $trunk
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
puts [exec head -6 $report]
