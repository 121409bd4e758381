# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# Sourced by the placement stage after the first global placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach input {CLK A} {
            if {[set found [$inst findITerm $input]] ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

set chain_flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port eq $core_clock_port} {
        dict lappend chain_flops core $inst
    } elseif {$port eq $ring_clock_port} {
        dict lappend chain_flops ring $inst
    } else {
        error "scan flop [$inst getName] is clocked from '$port', not from a clock port"
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of flops, read as a snake: north or south across the rows, and
# alternately east and west along each
proc snake {flops northward row_pitch} {
    set rows [dict create]
    foreach inst $flops {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $row_pitch}] [list $x $inst]
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [expr {$northward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set members [lsort -real -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] [dict get $rows $row]]
        foreach member $members {
            lappend order [lindex $member 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A synchronizer's first stage is a flop named as the wrappers name it, or
# one whose data comes straight from a port, a tie or the other clock
proc first_stage {inst clock} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return 1
        }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master findMTerm L_HI] ne "NULL" || [$master findMTerm L_LO] ne "NULL"} {
            return 1
        }
        if {[$master findMTerm CLK] ne "NULL" && [clock_port_of [$driver findITerm CLK]] ne $clock} {
            return 1
        }
    }
    return 0
}

# No chain may end on a first stage: the last flop that is not one moves
# to the end
proc keep_sync_off_end {order clock} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index] $clock]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    error "every flop of a chain on $clock is a synchronizer's first stage"
}

# The spare flops of a chain follow its other flops, in the same order, and
# end it. Their branches are off in func, so a spare flop launches nothing
# there, and a flop after one would take an untimed scan input. The last
# spare feeds only the scan output's gate, which scan_mode holds in func.
proc spares_last {order clock} {
    set spares {}
    set others {}
    foreach inst $order {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend others $inst
        }
    }
    if {[llength $spares] == 0} {
        return [keep_sync_off_end $others $clock]
    }
    return [concat [keep_sync_off_end $others $clock] $spares]
}

# Core flops split into stripes of equal count from west to east. Each
# chain runs north along the west half of its stripe and back south along
# the east half, so that it starts and ends by its pins on the south edge.
set row_pitch [dbu 20.0]
set core_by_x [lsort -real -index 0 [lmap inst [dict get $chain_flops core] {list [lindex [centre $inst] 0] $inst}]]
set count     [llength $core_by_x]
set chains    [dict create]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first  [expr {$chain * $count / $scan_chains_core}]
    set last   [expr {($chain + 1) * $count / $scan_chains_core - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west   [lmap member [lrange $core_by_x $first [expr {$middle - 1}]] {lindex $member 1}]
    set east   [lmap member [lrange $core_by_x $middle $last] {lindex $member 1}]
    set order  [concat [snake $west 1 $row_pitch] [snake $east 0 $row_pitch]]
    dict set chains $chain [list $core_clock_port [spares_last $order $core_clock_port]]
}
set ring_order [snake [dict get $chain_flops ring] 0 $row_pitch]
dict set chains $scan_chain_ring [list $ring_clock_port [spares_last $ring_order $ring_clock_port]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc net_of_output {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low, through a tie cell and perhaps a
# buffer. A two-input AND of the chain's last flop and scan_mode takes the
# place of the tie, so that the output stays 0 in functional use as in the
# RTL, where the last flop, which has no reset, would be unknown after reset.
proc drive_scan_output {port chain source_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }

    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_output_gate] scan_out_gate_$chain]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $source_net
    [$gate findITerm B] connect [net_of_port $::scan_mode_port]
    [$gate findITerm X] connect $gated_net

    if {$driver ne "" && [$driver findITerm A] ne "NULL" && [$driver findITerm X] ne "NULL"} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $gated_net
    } else {
        set tie_net $net
        if {$net ne "NULL"} {
            $bterm disconnect
        }
        $bterm connect $gated_net
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }

    # The gate starts on its flop, in the flop's region if it has one
    set flop ""
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set flop [$iterm getInst]
        }
    }
    lassign [$flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {[set region [$flop getRegion]] ne "NULL"} {
        $region addInst $gate
    }
}

dict for {chain entry} $chains {
    lassign $entry clock order
    set previous [net_of_port "$scan_in_port\[$chain\]"]
    foreach inst $order {
        set input [$inst findITerm SCD]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set previous [net_of_output $inst]
    }
    drive_scan_output "$scan_out_port\[$chain\]" $chain $previous
}

# The gates take scan_mode past its fanout limit, and repair leaves a port
# under case analysis alone, so the core chains' gates share a buffer
set gate_inputs {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    lappend gate_inputs [get_pins scan_out_gate_$chain/B]
}
insert_buffer -buffer_cell $scan_mode_buffer -load_pins $gate_inputs \
    -buffer_name scan_mode_buffer -net_name scan_mode_gates

# Gates and buffer are marked dont-touch, so that repair keeps them although
# the layout's constraints hold scan_mode at 0
foreach inst [$block getInsts] {
    if {[string match scan_mode_buffer* [$inst getName]]} {
        $inst rename scan_mode_buffer
        [[$inst findITerm X] getNet] rename scan_mode_gates
    }
    if {[string match scan_out_gate_* [$inst getName]] || [$inst getName] eq "scan_mode_buffer"} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# One JSON record for each chain, with its flops from scan input to output
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set chain_file [open $results_dir/scan_chains.json w]
set separator "\["
dict for {chain entry} $chains {
    lassign $entry clock order
    puts $chain_file "$separator\{\"chain\": $chain, \"clock\": [quoted $clock],"
    puts $chain_file "  \"scan_in\": [quoted "$scan_in_port\[$chain\]"], \"scan_out\": [quoted "$scan_out_port\[$chain\]"],"
    puts $chain_file "  \"length\": [llength $order], \"flops\": \["
    puts $chain_file "    [join [lmap inst $order {quoted [string map {\\ ""} [$inst getName]]}] ",\n    "]\]\}"
    set separator ","
}
puts $chain_file "\]"
close $chain_file

set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %-12s %-12s %7s %10s" chain clock scan_in scan_out length "wire (um)"]
dict for {chain entry} $chains {
    lassign $entry clock order
    set length 0.0
    set previous ""
    foreach inst $order {
        lassign [centre $inst] x y
        if {$previous ne ""} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    puts $report [format "%-6d %-9s %-12s %-12s %7d %10.0f" $chain $clock \
        "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]" [llength $order] [microns $length]]
}
close $report
puts [read [open $reports_dir/scan_chains.txt]]
