# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set check_db    [setting_from_env CHECK_DB $results_dir/5_3_placed.odb]
set chain_file  [setting_from_env CHECK_CHAINS $results_dir/scan_chains.json]

read_views
read_db $check_db
set block [ord::get_db_block]

# A test case edits the design here to show that the checks catch it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set passed 0
set failed 0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_x1 core_y1 core_x2 core_y2
set die  [$block getDieArea]
lassign [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    die_x1 die_y1 die_x2 die_y2
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set row_height  [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width  [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macros [column_macros]
set macro_area 0.0
dict for {role inst} $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
}

# rxbf's outline was fixed at RTL freeze by the synthesis of the frozen RTL,
# whose cells and macros are held to the target here (Specification, section
# 10.1 Outline). The netlist that the layout reads now may fill more of the
# same core, up to the bound of section 16. rxbf8 holds its own netlist to
# the target.
switch $design_name {
    rxbf {
        set frozen_area 1777786.0
        set fill_bound  0.546
    }
    default {
        set frozen_area ""
    }
}

set core_area [expr {$core_width * $core_height}]
set property  [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
    verdict utilization 0 "the database does not hold the synthesized cell area"
} elseif {$frozen_area eq ""} {
    set utilization [expr {([$property getValue] + $macro_area) / $core_area}]
    verdict utilization [expr {abs($utilization - $core_utilization) <= 0.005}] \
        [format "synthesized cells and macros fill %.2f %% of the core, target %.0f %%" \
            [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
} else {
    set utilization [expr {$frozen_area / $core_area}]
    verdict utilization [expr {abs($utilization - $core_utilization) <= 0.005}] \
        [format "cells and macros of the frozen synthesis (%.0f um2) fill %.2f %% of the core, target %.0f %%" \
            $frozen_area [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
    set fill [expr {([$property getValue] + $macro_area) / $core_area}]
    verdict "starting fill" [expr {$fill <= $fill_bound}] \
        [format "synthesized cells (%.0f um2) and macros (%.0f um2) of this netlist fill %.2f %% of the core, at most %.1f %%" \
            [$property getValue] $macro_area [expr {100 * $fill}] [expr {100 * $fill_bound}]]
}

set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - $core_aspect) <= 0.01}] \
    [format "core %.1f by %.1f um, height over width %.3f, target %.2f" $core_width $core_height $aspect $core_aspect]

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------

verdict "macro count" [expr {[dict size $macros] == 10}] "[dict size $macros] macros of $sram_master"

set column_x [expr {$core_x1 + round($west_strip_width / $site_width) * $site_width}]
set misplaced {}
dict for {role inst} $macros {
    if {abs([lindex [box_of $inst] 0] - $column_x) > 0.01 || ![$inst isFixed]} {
        lappend misplaced $role
    }
}
verdict "macro column" [expr {[llength $misplaced] == 0}] \
    [format "fixed at x = %.2f um, behind a %.0f um west strip; off: %s" $column_x $west_strip_width \
        [expr {[llength $misplaced] ? [join $misplaced ", "] : "none"}]]

# From the south: lower macro of each pair MX, upper R0, pin edges facing
set order {}
foreach {band lower upper} $bands {
    lappend order [list $lower MX $band] [list $upper R0 $band]
}
set wrong {}
set bottoms {}
foreach entry $order {
    lassign $entry role orient band
    if {![dict exists $macros $role]} {
        lappend wrong "$role missing"
        continue
    }
    set inst [dict get $macros $role]
    if {[$inst getOrient] ne $orient} {
        lappend wrong "$role is [$inst getOrient], not $orient"
    }
    lappend bottoms [lindex [box_of $inst] 1]
}
if {$bottoms ne [lsort -real $bottoms]} {
    lappend wrong "the macros do not stand in band order from the south"
}
verdict "macro orientation" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "pairs face their bands, lower MX and upper R0"}]

set heights {}
set gaps {}
for {set i 0} {$i + 1 < [llength $order]} {incr i} {
    set lower [dict get $macros [lindex $order $i 0]]
    set upper [dict get $macros [lindex $order [expr {$i + 1}] 0]]
    set space [expr {[lindex [box_of $upper] 1] - [lindex [box_of $lower] 3]}]
    if {$i % 2 == 0} {
        lappend heights $space
    } else {
        lappend gaps $space
    }
}
verdict "band height" [expr {[tcl::mathfunc::min {*}$heights] >= $band_height_min}] \
    [format "bands %s um, at least %.0f" [join [lmap h $heights {format %.1f $h}] " "] $band_height_min]
verdict "back-to-back gap" [expr {[tcl::mathfunc::max {*}$gaps] <= $back_gap_min + $row_height}] \
    [format "gaps %s um, at most %.2f" [join [lmap g $gaps {format %.2f $g}] " "] [expr {$back_gap_min + $row_height}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro's mouth carries a soft blockage of full depth, and no row
# reaches into a macro
set open_mouths {}
dict for {role inst} $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    if {[$inst getOrient] eq "R0"} {
        set want [list $x1 [expr {$y1 - $mouth_keepout}] $x2 $y1]
    } else {
        set want [list $x1 $y2 $x2 [expr {$y2 + $mouth_keepout}]]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box_of $blockage] bx1 by1 bx2 by2
        if {[$blockage isSoft] && $bx1 <= [lindex $want 0] + 0.01 && $by1 <= [lindex $want 1] + 0.01
                && $bx2 >= [lindex $want 2] - 0.01 && $by2 >= [lindex $want 3] - 0.01} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_mouths $role
    }
}
verdict "mouth keep-outs" [expr {[llength $open_mouths] == 0}] \
    [format "soft blockages %.0f um deep; missing at: %s" $mouth_keepout \
        [expr {[llength $open_mouths] ? [join $open_mouths ", "] : "none"}]]

set rows_in_macros 0
foreach row [$block getRows] {
    lassign [box_of $row] rx1 ry1 rx2 ry2
    dict for {role inst} $macros {
        lassign [box_of $inst] x1 y1 x2 y2
        if {$rx1 < $x2 && $rx2 > $x1 && $ry1 < $y2 && $ry2 > $y1} {
            incr rows_in_macros
        }
    }
}
verdict "macro rows" [expr {$rows_in_macros == 0}] "$rows_in_macros rows overlap a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    lassign [box_of $bterm] x1 y1 x2 y2
    if {$x1 <= $::die_x1 + 0.01} { return west }
    if {$x2 >= $::die_x2 - 0.01} { return east }
    if {$y1 <= $::die_y1 + 0.01} { return south }
    if {$y2 >= $::die_y2 - 0.01} { return north }
    return inside
}

