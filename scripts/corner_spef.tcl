#!/usr/bin/env tclsh
# ============================================================================
# corner_spef.tcl : parasitics of one corner from the nominal extraction
# ============================================================================
#
# usage: corner_spef.tcl NOMINAL_SPEF CORNER_SPEF CAPACITANCE_FACTOR
#
# The layout's extraction with the flow's rules is nominal. The slow corner
# reads it at maximum RC and the fast corner at minimum RC, as the sign-off's
# corners do: every capacitance scaled by the factor, here by the header's
# capacitance unit, resistance nominal. The script fails on a file without
# exactly one capacitance unit in its header, or on a factor outside 0.5..2.

if {[llength $argv] != 3} {
    puts stderr "usage: corner_spef.tcl NOMINAL_SPEF CORNER_SPEF CAPACITANCE_FACTOR"
    exit 1
}
lassign $argv nominal_path corner_path factor

if {![string is double -strict $factor] || $factor < 0.5 || $factor > 2.0} {
    puts stderr "corner_spef: factor '$factor' is not a number from 0.5 to 2"
    exit 1
}

set in  [open $nominal_path r]
set out [open $corner_path.new w]
fconfigure $in  -buffersize 1000000
fconfigure $out -buffersize 1000000

# The header ends at the first net or name map
set units 0
set in_header 1
while {[gets $in line] >= 0} {
    if {$in_header} {
        if {[regexp {^\*(D_NET|NAME_MAP|PORTS)} $line]} {
            set in_header 0
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            if {![string is double -strict $value]} {
                puts stderr "corner_spef: cannot read the capacitance unit '$line'"
                exit 1
            }
            set line [format "*C_UNIT %.6g %s" [expr {$value * $factor}] $unit]
            incr units
        }
    }
    puts $out $line
}
close $in
close $out

if {$units != 1} {
    file delete $corner_path.new
    puts stderr "corner_spef: $nominal_path has $units capacitance units in its header, not one"
    exit 1
}
file rename -force $corner_path.new $corner_path
puts "corner_spef: $corner_path with capacitance x $factor"
