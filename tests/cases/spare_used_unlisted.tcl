# ============================================================================
# spare_used_unlisted.tcl : a spare NAND2 input rewired without a list row
# ============================================================================

# The rows of the case's own patch list are applied first. Input A of an
# unused spare NAND2 then moves from its tie to the output net of the
# nearest logic cell, as a fix would that forgot its row in the list. The
# check must fail and name that spare.
source [file join [file dirname [info script]] spare_patch_rows.tcl]

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Both inputs on a tie of the gate's own group
proc unused {inst group} {
    foreach pin {A B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match "spare_g${group}_tie*" [[$iterm getInst] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

# Unused NAND2 nearest the core centre
set chosen ""
set nearest Inf
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d{3})_nand2_\d+$} [$inst getName] -> group] || ![unused $inst $group]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set chosen  $inst
    }
}
if {$chosen eq ""} {
    error "case: the design holds no unused spare NAND2"
}

# Output net of the nearest logic cell
lassign [centre $chosen] spare_x spare_y
set target ""
set nearest Inf
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set target  [$output getNet]
    }
}
if {$target eq ""} {
    error "case: no logic net near [$chosen getName]"
}

# The spare, its tie net and the target may carry dont_touch, which refuses
# the edit, so each mark is lifted and set again afterwards
set iterm [$chosen findITerm A]
set tie   [$iterm getNet]
set marked {}
foreach object [list $chosen $tie $target] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend marked $object
    }
}
$iterm disconnect
$iterm connect $target
foreach object $marked {
    $object setDoNotTouch 1
}
puts "case: [$chosen getName]/A moved from [$tie getName] to [string map {\\ ""} [$target getName]]"
