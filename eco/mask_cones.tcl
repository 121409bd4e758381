# ============================================================================
# mask_cones.tcl : copy the mask's cones into the base
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] mask_common.tcl]

read_views
read_db $::env(MASK_BASE_DB)
source $::env(MASK_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Record of the base
# ----------------------------------------------------------------------------

# Pins of every signal net, so that the routing step can find the nets whose
# pins change
set record [open $results_dir/mask_base_nets.tcl w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $record [list [$net getName] [net_pins $net]]
    }
}
close $record

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

# ----------------------------------------------------------------------------
# Nets of the copy
# ----------------------------------------------------------------------------

set leaves [dict create {*}$mask_leaves]
set created_nets [dict create]
set ties 0
set new_cells {}

# resolve NET PIN: the base net that the copy's NET becomes at the pin, a
# tie of its own for a constant
proc resolve {name iterm} {
    global leaves nets created_nets block db ties new_cells
    if {[dict exists $leaves $name]} {
        set where [dict get $leaves $name]
        switch -- [lindex $where 0] {
            1'b0 - 1'b1 {
                set high   [expr {[lindex $where 0] eq "1'b1"}]
                set master [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                set pin    [expr {$high ? "L_HI" : "L_LO"}]
                incr ties
                set tie [odb::dbInst_create $block [$db findMaster $master] mask_tie_$ties]
                set net [odb::dbNet_create $block mask_tie_net_$ties]
                [$tie findITerm $pin] connect $net
                lappend new_cells [list [$tie getName] tie]
                return $net
            }
            port {
                set bterm [$block findBTerm [lindex $where 1]]
                return [$bterm getNet]
            }
            base - reuse {
                set candidate [lindex $where 1]
                if {![dict exists $nets $candidate]} {
                    error "no base net $candidate for $name"
                }
                return [dict get $nets $candidate]
            }
            new {
            }
        }
    }
    if {![dict exists $created_nets $name]} {
        dict set created_nets $name [odb::dbNet_create $block [copy_net_name $name]]
    }
    return [dict get $created_nets $name]
}

# connect INST PINS: each pin of the copy onto its net
proc connect {inst pins} {
    foreach {pin name} $pins {
        if {$pin in {SCD SCE}} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        $iterm connect [resolve $name $iterm]
    }
}

# ----------------------------------------------------------------------------
# New registers and gates
# ----------------------------------------------------------------------------

# Flops become their scan twins, as the base's flops are
foreach entry $mask_added {
    lassign $entry name master pins
    if {[regexp {^sg13g2_dfrbpq_(\d)$} $master -> size]} {
        set master sg13g2_sdfrbpq_$size
        set kind flop
    } elseif {[string match sg13g2_slgcp* $master]} {
        set kind gate
    } else {
        error "no rule for added $master $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    connect $inst $pins
    lappend new_cells [list [$inst getName] $kind]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

foreach entry $mask_cone {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [copy_cell_name $name]]
    connect $inst $pins
    lappend new_cells [list [$inst getName] cone]
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

set dead_nets {}
foreach entry $mask_changed {
    lassign $entry name pins
    set inst [dict get $instances $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [resolve $net_name $iterm]
        lappend dead_nets [$old getName]
    }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Logic that nothing reads any more goes, back to the registers. Spare
# cells, registers, gates and macros stay whatever they drive.
set removed {}
while {[llength $dead_nets] > 0} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set read 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set read 1
        }
    }
    if {$read || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [sequential_master [$master getName]] || [string match spare_* [$driver getName]]} {
        continue
    }
    set outputs_read 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set outputs_read 1
                }
            }
        }
    }
    if {$outputs_read} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend dead_nets {*}$inputs
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

foreach record [lrange $mask_records 1 end] {
    file delete $results_dir/$record
}
set list [open $results_dir/mask_cells.txt w]
foreach entry $new_cells {
    puts $list "added $entry"
}
foreach entry $removed {
    puts $list "removed $entry"
}
close $list

set flops [llength [lsearch -all -index 1 $new_cells flop]]
set gates [llength [lsearch -all -index 1 $new_cells gate]]
set cone  [llength [lsearch -all -index 1 $new_cells cone]]
puts [format "mask cones: %d flops, %d gates, %d cone cells and %d ties added; %d registers changed; %d cells removed" \
    $flops $gates $cone $ties [llength $mask_changed] [llength $removed]]

save_stage mask_1_cones
