# ============================================================================
# mask_place.tcl : place, clock and stitch the mask's cells
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] mask_common.tcl]

open_stage mask_1_cones 1
source $::env(MASK_CONES)


set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $reports_dir/mask_place.txt w]

remove_fillers

set new_names [dict create]
foreach kind {flop gate cone tie} {
    foreach name [mask_cells $kind] {
        dict set new_names $name $kind
    }
}
set new_cells [lmap name [dict keys $new_names] {$block findInst $name}]

proc is_new {inst} {
    return [dict exists $::new_names [$inst getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK} && ![string match *gate* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return [expr {[$net getSigType] eq "CLOCK"}]
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# A leaf of a cone can be read from any base net that carries its value, the
# register's output and the buffered copies of it. Each new input takes the
# copy whose driver stands nearest, once the cells have a first place. Hold
# buffers' outputs are left out, since they come late by design.
set classes [dict create]
foreach {name where} $mask_leaves {
    if {[lindex $where 0] ni {base reuse}} {
        continue
    }
    set members {}
    foreach candidate [lrange $where 1 end] {
        set net [$block findNet [escaped $candidate]]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match hold* [$driver getName]] || [clock_net $net]} {
            continue
        }
        lappend members [list $net $driver]
    }
    if {[llength $members] > 0} {
        dict set classes [[lindex $members 0 0] getName] $members
        foreach member $members {
            dict set classes [[lindex $member 0] getName] $members
        }
    }
}

set leaf_fanout_limit 8

proc choose_leaves {} {
    set moved 0
    foreach inst $::new_cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set here [centre $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            if {![dict exists $::classes [$net getName]]} {
                continue
            }
            set best ""
            set best_distance 1e18
            foreach member [dict get $::classes [$net getName]] {
                lassign $member candidate driver
                if {[$driver getPlacementStatus] eq "NONE"} {
                    continue
                }
                set loads 0
                foreach pin [$candidate getITerms] {
                    incr loads [$pin isInputSignal]
                }
                # A copy at the fanout limit is the last choice
                set full [expr {$candidate ne $net && $loads >= $::leaf_fanout_limit}]
                set length [expr {[distance $here [centre $driver]] + ($full ? 1e12 : 0)}]
                if {$length < $best_distance} {
                    set best $candidate
                    set best_distance $length
                }
            }
            if {$best ne "" && $best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
    return $moved
}

# split PLACES COUNT: indices of PLACES in groups of at most COUNT, by
# halving along the longer side
proc split_places {items count} {
    if {[llength $items] <= $count} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1 0}]
    set ys [lmap item $items {lindex $item 1 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [list 1 [expr {$wide ? 0 : 1}]] $items]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_places [lrange $sorted 0 $half-1] $count] [split_places [lrange $sorted $half end] $count]]
}

proc mean_place {places} {
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    return [list [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]]
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the cells that it shares small
# signal nets with, a few rounds over, so that a cone settles between its
# leaves and its register
proc neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [clock_net $net]} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 24} {
            continue
        }
        foreach other $pins {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                lappend places [centre $cell]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $places
}

proc spread_round {} {
    set placed 0
    foreach inst $::new_cells {
        set places [neighbours $inst]
        if {[llength $places] == 0} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        set count [llength $places]
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        $inst setPlacementStatus PLACED
        incr placed
    }
    return $placed
}

for {set round 0} {$round < 8} {incr round} {
    spread_round
}
set rechosen [choose_leaves]
for {set round 0} {$round < 4} {incr round} {
    spread_round
}
incr rechosen [choose_leaves]
puts $report "leaf inputs moved to a nearer copy: $rechosen"

foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "[$inst getName] has no placed neighbour"
    }
}

