# ============================================================================
# write_spare_map.tcl : spare cell locations for metal-only fixes
# ============================================================================

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Clock port of a flop, through the buffers and inverters of the tree
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "spare flop [$inst getName] reaches no clock port"
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# Spares named in the design's patch list
set patch_file [file join [file dirname [info script]] .. eco [$block getName]_patch.csv]
if {[info exists ::env(PATCH_LIST)] && $::env(PATCH_LIST) ne ""} {
    set patch_file $::env(PATCH_LIST)
}
if {![file readable $patch_file]} {
    error "no patch list at $patch_file"
}

set used {}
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
    incr rows_read
}
close $file
if {$rows_read == 0} {
    error "$patch_file lists no connection"
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d{3})_(.+)$} [$inst getName] -> group role]} {
        continue
    }
    set box   [$inst getBBox]
    set clock [expr {[regexp {^flop\d+$} $role] ? [clock_port $inst] : ""}]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [scan $group %d] $clock [expr {[dict exists $used [$inst getName]] ? "yes" : ""}]]
}
if {[llength $rows] == 0} {
    error "the database holds no spare cell"
}

set file [open $::env(HANDOFF_SPARES) w]
puts $file "# Spare map of [$block getName], written by make handoff (scripts/write_spare_map.tcl) from the finished layout\
            and [file join [file tail [file dirname $patch_file]] [file tail $patch_file]]"
puts $file "instance,cell,x_um,y_um,group,clock,used"
foreach row [lsort -integer -index 4 [lsort -index 0 $rows]] {
    puts $file [join $row ,]
}
close $file
puts "spare map: [llength $rows] cells, [dict size $used] used, in $::env(HANDOFF_SPARES)"
