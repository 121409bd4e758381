# ============================================================================
# patch_list.tcl : reading and applying a spare patch list
# ============================================================================

# Names are written as the netlist has them, so brackets are escaped here
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Rows of instance, pin, net before and net after
proc read_patch_list {path} {
    if {$path eq "" || ![file readable $path]} {
        error "patch: no patch list at '$path'"
    }
    set rows {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 4 || [lindex $fields 3] eq ""} {
            error "patch: malformed line in $path: $line"
        }
        lappend rows $fields
    }
    close $file
    if {[llength $rows] == 0} {
        error "patch: $path lists no connection"
    }
    return $rows
}

# A row that moves a branch gate's enable onto a new net turns the branch
# on, and the branch's tie-high then drives that net. Its connection is
# added here unless the list has a row for it.
proc enable_rows {block rows} {
    set listed {}
    foreach row $rows {
        dict set listed [lindex $row 0]/[lindex $row 1] 1
    }
    set added {}
    foreach row $rows {
        lassign $row inst_name pin before after
        if {![regexp {^spare_branch_(.+)_gate$} $inst_name -> area] || $pin ne "GATE"} {
            continue
        }
        if {$before ne "spare_branch_${area}_off"} {
            error "patch: $inst_name/GATE must leave spare_branch_${area}_off, the list names '$before'"
        }
        set high [$block findInst spare_branch_${area}_tiehi]
        if {$high eq "NULL"} {
            error "patch: no spare_branch_${area}_tiehi beside $inst_name"
        }
        set net [$block findNet [db_name $after]]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getInst] ne $high} {
                    error "patch: $after is driven by [plain_name [$iterm getInst]], not by spare_branch_${area}_tiehi"
                }
            }
        }
        set output [$high findITerm L_HI]
        if {[dict exists $listed spare_branch_${area}_tiehi/L_HI] || ([$output getNet] ne "NULL" && [$output getNet] eq $net)} {
            continue
        }
        lappend added [list spare_branch_${area}_tiehi L_HI [expr {[$output getNet] eq "NULL" ? "" : [plain_name [$output getNet]]}] $after]
    }
    return $added
}

# Every row is checked against the database before any pin moves. The
# cells and nets that carry dont_touch refuse a new connection, so the mark
# is lifted for the edit and set again after it. A tie-high's new net gets
# it as well, as every tie net has it.
proc apply_patch_rows {block rows} {
    set used_insts {}
    set edited_nets {}
    set tie_nets {}
    foreach row $rows {
        lassign $row inst_name pin_name before after
        set inst [$block findInst [db_name $inst_name]]
        if {$inst eq "NULL"} {
            error "patch: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "patch: $inst_name has no pin $pin_name"
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [plain_name $net]}]
        if {$net_name ne $before} {
            error "patch: $inst_name/$pin_name is on '$net_name', the list expects '$before'"
        }
        if {$inst ni $used_insts} {
            lappend used_insts $inst
        }
        foreach name [list $before $after] {
            if {$name ne "" && $name ni $edited_nets} {
                lappend edited_nets $name
            }
        }
        if {[regexp {^spare_branch_.+_(gate|tiehi)$} $inst_name] && $pin_name in {GATE L_HI}} {
            lappend tie_nets $after
        }
    }

    set touched {}
    foreach inst $used_insts {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend touched $inst
        }
    }
    foreach name $edited_nets {
        set net [$block findNet [db_name $name]]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend touched $net
        }
    }

    set created 0
    foreach row $rows {
        lassign $row inst_name pin_name before after
        set iterm [[$block findInst [db_name $inst_name]] findITerm $pin_name]
        set net [$block findNet [db_name $after]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [db_name $after]]
            $net setSigType SIGNAL
            incr created
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }

    foreach object $touched {
        $object setDoNotTouch 1
    }
    foreach name [lsort -unique $tie_nets] {
        [$block findNet [db_name $name]] setDoNotTouch 1
    }
    return [list $used_insts $edited_nets $created [llength $touched]]
}
