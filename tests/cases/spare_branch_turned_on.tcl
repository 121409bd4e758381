# ============================================================================
# spare_branch_turned_on.tcl : a branch enable moved to its tie-high
# ============================================================================

# The branch gate nearest the core centre has its enable moved from the
# tie-low's net to a new net of its tie-high, as a fix would that forgot its
# row in the patch list. The check must fail and name the gate.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set chosen ""
set nearest Inf
foreach inst [$block getInsts] {
    if {![regexp {^spare_branch_(.+)_gate$} [$inst getName] -> area]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $middle_x, ([$box yMin] + [$box yMax]) / 2.0 - $middle_y)}]
    if {$distance < $nearest && [[[$inst findITerm GATE] getNet] getName] eq "spare_branch_${area}_off"} {
        set nearest $distance
        set chosen  $area
    }
}
if {$chosen eq ""} {
    error "case: the design holds no branch that is off"
}

set gate [$block findInst spare_branch_${chosen}_gate]
set high [$block findInst spare_branch_${chosen}_tiehi]
if {$high eq "NULL"} {
    error "case: spare_branch_${chosen}_gate has no tie-high"
}
set enable [[$gate findITerm GATE] getNet]
set on     [odb::dbNet_create $block spare_branch_${chosen}_on]
foreach object [list $gate $high $enable] {
    $object setDoNotTouch 0
}
[$high findITerm L_HI] connect $on
[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect $on
foreach object [list $gate $high $enable $on] {
    $object setDoNotTouch 1
}
puts "case: spare_branch_${chosen}_gate/GATE moved from [$enable getName] to [$on getName]"
