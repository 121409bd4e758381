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

# Leaves drive eight sinks, the Liberty fanout limit
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_fanout

# Each macro gets a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer with room for one more load and no
# clock gate on its way from the port. The macro then sits one buffer from
# that level, as the registers do, and its lighter load clocks it a little
# early, which its input hold asks for.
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

proc leaf_feeds {} {
    set feeds {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getInst] findITerm D] ne "NULL"} {
                incr flops
            }
        }
        if {$driver eq "" || $flops == 0 || [set input [$driver findITerm A]] eq "NULL"} {
            continue
        }
        set feed [$input getNet]
        if {[llength [$feed getITerms]] <= $::clock_fanout && [ungated $feed]} {
            lappend feeds [list $feed $driver]
        }
    }
    return $feeds
}

set feeds [leaf_feeds]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {role iterm} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach feed $feeds {
        lassign $feed net driver
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set name   "macro_clock_[join $role _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x [expr {[[$iterm getInst] getOrient] eq "R0" ? $y - [dbu 10] : $y + [dbu 10]}]
    $buffer setPlacementStatus PLACED
    set feeds [lsearch -all -inline -not -index 0 $feeds [lindex $best 1]]
    puts [format "%-22s fed from %s, %.0f um away" $role [[lindex $best 1] getName] [microns [lindex $best 0]]]
}
detailed_placement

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

# Macro clock offset at the slow corner, against the registers' mean
set register_sum   0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin clocks]] eq $core_clock_port} {
        set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
        incr register_count
    }
}
set register_mean [expr {$register_sum / $register_count}]
set offsets [open $reports_dir/cts_macros.txt w]
puts $offsets [format "%-22s %8s %8s" macro "arrival" "early"]
puts $offsets [format "%-22s %8.3f" "register mean" $register_mean]
dict for {role iterm} $macro_clocks {
    set arrival [get_property [get_pins [string map {\\ ""} [$iterm getName]]] arrival_max_rise]
    puts $offsets [format "%-22s %8.3f %8.3f" $role $arrival [expr {$register_mean - $arrival}]]
}
close $offsets
report_clock_skew -hold -digits 3           >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
puts [exec head -6 $report]
