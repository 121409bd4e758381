# ============================================================================
# check_placed.tcl : macro legality and supply connections after placement
# ============================================================================

read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set grid     [$tech getManufacturingGrid]
set per_um   [$tech getDbUnitsPerMicron]
set failures 0

proc fault {text} {
    global failures
    puts "check_placed: $text"
    incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name is off the manufacturing grid at ([expr {double($x) / $per_um}], [expr {double($y) / $per_um}])"
    }
}

foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$pin getSigType]} {
            if {$open_pins < 10} {
                fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a supply net"
            }
            incr open_pins
        }
    }
}
if {$open_pins > 10} {
    fault "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fault "supply net [$net getName] fails the grid check: $message"
    }
}

if {$failures} {
    puts "check_placed: $failures fault(s) in [$block getName]"
    exit 1
}
puts "check_placed: [llength $macros] macros legal, every supply pin on a connected grid"
