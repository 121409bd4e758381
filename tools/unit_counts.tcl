#!/usr/bin/env tclsh
# ============================================================================
# unit_counts.tcl : cell counts by unit from gatesyn's module report
# ============================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: unit_counts.tcl CELLS_BY_UNIT.rpt"
    exit 1
}
set channel [open [lindex $argv 0] r]
set lines [split [read $channel] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Module sections
# ----------------------------------------------------------------------------

set modules {}
set module ""
set in_submodules 0
foreach line $lines {
    if {[regexp {^=== (.*) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        set in_submodules 0
        if {$module ne ""} {
            lappend modules $module
            set own($module) 0
            set own_area($module) 0.0
            set children($module) {}
        }
        continue
    }
    if {$module eq ""} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
        set own($module) $count
        set own_area($module) $area
    } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        lappend children($module) $child $count
    } elseif {[regexp {Chip area for} $line]} {
        set in_submodules 0
    }
}
if {![llength $modules]} {
    puts stderr "unit_counts: no module section found"
    exit 1
}

# The top is the one module that no other instantiates
set instantiated {}
foreach module $modules {
    foreach {child count} $children($module) {
        lappend instantiated $child
    }
}
set tops [lmap module $modules {expr {$module in $instantiated ? [continue] : $module}}]
if {[llength $tops] != 1} {
    puts stderr "unit_counts: expected one top, found: $tops"
    exit 1
}
set top [lindex $tops 0]

# ----------------------------------------------------------------------------
# Totals through the hierarchy
# ----------------------------------------------------------------------------

proc total {module} {
    global own own_area children total_cells total_area
    if {[info exists total_cells($module)]} {
        return
    }
    if {![info exists own($module)]} {
        puts stderr "unit_counts: no section for submodule $module"
        exit 1
    }
    set cells $own($module)
    set area $own_area($module)
    foreach {child count} $children($module) {
        total $child
        set cells [expr {$cells + $count * $total_cells($child)}]
        set area [expr {$area + $count * $total_area($child)}]
    }
    set total_cells($module) $cells
    set total_area($module) $area
}
total $top

set order {}
proc visit {module instances depth} {
    global children order
    lappend order [list $module $instances $depth]
    foreach {child count} $children($module) {
        visit $child [expr {$instances * $count}] [expr {$depth + 1}]
    }
}
visit $top 1 0

# Variants that gatesyn writes for one source module (name$1, name__hash)
# and modules met on several paths are summed into one row
foreach entry $order {
    lassign $entry module instances depth
    regsub {(\$\d+|__[0-9a-f]+)$} $module "" unit
    set cells [expr {$instances * $total_cells($module)}]
    set area  [expr {$instances * $total_area($module)}]
    if {![info exists placed($unit)]} {
        set placed($unit) [list $depth 0 0 0.0]
        lappend rows $unit
    }
    lassign $placed($unit) first_depth count cells_all area_all
    set placed($unit) [list [expr {min($first_depth, $depth)}] [expr {$count + $instances}] \
        [expr {$cells_all + $cells}] [expr {$area_all + $area}]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-40s %9s %11s %11s %13s" unit instances "cells each" "cells all" "area all um2"]
foreach unit $rows {
    lassign $placed($unit) depth instances cells area
    puts [format "%-40s %9d %11.0f %11d %13.0f" \
        "[string repeat {  } $depth]$unit" $instances [expr {double($cells) / $instances}] $cells $area]
}
puts [format "%-40s %9s %11s %11d" "own cells of $top" "" "" $own($top)]
