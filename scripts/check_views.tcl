# ============================================================================
# check_views.tcl : hand-off views against the finished layout
# ============================================================================

set passed 0
set failed 0
set step   ""

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict settings 0 "$name is not given"
        finish
    }
    return $::env($name)
}

proc finish {} {
    puts "check_views $::step: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# Anything that cannot be read ends the step as a failure
proc attempt {name script} {
    if {[catch {uplevel 1 $script} message]} {
        verdict $name 0 "[lindex [split $message \n] 0]"
        finish
    }
}

set step   [setting VIEWS_STEP]
set design [setting VIEWS_DESIGN]

# ----------------------------------------------------------------------------
# Ports of the final netlist
# ----------------------------------------------------------------------------

# {name direction} of every port bit, from the declarations that follow the
# module header
proc netlist_ports {path} {
    set file [open $path r]
    set ports {}
    set declarations {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
                $line -> direction msb lsb name]} {
            lappend declarations [list $direction $msb $lsb $name]
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                set increment [expr {$msb >= $lsb ? -1 : 1}]
                for {set bit $msb} {$bit != $lsb + $increment} {incr bit $increment} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[llength $declarations] > 0 && [regexp {^\s*(wire|[A-Za-z_\\])} $line]} {
            break
        }
    }
    close $file
    return [list $ports $declarations]
}

# Differences between two {name direction} sets, at most a few of each kind
proc port_differences {want have} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $want {
        if {![dict exists $have $name]} {
            lappend missing $name
        } elseif {[dict get $have $name] ne $direction} {
            lappend turned "$name [dict get $have $name], not $direction"
        }
    }
    dict for {name direction} $have {
        if {![dict exists $want $name]} {
            lappend extra $name
        }
    }
    set words {}
    foreach {label names} [list missing $missing "not in the netlist" $extra "wrong direction" $turned] {
        if {[llength $names]} {
            lappend words "[llength $names] $label ([join [lrange $names 0 4] {, }])"
        }
    }
    return [join $words "; "]
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# Setup and hold at each input and clock-to-output at each output, in ns,
# counted from the clock edge at the block's clock port. The same figures
# come from the layout and from a timing model, so that they compare.
proc port_figures {inputs outputs} {
    set figures {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach side {max min} kind {setup hold} {
            set worst ""
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
                if {![$end is_check]} {
                    continue
                }
                set delay [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
                if {$side eq "max"} {
                    set figure [expr {$delay - [$end target_clk_delay] + [$end margin]}]
                } else {
                    set figure [expr {[$end target_clk_delay] + [$end margin] - $delay}]
                }
                if {$worst eq "" || $figure > $worst} {
                    set worst $figure
                }
            }
            if {$worst ne ""} {
                dict set figures $kind $name [expr {$worst * 1e9}]
            }
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach side {max min} kind {late early} {
            set worst ""
            foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
                if {![$end is_output_delay]} {
                    continue
                }
                set figure [$end data_arrival_time]
                if {$worst eq "" || ($side eq "max" ? $figure > $worst : $figure < $worst)} {
                    set worst $figure
                }
            }
            if {$worst ne ""} {
                dict set figures $kind $name [expr {$worst * 1e9}]
            }
        }
    }
    return $figures
}

set input_patterns  {smp_* line_start}
set output_patterns {beam_*}

proc timed_ports {} {
    list [get_ports $::input_patterns] [get_ports $::output_patterns]
}

# ----------------------------------------------------------------------------
# Layout: the block's own port timing at one corner
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
    set corner [setting VIEWS_CORNER]
    set table  [setting VIEWS_TABLE]

    attempt "layout at $corner" {
        foreach library [setting VIEWS_LIBS] {
            read_liberty $library
        }
        read_db [setting VIEWS_DB]
        read_spef [setting VIEWS_SPEF]
        set ::clock_tree_built 1
        read_sdc [setting VIEWS_SDC]
    }

    lassign [timed_ports] inputs outputs
    set figures [port_figures $inputs $outputs]

    set file [open $table w]
    dict for {kind ports} $figures {
        dict for {name figure} $ports {
            puts $file [format "%s %s %.6f" $kind $name $figure]
        }
    }
    close $file

    set counts {}
    foreach kind {setup hold late early} {
        set count [expr {[dict exists $figures $kind] ? [dict size [dict get $figures $kind]] : 0}]
        lappend counts "$count $kind"
    }
    set expected [expr {2 * [llength $inputs] + 2 * [llength $outputs]}]
    set found [tcl::mathop::+ 0 {*}[lmap count $counts {lindex $count 0}]]
    verdict "layout timing at $corner" [expr {[llength $inputs] > 0 && [llength $outputs] > 0 && $found == $expected}] \
        "[llength $inputs] inputs and [llength $outputs] outputs timed: [join $counts {, }]"
    finish
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set netlist [setting VIEWS_NETLIST]
attempt "netlist ports" {
    lassign [netlist_ports $netlist] ports declarations
}
if {[dict size $ports] == 0} {
    verdict "netlist ports" 0 "no port declaration found in $netlist"
    finish
}

