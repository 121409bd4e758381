#!/usr/bin/env tclsh
# ============================================================================
# check_base.tcl : a view of the base against its released sum
# ============================================================================
#
# usage: check_base.tcl SUMS DESIGN VIEW FILE

if {[llength $argv] != 4} {
    puts stderr "usage: check_base.tcl SUMS DESIGN VIEW FILE"
    exit 1
}
lassign $argv sums_path design view path

# ----------------------------------------------------------------------------
# Recorded sum
# ----------------------------------------------------------------------------

set release {}
set recorded {}
set channel [open $sums_path r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 2 && [lindex $fields 0] eq "release"} {
        set release [lindex $fields 1]
    } elseif {[llength $fields] == 3 && [regexp {^[0-9a-f]{64}$} [lindex $fields 2]]} {
        if {[lrange $fields 0 1] eq [list $design $view]} {
            lappend recorded [lindex $fields 2]
        }
    } else {
        puts stderr "check_base: $sums_path line $number is neither a release nor a sum: $line"
        exit 1
    }
}
close $channel

if {$release eq ""} {
    puts stderr "check_base: $sums_path names no release"
    exit 1
}
if {[llength $recorded] != 1} {
    puts stderr "check_base: $sums_path holds [llength $recorded] sums for the $view of $design, not one"
    exit 1
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {![file isfile $path]} {
    puts stderr "check_base: $path is missing"
    exit 1
}
set sum [lindex [exec sha256sum $path] 0]

if {$sum ne $recorded} {
    puts stderr "check_base: $path differs from release $release (sha256 $sum, released $recorded)"
    exit 1
}
puts "check_base: $path is the $view of release $release ($sum)"
