#!/usr/bin/env tclsh
# ============================================================================
# design_files.tcl : one list of design.json, for make
# ============================================================================

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: design_files.tcl DESIGN_JSON KEY"
    exit 1
}
lassign $argv path key

set channel [open $path r]
set design [json::json2dict [read $channel]]
close $channel

if {![dict exists $design $key]} {
    puts stderr "design_files: $path has no key $key"
    exit 1
}
set value [dict get $design $key]
if {$value eq "null"} {
    set value {}
}
puts [join $value " "]