set edges {
    smp_*       west
    line_start  north
    beam_*      east
    ring_*      east
    clk         east
    rst_n       east
    scan_*      south
}
set wrong {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    foreach {pattern want} $edges {
        if {[string match $pattern $name]} {
            if {$edge ne $want} {
                lappend wrong "$name on $edge, not $want"
            }
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
verdict "pin edges" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "every interface on its edge"}]

# Samples in channel order from the south
set previous -1.0
set out_of_order 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match smp_data* $name]} {
        set y [lindex [box_of [$block findBTerm $name]] 1]
        if {$y <= $previous} {
            incr out_of_order
        }
        set previous $y
    }
}
verdict "sample order" [expr {$out_of_order == 0}] "$out_of_order sample pins below the bit before them"

set middle [expr {($core_y1 + $core_y2) / 2}]
lassign [box_of [$block findBTerm $core_clock_port]] x1 y1 x2 y2
verdict "clock pin" [expr {abs(($y1 + $y2) / 2 - $middle) <= 2 * $clock_pin_space}] \
    [format "%s at y = %.1f um, mid-height %.1f um" $core_clock_port [expr {($y1 + $y2) / 2}] $middle]

set column_x2 [expr {$column_x + [microns [[[lindex [dict values $macros] 0] getMaster] getWidth]]}]
lassign [box_of [$block findBTerm line_start]] x1 y1 x2 y2
verdict "line start pin" [expr {$x1 >= $column_x2}] \
    [format "at x = %.1f um, east of the macro column at %.1f um" $x1 $column_x2]

# Registers that a port feeds, through buffers
proc port_registers {port} {
    set registers {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                lappend registers $inst
            } elseif {[$inst findITerm X] ne "NULL" && [[$inst getMaster] findMTerm B] eq "NULL"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $registers
}

set outside 0
set sample_registers 0
foreach bterm [$block getBTerms] {
    if {[string match smp_* [$bterm getName]]} {
        foreach inst [port_registers [$bterm getName]] {
            incr sample_registers
            if {[lindex [box_of $inst] 2] > $column_x} {
                incr outside
            }
        }
    }
}
verdict "input registers" [expr {$sample_registers > 0 && $outside == 0}] \
    "$sample_registers registers behind the sample pins, $outside outside the west strip"

set far 0
set line_registers [port_registers line_start]
foreach inst $line_registers {
    if {[lindex [box_of $inst] 3] < $core_y2 - 2 * $row_height} {
        incr far
    }
}
verdict "line start register" [expr {[llength $line_registers] > 0 && $far == 0}] \
    "[llength $line_registers] registers behind line_start, $far away from the north edge"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc above_metal5 {layer} {
    return [expr {[lsearch $::layer_order $layer] > [lsearch $::layer_order Metal5]}]
}
set high {}
foreach range [list $signal_layers $clock_layers] {
    foreach layer [split $range -] {
        if {[above_metal5 $layer]} {
            lappend high $layer
        }
    }
}
foreach layer [dict keys $pin_layers] {
    if {[above_metal5 $layer]} {
        lappend high "pin on $layer"
    }
}
# Routed wires are read path by path: the decoder's codes 0 to 3 (path,
# junction, short, virtual wire) start a run on a layer, and 12 ends a wire
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set code [$decoder next]] != 12} {
        if {$code <= 3 && [above_metal5 [[$decoder getLayer] getName]]} {
            lappend high "[$net getName] on [[$decoder getLayer] getName]"
            break
        }
    }
}
verdict "signal layers" [expr {[llength $high] == 0}] \
    [format "signals %s, clock trunks %s; above Metal5: %s" $signal_layers $clock_layers \
        [expr {[llength $high] ? [join [lrange $high 0 4] ", "] : "none"}]]

