#!/usr/bin/env tclsh
# ============================================================================
# base_def_moved_cell.tcl : base DEF with one cell a site east
# ============================================================================
#
# usage: base_def_moved_cell.tcl GOOD_DEF BAD_DEF

lassign $argv good_path bad_path

set file [open $good_path r]
set text [read $file]
close $file

# The first placed component moves by one site (0.48 um) and every other
# line stays as it is
set section [string first "\nCOMPONENTS " $text]
set place   [string first "+ PLACED ( " $text $section]
set start   [string last "\n" $text $place]
set end     [string first "\n" $text $place]
if {$section < 0 || $place < 0 || $start < $section || $end < $place} {
    puts stderr "base_def_moved_cell: $good_path has no placed component"
    exit 1
}
set line [string range $text [expr {$start + 1}] [expr {$end - 1}]]
if {![regexp {^(.*\+ PLACED \( )(\d+)( .*)$} $line -> head x tail]} {
    puts stderr "base_def_moved_cell: cannot read the place of: $line"
    exit 1
}
set moved "$head[expr {$x + 480}]$tail"
set text [string replace $text [expr {$start + 1}] [expr {$end - 1}] $moved]

set file [open $bad_path w]
puts -nonewline $file $text
close $file
puts "base_def_moved_cell: $bad_path with [lindex $line 1] at x [expr {$x + 480}] instead of $x"