# A base net that the new inputs would take over the fanout limit gives
# them a buffer of their own, so that the base's loads keep their driver
set split_master [$db findMaster sg13g2_buf_2]
set split_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [clock_net $net]} {
        continue
    }
    set base_loads 0
    set new_loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            if {[is_new [$iterm getInst]]} {
                lappend new_loads [list $iterm [centre [$iterm getInst]]]
            } else {
                incr base_loads
            }
        }
    }
    if {$driver eq "" || [is_new $driver] || [llength $new_loads] == 0
            || $base_loads + [llength $new_loads] <= $leaf_fanout_limit} {
        continue
    }
    foreach group [split_places $new_loads $leaf_fanout_limit] {
        incr split_count
        set name mask_split_$split_count
        set buffer [odb::dbInst_create $block $split_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $output
        }
        lassign [mean_place [lmap load $group {lindex $load 1}]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set new_names $name split
        lappend new_cells $buffer
    }
}
puts $report "buffers for new loads on full base nets: $split_count"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Each new gate drives one buffer, as the base's gates do, and that buffer
# drives up to eight leaf buffers of at most eight flops each, so that the
# new flops sit two buffers below their gate like the base's. The gate
# takes its clock from the net that feeds a base gate within reach, chosen
# so that its flops land in the middle of the base's window. From that net
# to the flops takes about 0.48 ns for one leaf and 0.72 ns for four at
# slow, and about 0.1 ns more for each millimetre from the net's gate, as
# trial routes of this stage measured.
set leaf_fanout   8
set drive_master  [$db findMaster $gate_buffer]
set net_reach     400000
set wire_delay    0.0000001

# Arrivals of the base at slow, from a session with that corner alone
set gate_arrival [dict create]
set list [open $::env(MASK_ARRIVALS)]
while {[gets $list line] >= 0} {
    switch -- [lindex $line 0] {
        gate   {dict set gate_arrival [lindex $line 1] [lindex $line 2]}
        window {lassign [lrange $line 1 2] window_first window_last}
    }
}
close $list
set flop_target [expr {($window_first + $window_last) / 2}]

set sources {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $gate_arrival $name] || [is_new $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    lappend sources [list $net [centre $inst] [dict get $gate_arrival $name]]
}
set source_loads [dict create]
foreach source $sources {
    set net [lindex $source 0]
    dict set source_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}

proc add_buffer {name net_name places} {
    set inst [odb::dbInst_create $::block $::drive_master $name]
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lassign [mean_place $places] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::new_names $name buffer
    lappend ::new_cells $inst
    return $inst
}

set clock_lines {}
foreach name [mask_cells gate] {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set flops {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend flops [list $iterm [centre [$iterm getInst]]]
        }
    }

    # Drive buffer and leaves
    set drive [add_buffer ${name}_drive [plain ${name}]_drive_clk [lmap flop $flops {lindex $flop 1}]]
    set drive_net [[$drive findITerm X] getNet]
    foreach flop $flops {
        [lindex $flop 0] disconnect
    }
    set leaf 0
    set leaf_places {}
    foreach group [split_places $flops $leaf_fanout] {
        set places [lmap flop $group {lindex $flop 1}]
        set buffer [add_buffer ${name}_leaf$leaf [plain ${name}]_leaf${leaf}_clk $places]
        set leaf_net [[$buffer findITerm X] getNet]
        foreach flop $group {
            [lindex $flop 0] connect $leaf_net
        }
        [$buffer findITerm A] connect $drive_net
        lappend leaf_places [centre $buffer]
        incr leaf
    }
    lassign [mean_place $leaf_places] x y
    $drive setLocation $x $y
    set delta [expr {$leaf == 1 ? 0.48 : 0.72}]
    [$drive findITerm A] connect $gated

    # The gate beside its buffer, fed from a base gate's net
    lassign [centre $drive] x y
    $gate setLocation $x $y
    set aim [expr {$flop_target - $delta}]
    set best ""
    set best_score 1e18
    foreach source $sources {
        lassign $source net place arrival
        set length [distance [list $x $y] $place]
        if {[dict get $source_loads [$net getName]] >= $leaf_fanout || $length > $net_reach} {
            continue
        }
        set score [expr {abs($arrival + $wire_delay * $length - $aim) + $length * 1e-9}]
        if {$score < $best_score} {
            set best $source
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "no base gate's clock net with room within [expr {$net_reach / 1000}] um of $name"
    }
    lassign $best net place arrival
    [$gate findITerm CLK] connect $net
    dict incr source_loads [$net getName]
    lappend clock_lines [format "%-56s %2d flops  net %-24s %.3f ns (aim %.3f) at %.0f um" [plain $name] [llength $flops] \
        [$net getName] $arrival $aim [expr {[distance [list $x $y] $place] / 1000.0}]]
}
puts $report [format "base flops at slow between %.3f and %.3f ns, aim %.3f ns" $window_first $window_last $flop_target]
puts $report "new gates, their flops and clock sources (slow arrival before the change):"
puts $report [join $clock_lines \n]