set grid_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set grid_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set grid_layers [lsort [dict keys $grid_layers]]
verdict "grid layers" [expr {"TopMetal2" ni $grid_layers && "TopMetal1" in $grid_layers && "Metal5" in $grid_layers}] \
    "supply wires on [join $grid_layers {, }]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[set net [$iterm getNet]] eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        if {[set driver [driver_of $net]] eq ""} {
            return ""
        }
        set iterm ""
        foreach input {CLK A} {
            if {[set found [$driver findITerm $input]] ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# The next scan input after a net, or the chain's own scan output, through
# buffers and inverters that repair may have added; the step also tells
# whether it inverts
proc next_in_chain {net output} {
    set queue [list $net 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current inverted]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $output} {
                return [list port $output $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst $inverted]
            }
            # The gate that holds a scan output low outside scan mode is the
            # only two-input cell a chain may pass, and only on its A pin
            set output_gate [string match "scan_out_gate_*" [$inst getName]]
            if {[[$iterm getMTerm] getName] ne "A" || ([[$inst getMaster] findMTerm B] ne "NULL" && !$output_gate)} {
                continue
            }
            if {[set out [$inst findITerm X]] ne "NULL"} {
                lappend queue [$out getNet] $inverted
            } elseif {[set out [$inst findITerm Y]] ne "NULL"} {
                lappend queue [$out getNet] [expr {!$inverted}]
            }
        }
    }
    return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}

set chain_count [expr {$scan_chains_core + 1}]
set lengths {}
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set want_clock [expr {$chain == $scan_chain_ring ? $ring_clock_port : $core_clock_port}]
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan input net"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set step [next_in_chain $net "$scan_out_port\[$chain\]"]
        if {$step eq ""} {
            lappend problems "chain $chain breaks after $length flops"
            break
        }
        lassign $step kind target inverted
        if {$inverted} {
            lappend problems "chain $chain inverts before [expr {$kind eq "port" ? $target : [$target getName]}]"
        }
        if {$kind eq "port"} {
            break
        }
        set name [$target getName]
        if {[dict get $scan_flops $name] > 0} {
            lappend problems "chain $chain meets $name a second time"
            break
        }
        dict set scan_flops $name [expr {$chain + 1}]
        set root [clock_root [$target findITerm CLK]]
        if {$root ne $want_clock} {
            lappend problems "chain $chain holds $name on '$root'"
        }
        incr length
        set last $target
        set net [[$target findITerm Q] getNet]
    }
    lappend lengths $length
    if {$last ne ""} {
        foreach pattern $sync_first_stage {
            if {[string match $pattern [string map {\\ ""} [$last getName]]]} {
                lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
    }
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose > 0} {
    lappend problems "$loose scan flops in no chain"
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "chains on $core_clock_port differ by more than one flop"
}

# The list written at stitching must give the same lengths
if {![file exists $chain_file]} {
    lappend problems "no chain list at $chain_file"
} else {
    set listed [regexp -all -inline {"length": (\d+)} [read [open $chain_file]]]
    set listed [lmap {match value} $listed {set value}]
    if {$listed ne $lengths} {
        lappend problems "the chain list gives lengths $listed"
    }
}
verdict "scan chains" [expr {[llength $problems] == 0}] \
    [format "%d chains of %s flops; %s" $chain_count [join $lengths " "] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "each in one clock domain"}]]

# Every scan enable pin reaches the port through buffers and an even number
# of inverters
set wrong_enable 0
foreach inst [$block getInsts] {
    if {[set enable [$inst findITerm SCE]] eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    set inversions 0
    set reached 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set reached [expr {[[lindex [$net getBTerms] 0] getName] eq $scan_enable_port}]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver getMaster] findMTerm B] ne "NULL"} {
            break
        }
        if {[$driver findITerm Y] ne "NULL"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    if {!$reached || $inversions % 2} {
        incr wrong_enable
    }
}
verdict "scan enable" [expr {$wrong_enable == 0}] "$wrong_enable scan enable pins not driven by $scan_enable_port"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
