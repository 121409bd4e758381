#!/usr/bin/env tclsh
# ============================================================================
# drop_ports.tcl : netlist copy with top-level ports turned into wires
# ============================================================================

if {[llength $argv] < 4} {
    puts stderr "usage: drop_ports.tcl IN.v OUT.v TOP PORT..."
    exit 1
}
lassign $argv input output top
set ports [lrange $argv 3 end]

set channel [open $input r]
set text [read $channel]
close $channel

# Module header
set pattern "module\\s+\\\\?[string map {. \\.} $top]\\s*\\(\[^;\]*\\)\\s*;"
if {![regexp -indices $pattern $text header]} {
    puts stderr "drop_ports: no module $top in $input"
    exit 1
}
lassign $header first last
set head [string range $text $first $last]
regexp {^([^(]*\()(.*)(\)\s*;)$} $head -> opening list closing
set kept {}
set found {}
foreach name [split $list ","] {
    set name [string trim $name]
    if {$name in $ports} {
        lappend found $name
    } else {
        lappend kept $name
    }
}
foreach port $ports {
    if {$port ni $found} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
}
set head "$opening[join $kept {, }]$closing"

# Declarations after the header become wires
set body [string range $text [expr {$last + 1}] end]
foreach port $ports {
    set declaration "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
    if {![regsub $declaration $body "\\1wire\\2$port;" body]} {
        puts stderr "drop_ports: no output declaration of $port"
        exit 1
    }
}

set channel [open $output w]
puts -nonewline $channel "[string range $text 0 [expr {$first - 1}]]$head$body"
close $channel