set lef [setting VIEWS_LEF]
attempt "abstract" {
    read_lef [setting VIEWS_TECH_LEF]
    read_lef $lef
}
set db     [ord::get_db]
set units  [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    verdict abstract 0 "$lef holds no macro $design"
    finish
}

proc microns {value} {
    expr {double($value) / $::units}
}

if {$step eq "abstract"} {
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]

    # Outline of the layout, from the DEF header
    set die ""
    set file [open [setting VIEWS_DEF] r]
    while {[gets $file line] >= 0} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
            set die [list [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
            break
        }
    }
    close $file
    if {$die eq ""} {
        verdict outline 0 "no DIEAREA in [setting VIEWS_DEF]"
    } else {
        lassign $die die_width die_height
        verdict outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
            [format "abstract %.3f x %.3f um, layout %.3f x %.3f um" $width $height $die_width $die_height]
    }

    # Pins and their shapes
    set signal_pins {}
    set supply_pins {}
    set shapes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply_pins $name [$mterm getSigType]
        } else {
            dict set signal_pins $name [string tolower [$mterm getIoType]]
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend shapes $name [list [[$box getTechLayer] getName] \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }

    set difference [port_differences $ports $signal_pins]
    verdict "abstract pins" [expr {$difference eq ""}] \
        [expr {$difference eq "" ? "[dict size $signal_pins] signal pins equal the netlist's ports" : $difference}]

    # Supply pins on TopMetal1 only
    set supply_layers {}
    dict for {name type} $supply_pins {
        foreach shape [dict get $shapes $name] {
            dict incr supply_layers "$name [lindex $shape 0]"
        }
    }
    set types [lsort -unique [dict values $supply_pins]]
    set layers [lsort -unique [lmap key [dict keys $supply_layers] {lindex $key 1}]]
    verdict "supply pins" [expr {$types eq {GROUND POWER} && $layers eq {TopMetal1}}] \
        [join [lmap {key count} $supply_layers {format "%s %d shapes" $key $count}] ", "]

    # TopMetal2 belongs to the chip
    set top_shapes 0
    dict for {name list} $shapes {
        foreach shape $list {
            if {[lindex $shape 0] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        dict incr obstruction_layers [$layer getName]
        if {[$layer getName] eq "TopMetal2"} {
            incr top_shapes
        }
    }
    verdict TopMetal2 [expr {$top_shapes == 0}] "$top_shapes pin or obstruction shapes on TopMetal2"

    set absent {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {![dict exists $obstruction_layers $layer]} {
            lappend absent $layer
        }
    }
    verdict obstructions [expr {[llength $absent] == 0}] \
        [expr {[llength $absent] ? "none on [join $absent {, }]" : "on [join [dict keys $obstruction_layers] {, }]"}]

    # Signal pins on the die edge of their interface, on signal layers
    set edges {
        smp_*       west
        line_start  north
        beam_*      east
        ring_*      east
        clk         east
        rst_n       east
        scan_*      south
    }
    set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set tolerance 0.001
    set wrong {}
    set per_edge {}
    dict for {name direction} $signal_pins {
        if {![dict exists $shapes $name]} {
            lappend wrong "$name has no shape"
            continue
        }
        set pin_edges {}
        foreach shape [dict get $shapes $name] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ni $signal_layers} {
                lappend wrong "$name on $layer"
            }
            if {$x1 <= $tolerance} {
                lappend pin_edges west
            } elseif {$x2 >= $width - $tolerance} {
                lappend pin_edges east
            } elseif {$y1 <= $tolerance} {
                lappend pin_edges south
            } elseif {$y2 >= $height - $tolerance} {
                lappend pin_edges north
            }
            dict incr per_edge "[expr {[llength $pin_edges] ? [lindex $pin_edges end] : {inside}}] $layer"
        }
        set pin_edges [lsort -unique $pin_edges]
        if {[llength $pin_edges] != 1} {
            lappend wrong "$name on [expr {[llength $pin_edges] ? [join $pin_edges { and }] : {no edge}}]"
            continue
        }
        set want ""
        foreach {pattern edge} $edges {
            if {[string match $pattern $name]} {
                set want $edge
                break
            }
        }
        if {$want eq ""} {
            lappend wrong "$name has no edge assigned"
        } elseif {$pin_edges ne $want} {
            lappend wrong "$name on $pin_edges, not $want"
        }
    }
    verdict "pin edges" [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] faults ([join [lrange $wrong 0 4] {; }])" : "every signal pin on the die edge of its interface"}]

    puts [format "%-8s %-10s %6s" edge layer shapes]
    foreach key [lsort [dict keys $per_edge]] {
        puts [format "%-8s %-10s %6d" {*}$key [dict get $per_edge $key]]
    }
    finish
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$step ne "model"} {
    verdict settings 0 "VIEWS_STEP is '$step', not layout, abstract or model"
    finish
}

