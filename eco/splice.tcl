# ============================================================================
# splice.tcl : puts the cut and branched wiring into the patched design
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set input_stage  [setting_from_env SPLICE_INPUT  9_1_connected]
set wires_file   [setting_from_env SPLICE_WIRES  $results_dir/9_4_wires.txt]
set output_stage [setting_from_env SPLICE_OUTPUT 9_patch]

read_views
read_db $results_dir/$input_stage.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Wiring of the touched nets
# ----------------------------------------------------------------------------

# net NAME BASE BRANCHES, then one DEF routing statement a line
set wiring [dict create]
set file [open $wires_file]
set name ""
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "net"} {
        set name [lindex $words 1]
        dict set wiring $name {}
    } elseif {[lindex $words 0] eq "NEW"} {
        dict lappend wiring $name $words
    } elseif {[llength $words] > 0} {
        error "splice: unparsed line in $wires_file: $line"
    }
}
close $file

# ----------------------------------------------------------------------------
# Encode
# ----------------------------------------------------------------------------

proc find_via {name} {
    set via [$::tech findVia $name]
    if {$via ne "NULL"} {
        return [list tech $via]
    }
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
        return [list block $via]
    }
    error "splice: no via $name"
}

# Each statement becomes a path of its own, as the router writes them
set encoder [odb::new_dbWireEncoder]
set shapes 0
dict for {name statements} $wiring {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "splice: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $statements] == 0} {
        continue
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach words $statements {
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} {
            error "splice: no layer in '$words'"
        }
        if {[lindex $words 2] ne "(" || [lindex $words 5] ne ")"} {
            error "splice: unparsed statement '$words'"
        }
        set x [lindex $words 3]
        set y [lindex $words 4]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        set rest [lrange $words 6 end]
        if {[lindex $rest 0] eq "("} {
            set x2 [lindex $rest 1]
            set y2 [lindex $rest 2]
            $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
        } elseif {[lindex $rest 0] eq "RECT"} {
            $encoder addRect {*}[lrange $rest 2 5]
        } elseif {[llength $rest] == 1} {
            lassign [find_via [lindex $rest 0]] kind via
            if {$kind eq "tech"} {
                $encoder addTechVia $via
            } else {
                $encoder addVia $via
            }
        } else {
            error "splice: unparsed statement '$words'"
        }
        incr shapes
    }
    $encoder end
}
puts "splice: $shapes shapes written on [dict size $wiring] nets"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults [check_wiring]
puts "splice: check_wiring counts $faults faults"

save_stage $output_stage
