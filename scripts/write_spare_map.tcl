# ============================================================================
# write_spare_map.tcl : spare cell locations for metal-only fixes
# ============================================================================

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Clock port and branch gate of a clock pin, through the buffers and
# inverters of the tree and through a spare branch gate
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $gate]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {$gate eq "" && [regexp {^spare_branch_.+_gate$} [$driver getName]]} {
            set gate [$driver getName]
            set input [$driver findITerm CLK]
        } elseif {[set input [$driver findITerm A]] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# Spares named in the patch list, if the layout has one. A branch that the
# list turns on uses its tie-high too.
set patch_file [expr {[info exists ::env(PATCH_LIST)] ? $::env(PATCH_LIST) : ""}]
set used {}
if {$patch_file ne ""} {
    if {![file readable $patch_file]} {
        error "no patch list at $patch_file"
    }
    set rows_read 0
    set file [open $patch_file]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 4 || [lindex $fields 3] eq ""} {
            error "unreadable line in $patch_file: $line"
        }
        set name [lindex $fields 0]
        if {[string match spare_* $name]} {
            if {[$block findInst $name] eq "NULL"} {
                error "$patch_file names $name, which the database lacks"
            }
            dict set used $name 1
        }
        if {[regexp {^spare_branch_(.+)_gate$} $name -> area] && [lindex $fields 1] eq "GATE"} {
            dict set used spare_branch_${area}_tiehi 1
        }
        incr rows_read
    }
    close $file
    if {$rows_read == 0} {
        error "$patch_file lists no connection"
    }
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# Group cells come first by group, then the branch cells by name
set rows {}
set branch_rows {}
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set box   [$inst getBBox]
    set place [list [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
    set mark  [expr {[dict exists $used $name] ? "yes" : ""}]
    if {[regexp {^spare_g(\d{3})_(.+)$} $name -> group role]} {
        lassign [expr {[regexp {^flop\d+$} $role] ? [clock_source [$inst findITerm CLK]] : {"" ""}}] clock branch
        lappend rows [list {*}$place [scan $group %d] $clock $branch $mark]
    } elseif {[regexp {^spare_branch_(.+)_(gate|tielo|tiehi)$} $name -> area role]} {
        set clock [expr {$role eq "gate" ? [lindex [clock_source [$inst findITerm CLK]] 0] : ""}]
        lappend branch_rows [list {*}$place "" $clock spare_branch_${area}_gate $mark]
    }
}
if {[llength $rows] == 0} {
    error "the database holds no spare cell"
}

set file [open $::env(HANDOFF_SPARES) w]
puts $file "# Spare map of [$block getName], written by make handoff (scripts/write_spare_map.tcl) from the finished layout\
            [expr {$patch_file eq "" ? "with no patch list" : "and [file tail $patch_file]"}]"
puts $file "instance,cell,x_um,y_um,group,clock,branch,used"
foreach row [concat [lsort -integer -index 4 [lsort -index 0 $rows]] [lsort -index 0 $branch_rows]] {
    puts $file [join $row ,]
}
close $file
puts "spare map: [llength $rows] group cells and [llength $branch_rows] branch cells, [dict size $used] used,\
      in $::env(HANDOFF_SPARES)"