# Scan enables: the nearest net of the scan enable's tree with room for
# one more input
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [is_new $inst] || [string match spare_* [$inst getName]] || [set net [$pin getNet]] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set enable_nets [$net getName] [list $net [centre [$iterm getInst]]]
        }
    }
}

proc connect_enable {iterm} {
    set here [centre [$iterm getInst]]
    set best ""
    set best_distance 1e18
    dict for {name entry} $::enable_nets {
        lassign $entry net place
        set loads 0
        foreach pin [$net getITerms] {
            incr loads [$pin isInputSignal]
        }
        set length [distance $here $place]
        if {$loads < $::leaf_fanout_limit && $length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "no scan enable net with room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
}

foreach name [mask_cells gate] {
    connect_enable [[$block findInst $name] findITerm SCE]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains from their scan inputs, through the buffers and inverter pairs
# that hold or repair put on a link
proc next_scan_input {net} {
    set todo [list $net]
    while {[llength $todo] > 0} {
        set current [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                return $iterm
            }
            if {[string match scan_out_gate_* [$inst getName]]} {
                return $iterm
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend todo [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set chains [dict create]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set order {}
    while {1} {
        set input [next_scan_input $net]
        if {$input eq ""} {
            set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]}]
            error "chain $chain stops after [llength $order] flops at [$net getName]: [lmap load $loads {list [lindex $load 0] [[lindex $load 1] getName] [lindex $load 2]}]"
        }
        if {[[$input getMTerm] getName] ne "SCD"} {
            break
        }
        lappend order [$input getInst]
        set net [[[$input getInst] findITerm Q] getNet]
    }
    dict set chains $chain $order
}

set before {}
set total [llength [mask_cells flop]]
dict for {chain order} $chains {
    lappend before [llength $order]
    incr total [llength $order]
}
set lengths {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set share [expr {$total / $scan_chains_core + ($chain < $total % $scan_chains_core ? 1 : 0)}]
    lappend lengths $share
}

# The longest chains take the longer targets, so that no chain gives up a
# flop; the order of lengths follows the chains' own
set ranked [lsort -integer -decreasing -index 1 [lmap chain [dict keys $chains] {list $chain [llength [dict get $chains $chain]]}]]
set quota [dict create]
foreach entry $ranked length $lengths {
    lassign $entry chain current
    if {$length < $current} {
        error "chain $chain of $current flops is over its target $length"
    }
    dict set quota $chain [expr {$length - $current}]
}

# Links where a new flop may stand: ahead of any flop of the chain that is
# no spare, so that the spares still end it
proc link_places {order} {
    set places {}
    set index 0
    foreach inst $order {
        if {![string match spare_* [$inst getName]]} {
            lappend places [list $index [centre $inst]]
        }
        incr index
    }
    return $places
}

set pairs {}
foreach name [mask_cells flop] {
    set flop [$block findInst $name]
    set here [centre $flop]
    dict for {chain order} $chains {
        set best 1e18
        foreach place [link_places $order] {
            set best [expr {min($best, [distance $here [lindex $place 1]])}]
        }
        lappend pairs [list $name $chain $best]
    }
}
set assigned [dict create]
foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair name chain length
    if {[dict exists $assigned $name] || [dict get $quota $chain] == 0} {
        continue
    }
    dict set assigned $name $chain
    dict incr quota $chain -1
}

dict for {name chain} $assigned {
    set flop  [$block findInst $name]
    set order [dict get $chains $chain]
    set here  [centre $flop]
    set best ""
    set best_length 1e18
    foreach place [link_places $order] {
        set length [distance $here [lindex $place 1]]
        if {$length < $best_length} {
            set best [lindex $place 0]
            set best_length $length
        }
    }
    set after [lindex $order $best]
    set input [$after findITerm SCD]
    set link_net [$input getNet]
    $input disconnect
    [$flop findITerm SCD] connect $link_net
    $input connect [[$flop findITerm Q] getNet]
    connect_enable [$flop findITerm SCE]
    dict set chains $chain [linsert $order $best $flop]
}
set after_lengths [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]

# Chain list of the changed layout in the base's form, each chain traced
# again from its scan input; the clock of each chain is the base's
set base_chains [read [open [file join [file dirname $::env(MASK_BASE_DB)] scan_chains.json]]]
set chain_clocks [dict create]
foreach {all chain clock} [regexp -all -inline {"chain": (\d+), "clock": "([^"]+)"} $base_chains] {
    dict set chain_clocks $chain $clock
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set chain_file [open $results_dir/scan_chains.json w]
set separator "\["
foreach chain [lsort -integer [dict keys $chain_clocks]] {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set order {}
    while {[set input [next_scan_input $net]] ne "" && [[$input getMTerm] getName] eq "SCD"} {
        lappend order [$input getInst]
        set net [[[$input getInst] findITerm Q] getNet]
    }
    if {$input eq ""} {
        error "chain $chain ends on no scan output after [llength $order] flops"
    }
    puts $chain_file "$separator\{\"chain\": $chain, \"clock\": [quoted [dict get $chain_clocks $chain]],"
    puts $chain_file "  \"scan_in\": [quoted "$scan_in_port\[$chain\]"], \"scan_out\": [quoted "$scan_out_port\[$chain\]"],"
    puts $chain_file "  \"length\": [llength $order], \"flops\": \["
    puts $chain_file "    [join [lmap inst $order {quoted [plain [$inst getName]]}] ",\n    "]\]\}"
    set separator ","
}
puts $chain_file "\]"
close $chain_file
puts $report "clk chains before: $before"
puts $report "clk chains after:  $after_lengths"

# Changed links: each new flop with the flops before and after it
puts $report "changed scan links, chain: before -> new -> after"
dict for {chain order} $chains {
    set index 0
    foreach inst $order {
        if {[is_new $inst]} {
            set previous [expr {$index == 0 ? "scan_in\[$chain\]" : [plain [[lindex $order $index-1] getName]]}]
            puts $report [format "%d: %s -> %s -> %s" $chain $previous [plain [$inst getName]] [plain [[lindex $order $index+1] getName]]]
        }
        incr index
    }
}

# Ties beside their pins
foreach name [mask_cells tie] {
    set tie [$block findInst $name]
    foreach output [$tie getITerms] {
        if {![$output isOutputSignal]} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [centre [$iterm getInst]] x y
                $tie setLocation $x $y
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Every start cell is locked, so only the new cells find free sites
set locked {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set wished [dict create]
foreach inst $new_cells {
    dict set wished [$inst getName] [centre $inst]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set furthest 0
foreach inst $new_cells {
    set furthest [expr {max($furthest, [distance [dict get $wished [$inst getName]] [centre $inst]])}]
}
puts $report [format "furthest legalization move of a new cell: %.1f um" [expr {$furthest / 1000.0}]]

puts $report "new cells placed: [llength $new_cells]"

# Record of the cells that this step adds
set list [open $results_dir/mask_place_cells.txt w]
dict for {name kind} $new_names {
    if {$kind in {buffer split}} {
        puts $list "added [list $name $kind]"
    }
}
close $list
close $report
puts "mask place: [llength $new_cells] new cells placed, $rechosen leaf inputs on nearer copies, chains $before -> $after_lengths"

save_stage mask_2_placed
