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

# Variants that gatesyn writes for one source module (name$1, name__hash)
# are one unit, and rows are keyed by the path of units from the top
proc unit_of {module} {
    regsub {(\$\d+|__[0-9a-f]+)$} $module "" unit
    return $unit
}

set rows {}
proc visit {module instances path} {
    global children rows placed total_cells total_area
    set key [concat $path [unit_of $module]]
    if {![info exists placed($key)]} {
        set placed($key) {0 0 0.0}
        lappend rows $key
    }
    lassign $placed($key) count cells area
    set placed($key) [list [expr {$count + $instances}] \
        [expr {$cells + $instances * $total_cells($module)}] \
        [expr {$area + $instances * $total_area($module)}]]
    foreach {child count} $children($module) {
        visit $child [expr {$instances * $count}] $key
    }
}
visit $top 1 {}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-40s %9s %11s %11s %13s" unit instances "cells each" "cells all" "area all um2"]
foreach key $rows {
    lassign $placed($key) instances cells area
    set name "[string repeat {  } [expr {[llength $key] - 1}]][lindex $key end]"
    puts [format "%-40s %9d %11.0f %11d %13.0f" \
        $name $instances [expr {double($cells) / $instances}] $cells $area]
}
puts [format "%-40s %9s %11s %11d" "own cells of $top" "" "" $own($top)]
