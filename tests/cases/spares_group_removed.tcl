# ============================================================================
# spares_group_removed.tcl : the spare group nearest the core centre deleted
# ============================================================================

# Every cell and net of the group is removed, as if the flow had lost it.
# The check must then fail on the group count, and on reach as well where
# the neighbouring groups stand more than the reach away from its area.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d{3})_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $boxes] == 0} {
    error "case: the design holds no spare group"
}

# Nearest group centre, the lowest number on a tie
set chosen ""
set nearest Inf
foreach group [lsort [dict keys $boxes]] {
    set members [dict get $boxes $group]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $members {lindex $box 0}]]
                  + [tcl::mathfunc::max {*}[lmap box $members {lindex $box 2}]]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $members {lindex $box 1}]]
                  + [tcl::mathfunc::max {*}[lmap box $members {lindex $box 3}]]) / 2.0}]
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set chosen  $group
    }
}

# The tie nets and most cells are dont-touch, which the database keeps
# from being disconnected, so the marks are cleared first
set members {}
foreach inst [$block getInsts] {
    if {[string match ${chosen}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend members $inst
    }
}
set nets {}
foreach net [$block getNets] {
    if {[string match ${chosen}_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
foreach inst $members {
    odb::dbInst_destroy $inst
}
puts "case: $chosen removed, [llength $members] cells and [llength $nets] nets"
