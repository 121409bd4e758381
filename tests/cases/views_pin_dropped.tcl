#!/usr/bin/env tclsh
# ============================================================================
# views_pin_dropped.tcl : abstract without the beam_valid pin
# ============================================================================
#
# usage: views_pin_dropped.tcl GOOD_LEF BAD_LEF

lassign $argv good_path bad_path

set file [open $good_path r]
set text [read $file]
close $file

set pin beam_valid
set start [string first "\n  PIN $pin\n" $text]
set end   [string first "\n  END $pin\n" $text]
if {$start < 0 || $end < $start} {
    puts stderr "views_pin_dropped: $good_path has no pin $pin to drop"
    exit 1
}
set text [string replace $text $start [expr {$end + [string length "\n  END $pin"] - 1}]]

set file [open $bad_path w]
puts -nonewline $file $text
close $file
puts "views_pin_dropped: $bad_path without pin $pin"
