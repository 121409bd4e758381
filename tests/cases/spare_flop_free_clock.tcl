# ============================================================================
# spare_flop_free_clock.tcl : a spare flop clocked ahead of its branch gate
# ============================================================================

# The first flop of the group nearest the core centre that stands behind an
# area branch moves its clock pin onto the net that clocks that branch's
# gate, so that it runs in every cycle. The check must fail and name it.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Branch gate behind a clock pin, through buffers and inverters
proc branch_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^spare_branch_(.+)_gate$} [$driver getName] -> area]} {
            return [expr {$area eq "ring" ? "" : $driver}]
        }
        if {[$driver findITerm A] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set chosen ""
set nearest Inf
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d{3}_flop0$} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $middle_x, ([$box yMin] + [$box yMax]) / 2.0 - $middle_y)}]
    if {$distance < $nearest && [set gate [branch_gate [$inst findITerm CLK]]] ne ""} {
        set nearest $distance
        set chosen  $inst
        set chosen_gate $gate
    }
}
if {$chosen eq ""} {
    error "case: no spare flop stands behind an area branch"
}

set clock_pin [$chosen findITerm CLK]
set before    [$clock_pin getNet]
set free      [[$chosen_gate findITerm CLK] getNet]
set marked {}
foreach net [list $before $free] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend marked $net
    }
}
$clock_pin disconnect
$clock_pin connect $free
foreach net $marked {
    $net setDoNotTouch 1
}
puts "case: [$chosen getName]/CLK moved from [$before getName] to [$free getName] ahead of [$chosen_gate getName]"