set corner [setting VIEWS_CORNER]
set model  [setting VIEWS_MODEL]
attempt "model at $corner" {
    read_liberty $model
}
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
    verdict "model at $corner" 0 "$model holds [llength $cells] cells named $design"
    finish
}

set model_pins {}
foreach pin [get_lib_pins -quiet */$design/*] {
    dict set model_pins [get_name $pin] [get_property $pin direction]
}
set difference [port_differences $ports $model_pins]
verdict "model pins at $corner" [expr {$difference eq ""}] \
    [expr {$difference eq "" ? "[dict size $model_pins] pins equal the netlist's ports" : $difference}]

# Clock insertion delay that the model carries, at a sharp clock edge
set file [open $model r]
set text [read $file]
close $file
set insertion {}
if {[regexp -indices {pin\("clk"\)\s*\{} $text clock_pin]} {
    set start [lindex $clock_pin 0]
    set next  [string first "pin(" $text [lindex $clock_pin 1]]
    set group [string range $text $start [expr {$next < 0 ? "end" : $next}]]
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;[^\x7d]*cell_rise\([^)]*\)\s*\x7b\s*values\("([-0-9.e]+)} $side]
        if {[regexp $pattern $group -> value]} {
            dict set insertion $side $value
        }
    }
}
verdict "insertion delay at $corner" [expr {[dict size $insertion] == 2}] \
    [expr {[dict size $insertion] == 2 ? [format "clk %.3f to %.3f ns" [dict get $insertion min] [dict get $insertion max]] \
                                       : "no clock tree path of clk in $model"}]

# The model in a one-instance design with the layout's ports
set wrapper [file join [setting VIEWS_WORK] ${design}_views_$corner.v]
set file [open $wrapper w]
puts $file "module ${design}_views ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $file "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
}
puts $file "  $design u_block ([join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
puts $file "endmodule"
close $file

attempt "model timing at $corner" {
    read_verilog $wrapper
    link_design ${design}_views
    set ::clock_tree_built 1
    read_sdc [setting VIEWS_SDC]
}

lassign [timed_ports] inputs outputs
set figures [port_figures $inputs $outputs]

# The layout's figures of the same corner
set table [setting VIEWS_TABLE]
set layout {}
attempt "layout table at $corner" {
    set file [open $table r]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 3 && [lindex $line 0] in {setup hold late early}} {
            dict set layout [lindex $line 0] [lindex $line 1] [lindex $line 2]
        }
    }
    close $file
}

# A figure agrees within 5% of the layout's. Figures near zero get 5 ps,
# so that a rounding of the model's tables cannot fail them.
set share 0.05
set floor 0.005
set groups {
    setup  max  smp_*
    setup  max  line_start
    hold   max  smp_*
    hold   max  line_start
    late   max  beam_*
    early  min  beam_*
}
foreach {kind side pattern} $groups {
    set count 0
    set faults {}
    set worst_layout ""
    set largest 0.0
    foreach name [dict keys [expr {[dict exists $layout $kind] ? [dict get $layout $kind] : {}}]] {
        if {![string match $pattern $name]} {
            continue
        }
        incr count
        set expected [dict get $layout $kind $name]
        if {![dict exists $figures $kind $name]} {
            lappend faults "$name not timed"
            continue
        }
        set figure [dict get $figures $kind $name]
        set largest [expr {max($largest, abs($figure - $expected))}]
        if {abs($figure - $expected) > max($share * abs($expected), $floor)} {
            lappend faults [format "%s %.3f ns, layout %.3f ns" $name $figure $expected]
        }
        if {$worst_layout eq "" || ($side eq "max" ? $expected > $worst_layout : $expected < $worst_layout)} {
            set worst_layout $expected
            set worst_model  $figure
            set worst_name   $name
        }
    }
    set label [dict get {setup setup hold hold late "clock-to-output" early "early clock-to-output"} $kind]
    if {$count == 0} {
        verdict "$label at $pattern, $corner" 0 "the layout table holds no port of $pattern"
        continue
    }
    if {[llength $faults]} {
        set detail "[llength $faults] of $count ports not within 5% of the layout ([join [lrange $faults 0 3] {; }])"
    } else {
        set detail [format "%d port%s, worst %.3f ns in the model and %.3f ns in the layout (%s), largest difference %.1f ps" \
            $count [expr {$count == 1 ? "" : "s"}] $worst_model $worst_layout $worst_name [expr {1000 * $largest}]]
    }
    verdict "$label at $pattern, $corner" [expr {[llength $faults] == 0}] $detail
}
finish
