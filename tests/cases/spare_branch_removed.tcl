# ============================================================================
# spare_branch_removed.tcl : one area's branch gate and ties deleted
# ============================================================================

# The gate, both ties and the tie-low's net of the area branch nearest the
# core centre are removed, as if the flow had lost them. Its flops stay on
# the gated clock net, which then has no driver. The check must fail on
# that area's branch.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set chosen ""
set nearest Inf
foreach inst [$block getInsts] {
    if {![regexp {^spare_branch_(.+)_gate$} [$inst getName] -> area] || $area eq "ring"} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $middle_x, ([$box yMin] + [$box yMax]) / 2.0 - $middle_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set chosen  $area
    }
}
if {$chosen eq ""} {
    error "case: the design holds no area branch"
}

# The marks are cleared first, since the database keeps a dont_touch cell
# or net from being disconnected
set removed {}
foreach role {gate tielo tiehi} {
    set inst [$block findInst spare_branch_${chosen}_$role]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        lappend removed $inst
    }
}
set off [$block findNet spare_branch_${chosen}_off]
if {$off ne "NULL"} {
    $off setDoNotTouch 0
    odb::dbNet_destroy $off
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
puts "case: branch $chosen removed, [llength $removed] cells and its enable net"
