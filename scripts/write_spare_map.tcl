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
        [scan $group %d] $clock]
}
if {[llength $rows] == 0} {
    error "the database holds no spare cell"
}

set file [open $::env(HANDOFF_SPARES) w]
puts $file "# Spare map of [$block getName], written by make handoff (scripts/write_spare_map.tcl) from the finished layout"
puts $file "instance,cell,x_um,y_um,group,clock"
foreach row [lsort -integer -index 4 [lsort -index 0 $rows]] {
    puts $file [join $row ,]
}
close $file
puts "spare map: [llength $rows] cells in $::env(HANDOFF_SPARES)"
