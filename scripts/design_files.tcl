#!/usr/bin/env tclsh
# ============================================================================
# design_files.tcl : one list of design.json, for make
# ============================================================================

package require json

# KEY may name a nested entry as bench.plusargs. With "lines", each item
# of the list goes on a line of its own.
if {[llength $argv] ni {2 3}} {
    puts stderr "usage: design_files.tcl DESIGN_JSON KEY ?lines?"
    exit 1
}
lassign $argv path key layout

set channel [open $path r]
set design [json::json2dict [read $channel]]
close $channel

set keys [split $key .]
if {![dict exists $design {*}$keys]} {
    puts stderr "design_files: $path has no key $key"
    exit 1
}
set value [dict get $design {*}$keys]
if {$value eq "null"} {
    set value {}
}
puts [join $value [expr {$layout eq "lines" ? "\n" : " "}]]
