# ============================================================================
# check_spares.tcl : spare cells and branches of a placed or finished layout
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set check_db    [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set chain_file  [setting_from_env CHECK_CHAINS $results_dir/scan_chains.json]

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

proc finish {} {
    puts "check_spares: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# A short list of problems for a verdict line
proc listed {problems {none none}} {
    if {[llength $problems] == 0} {
        return $none
    }
    set text [string map {\\ ""} [join [lrange $problems 0 4] "; "]]
    if {[llength $problems] > 5} {
        append text "; [expr {[llength $problems] - 5}] more"
    }
    return $text
}

# ----------------------------------------------------------------------------
# Settings and database
# ----------------------------------------------------------------------------

set missing {}
foreach name {spare_groups spare_reach spare_flop spare_flops spare_gates spare_diode spare_tie
              spare_tie_fanout core_reset_unit ring_reset_unit instance_prefix bands} {
    if {![info exists $name]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    verdict "spare settings" 0 "the flow settings lack [join $missing {, }]"
    finish
}
if {![file exists $check_db]} {
    verdict "spare database" 0 "no database at $check_db"
    finish
}

read_db $check_db
set block [ord::get_db_block]

# A test case edits the design here to show that the check catches it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Role of each cell in its group, from the instance name, and its master
set roles {}
for {set index 0} {$index < $spare_flops} {incr index} {
    dict set roles flop$index $spare_flop
}
foreach {master count} $spare_gates {
    regexp {^[^_]+_(.+)_\d+$} $master -> base
    for {set index 0} {$index < $count} {incr index} {
        dict set roles ${base}_$index $master
    }
}
dict set roles diode $spare_diode

set groups {}
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d{3})_(.+)$} [$inst getName] -> group role]} {
        dict lappend groups $group $inst
        if {[regexp {^flop\d+$} $role]} {
            set kind flop
        } elseif {[regexp {^tie\d+$} $role]} {
            set kind tie
        } elseif {$role eq "diode"} {
            set kind diode
        } else {
            set kind gate
        }
        dict set spares $inst [list $group $role $kind]
    }
}
set groups [dict create {*}[lsort -stride 2 -index 0 $groups]]

proc spares_of {kinds} {
    set found {}
    dict for {inst entry} $::spares {
        if {[lindex $entry 2] in $kinds} {
            lappend found $inst
        }
    }
    return $found
}

set flops [spares_of flop]
set any_spares [expr {[dict size $spares] > 0}]


# Branch cells: each logic area's clock gate for its spare flops, with a
# tie-low on the gate's enable and a tie-high beside it, and the same for
# the ring group on ring_clk
set branch_gate_cell sg13g2_slgcp_1
set branch_high_cell sg13g2_tiehi

set branch_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_branch_(.+)_(gate|tielo|tiehi)$} [$inst getName] -> area role]} {
        dict set branch_cells $inst [list $area $role]
    }
}

proc branch_cell {area role} {
    set inst [[ord::get_db_block] findInst spare_branch_${area}_$role]
    return [expr {$inst eq "NULL" ? "" : $inst}]
}

proc branch_gates {} {
    set found {}
    dict for {inst entry} $::branch_cells {
        if {[lindex $entry 1] eq "gate"} {
            lappend found $inst
        }
    }
    return $found
}
# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A buffer or inverter has one signal input A and one output X or Y
set buffer_masters {}
proc is_buffer {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::buffer_masters $name]} {
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs [$mterm getName]
            }
        }
        dict set ::buffer_masters $name [expr {$inputs eq "A" && $outputs in {X Y}}]
    }
    return [dict get $::buffer_masters $name]
}

# The net before a pin and a run of buffers and inverters, the inverters
# counted, and the cell that ended the run (empty at a port or an open net)
proc trace_back {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list $net $inversions ""]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return [list $net $inversions $driver]
        }
        if {[$driver findITerm Y] ne "NULL"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $inversions ""]
}

proc port_of {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        return ""
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# The patch list writes names as the netlist has them, without escapes
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Whether a pin sits on a tie net of the given group
proc on_own_tie {iterm group} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [[$driver getMaster] getName] eq $::spare_tie
                  && [string match "spare_g${group}_tie*" [$driver getName]]}]
}

# Input pins on the net of an output pin
proc loads_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads {}
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            lappend loads $other
        }
    }
    return $loads
}

proc ports_on {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? {} : [lmap bterm [$net getBTerms] {$bterm getName}]}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}


# Input pins and ports behind a net, through buffers and inverters, and the
# count of buffers passed
proc loads_behind {net} {
    set loads {}
    set ports {}
    set buffers 0
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        lappend ports {*}[lmap bterm [$current getBTerms] {$bterm getName}]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                incr buffers
                lappend queue [[$inst getFirstOutput] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports $buffers]
}

proc distance {first second} {
    lassign [centre_of $first] x1 y1
    lassign [centre_of $second] x2 y2
    return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}
# ----------------------------------------------------------------------------
# Group count
# ----------------------------------------------------------------------------

set incomplete {}
dict for {group members} $groups {
    set counts {}
    set strangers {}
    foreach inst $members {
        set role [lindex [dict get $spares $inst] 1]
        set master [[$inst getMaster] getName]
        if {[regexp {^tie\d+$} $role] && $master eq $spare_tie} {
            dict incr counts tie
        } elseif {[dict exists $roles $role]} {
            dict incr counts $master
        } else {
            lappend strangers $role
        }
    }
    set wanted [dict create $spare_flop $spare_flops $spare_diode 1]
    foreach {master count} $spare_gates {
        dict incr wanted $master $count
    }
    dict for {master count} $wanted {
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$have != $count} {
            lappend incomplete "g$group has $have of $count $master"
        }
    }
    if {![dict exists $counts tie]} {
        lappend incomplete "g$group has no $spare_tie"
    }
    if {[llength $strangers] > 0} {
        lappend incomplete "g$group holds [join $strangers {, }]"
    }
}
verdict "spare groups" [expr {[dict size $groups] == $spare_groups && $spare_groups > 0 && [llength $incomplete] == 0}] \
    [format "%d groups of %d cells, %d expected; incomplete: %s" [dict size $groups] [dict size $spares] \
        $spare_groups [listed $incomplete]]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

set centres {}
dict for {group members} $groups {
    set boxes [lmap inst $members {$inst getBBox}]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centres [list $group [microns [expr {($x1 + $x2) / 2.0}]] [microns [expr {($y1 + $y2) / 2.0}]]]
}

# Logic cells, with fillers, decaps, taps, antenna diodes and spares left out
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}
            || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]
            || [string match *tap* $name] || $name eq $spare_diode || [string match spare_* [$inst getName]]
            || ![$inst isPlaced]} {
        continue
    }
    lappend logic [list {*}[centre_of $inst] $inst]
}

# Cells are taken in row order, so that the group nearest the last cell is
# mostly near the next one too. A cell within the reach of that group, and
# no farther from it than the farthest cell found so far, needs no search.
set farthest 0.0
set farthest_cell ""
set beyond 0
if {[llength $centres] > 0} {
    set recent [lindex $centres 0]
    foreach cell [lsort -real -index 1 [lsort -real -index 0 $logic]] {
        lassign $cell x y inst
        lassign $recent group gx gy
        if {hypot($x - $gx, $y - $gy) <= min($farthest, $spare_reach)} {
            continue
        }
        set nearest Inf
        foreach centre $centres {
            lassign $centre group gx gy
            if {abs($x - $gx) >= $nearest} {
                continue
            }
            set distance [expr {hypot($x - $gx, $y - $gy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set recent $centre
            }
        }
        if {$nearest > $spare_reach} {
            incr beyond
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [list $inst $x $y [lindex $recent 0]]
        }
    }
}
if {[llength $centres] == 0 || [llength $logic] == 0} {
    verdict "spare reach" 0 "[llength $centres] spare groups for [llength $logic] logic cells"
} elseif {$farthest_cell eq ""} {
    verdict "spare reach" 1 "every logic cell stands on a group centre"
} else {
    lassign $farthest_cell inst x y group
    verdict "spare reach" [expr {$beyond == 0}] \
        [format "farthest logic cell %s (%s at %.1f, %.1f um) is %.1f um from the centre of g%s, limit %.1f um; %d of %d cells beyond" \
            [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $x $y $farthest $group $spare_reach \
            $beyond [llength $logic]]
}

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

# Without a patch list no spare may be used and every branch is off. The
# placed database is checked before the patch is applied, with
# CHECK_PATCHED=0, and there every listed pin must still be on its former net.
set patch_file [setting_from_env PATCH_LIST ""]
set patched    [expr {[setting_from_env CHECK_PATCHED 1] ne "0"}]

set patch_rows {}
set problems {}
if {$patch_file eq ""} {
    set patch_text "no patch list, so no spare is used"
} elseif {![file readable $patch_file]} {
    set patch_text "0 rows read"
    lappend problems "no patch list at $patch_file"
} else {
    set file [open $patch_file]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
            continue
        }
        set fields [split $line ,]
        lassign $fields inst_name pin before after
        if {[llength $fields] != 4 || $inst_name eq "" || $pin eq "" || $after eq ""} {
            lappend problems "line $number unreadable: $line"
        } elseif {[dict exists $patch_rows $inst_name/$pin]} {
            lappend problems "line $number lists $inst_name/$pin again"
        } else {
            dict set patch_rows $inst_name/$pin [list $before $after]
        }
    }
    close $file
    if {[dict size $patch_rows] == 0} {
        lappend problems "$patch_file lists no connection"
    }
}

# A branch is turned on by one row that moves its gate's enable from the
# tie-low's net to the tie-high's. A row for the tie-high's output may stand
# beside it. No other pin of a branch may change.
set used {}
set enabled {}
set enable_rows 0
set matched 0
dict for {key row} $patch_rows {
    lassign $row before after
    regexp {^(.+)/([^/]+)$} $key -> inst_name pin
    if {[regexp {^spare_branch_(.+)_(gate|tielo|tiehi)$} $inst_name -> area role]} {
        if {$role eq "gate" && $pin eq "GATE"} {
            if {$before ne "spare_branch_${area}_off"} {
                lappend problems "$key moves from '$before', not from spare_branch_${area}_off"
            } else {
                incr enable_rows
                if {$patched} {
                    dict set enabled $area 1
                }
            }
        } elseif {!($role eq "tiehi" && $pin eq "L_HI")} {
            lappend problems "$key is no branch enable"
        }
    }
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        lappend problems "no instance $inst_name"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        lappend problems "$inst_name has no pin $pin"
        continue
    }
    if {$patched && [string match spare_* $inst_name]} {
        dict set used $inst_name 1
    }
    set want [expr {$patched ? $after : $before}]
    set have [net_name [$iterm getNet]]
    if {$have ne $want} {
        lappend problems [format "%s on %s, not on its %s net %s" $key [expr {$have eq "" ? "no net" : $have}] \
            [expr {$patched ? "new" : "former"}] [expr {$want eq "" ? "(open)" : $want}]]
        continue
    }
    incr matched
}
if {$patch_file ne "" && [file readable $patch_file]} {
    set patch_text [format "%d of %d rows of %s %s, with %d branch enable%s" $matched [dict size $patch_rows] \
        $patch_file [expr {$patched ? "applied" : "not applied yet, as expected before the patch"}] $enable_rows \
        [expr {$enable_rows == 1 ? "" : "s"}]]
}
verdict "spare patch list" [expr {[llength $problems] == 0}] "$patch_text; [listed $problems]"

# New net of a pin that the applied list rewires, or empty
proc listed_net {iterm} {
    set key [pin_name $iterm]
    if {!$::patched || ![dict exists $::patch_rows $key]} {
        return ""
    }
    return [lindex [dict get $::patch_rows $key] 1]
}
# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

# Every input of a gate and the diode, and each flop's D, on a tie net of
# its own group, except the pins that the list rewires
set problems [expr {$any_spares ? "" : [list "no spare cells"]}]
set tied 0
set tied_data 0
set rewired 0
foreach inst [spares_of {gate diode flop}] {
    lassign [dict get $spares $inst] group role kind
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {$kind eq "flop" && [$mterm getName] ne "D"} {
            continue
        }
        if {[listed_net $iterm] ne ""} {
            incr rewired
            continue
        }
        set pin "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "$pin open"
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getMaster] getName] ne $spare_tie
                || ![string match "spare_g${group}_tie*" [$driver getName]]} {
            lappend problems "$pin on [$net getName], not a tie of g$group"
            continue
        }
        incr tied
        if {$kind eq "flop"} {
            incr tied_data
        }
    }
}

set most_loads 0
foreach inst [spares_of tie] {
    lassign [dict get $spares $inst] group
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
        lappend problems "[$inst getName] drives nothing"
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {![string match "spare_g${group}_*" [[$iterm getInst] getName]] && [listed_net $iterm] ne [net_name $net]} {
            lappend problems "[$net getName] reaches [[$iterm getInst] getName]"
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend problems "[$net getName] reaches a port"
    }
    if {$loads > $spare_tie_fanout} {
        lappend problems "[$inst getName] drives $loads loads"
    }
    set most_loads [expr {max($most_loads, $loads)}]
}
verdict "spare ties" [expr {[llength $problems] == 0}] \
    [format "%d inputs on %d %s, D of %d flops tied low among them, %d rewired by the list, at most %d loads a tie (limit %d); %s" \
        $tied [llength [spares_of tie]] $spare_tie $tied_data $rewired $most_loads $spare_tie_fanout [listed $problems]]

# ----------------------------------------------------------------------------
# Open outputs
# ----------------------------------------------------------------------------

# Outputs that the list connects are held to its loads under Use below
set problems [expr {$any_spares ? "" : [list "no spare cells"]}]
set open 0
set connected 0
foreach inst [spares_of gate] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {[listed_net $iterm] ne ""} {
            incr connected
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        } else {
            incr open
        }
    }
}
verdict "spare outputs" [expr {[llength $problems] == 0}] \
    "$open gate outputs open, $connected connected by the list; otherwise connected: [listed $problems]"

# ----------------------------------------------------------------------------
# Use
# ----------------------------------------------------------------------------

# Loads behind a flop's Q. The scan path runs through buffers and inverters
# that are no spares to the next flop's SCD, or through a scan output gate to
# a scan output port. Any other load, also one behind such a buffer or gate,
# must have its row in the list.
proc q_strangers {iterm} {
    set strangers {}
    set queue [list [$iterm getNet] ""]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net behind]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set where [expr {$behind eq "" ? "" : " behind $behind"}]
        foreach bterm [$net getBTerms] {
            if {![string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend strangers "port [$bterm getName]$where"
            }
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [listed_net $load] eq [net_name $net]} {
                continue
            }
            set inst [$load getInst]
            set pin  [[$load getMTerm] getName]
            if {$pin eq "SCD"} {
                continue
            }
            if {$pin eq "A" && [string match "scan_out_gate_*" [$inst getName]]} {
                lappend queue [[$inst getFirstOutput] getNet] [plain [$inst getName]]
                continue
            }
            if {$pin eq "A" && [is_buffer $inst] && ![string match spare_* [$inst getName]]} {
                lappend queue [[$inst getFirstOutput] getNet] [plain [$inst getName]]
                continue
            }
            lappend strangers "[pin_name $load]$where"
        }
    }
    return $strangers
}

# Every spare input off its tie and every load on a spare output must have
# a row in the list
set problems {}
foreach inst [spares_of {gate diode flop}] {
    lassign [dict get $spares $inst] group role kind
    set name [plain [$inst getName]]
    set changes {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            if {($kind ne "flop" || $pin eq "D") && [listed_net $iterm] eq "" && ![on_own_tie $iterm $group]} {
                set net [net_name [$iterm getNet]]
                lappend changes "$pin on [expr {$net eq "" ? "no net" : $net}]"
            }
            continue
        }
        if {$kind eq "flop" && $pin eq "Q"} {
            set strangers [q_strangers $iterm]
        } else {
            set strangers {}
            foreach load [loads_of $iterm] {
                if {[listed_net $load] ne [net_name [$iterm getNet]]} {
                    lappend strangers [pin_name $load]
                }
            }
            foreach port [ports_on $iterm] {
                lappend strangers "port $port"
            }
        }
        if {[llength $strangers] > 0} {
            lappend changes "$pin driving [join $strangers {, }]"
        }
    }
    if {[llength $changes] == 0} {
        continue
    }
    if {[dict exists $used $name]} {
        lappend problems "$name not as listed ([join $changes {, }])"
    } else {
        lappend problems "$name used but not in the patch list ([join $changes {, }])"
    }
}
set used_names [lsort [dict keys $used]]
verdict "spare use" [expr {[llength $problems] == 0}] \
    [format "%d spares used by the list%s; %s" [llength $used_names] \
        [expr {[llength $used_names] ? " ([join $used_names {, }])" : ""}] [listed $problems]]
# ----------------------------------------------------------------------------
# Fixing
# ----------------------------------------------------------------------------

set problems [expr {$any_spares ? "" : [list "no spare cells"]}]
set untouchable 0
set fixed 0
dict for {inst entry} $spares {
    lassign $entry group role kind
    set master [[$inst getMaster] getName]
    if {$kind ne "flop"} {
        if {[$inst isDoNotTouch]} {
            incr untouchable
        } else {
            lappend problems "[$inst getName] not dont_touch"
        }
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        incr fixed
    } else {
        lappend problems "[$inst getName] [$inst getPlacementStatus]"
    }
    if {$kind eq "tie"} {
        set want $spare_tie
    } elseif {[dict exists $roles $role]} {
        set want [dict get $roles $role]
    } else {
        set want ""
    }
    if {$master ne $want} {
        lappend problems "[$inst getName] is $master"
    }
}

# Branch cells and their tie nets, the tie-high's only once the list uses it
set branch_nets 0
dict for {inst entry} $branch_cells {
    if {[$inst isDoNotTouch]} {
        incr untouchable
    } else {
        lappend problems "[$inst getName] not dont_touch"
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        incr fixed
    } else {
        lappend problems "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[lindex $entry 1] in {tielo tiehi} && [set net [[$inst getFirstOutput] getNet]] ne "NULL"} {
        if {[$net isDoNotTouch]} {
            incr branch_nets
        } else {
            lappend problems "net [$net getName] not dont_touch"
        }
    }
}
verdict "spare dont_touch" [expr {[llength $problems] == 0}] \
    [format "%d gates, diodes, ties and branch cells dont_touch with %d branch tie nets, %d of %d cells fixed, masters as named; %s" \
        $untouchable $branch_nets $fixed [expr {[dict size $spares] + [dict size $branch_cells]}] [listed $problems]]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Logic area of each group from its centre: the west strip, the east region
# or the band between a macro pair, numbered from the south (band0)
set macros    [column_macros]
set column_x1 Inf
set column_x2 -Inf
dict for {role inst} $macros {
    set box [$inst getBBox]
    set column_x1 [expr {min($column_x1, [microns [$box xMin]])}]
    set column_x2 [expr {max($column_x2, [microns [$box xMax]])}]
}
set band_names {}
set band_spans {}
set number 0
foreach {band lower upper} $bands {
    dict set band_names band$number $band
    lappend band_spans band$number [microns [[[dict get $macros $lower] getBBox] yMax]] \
        [microns [[[dict get $macros $upper] getBBox] yMin]]
    incr number
}

proc area_at {x y} {
    if {$x < $::column_x1} {
        return strip
    }
    if {$x > $::column_x2} {
        return east
    }
    foreach {area bottom top} $::band_spans {
        if {$y > $bottom && $y < $top} {
            return $area
        }
    }
    return ""
}

# The ring group is the one whose flops reach the ring branch, or ring_clk
# where there is no ring branch
set ring_gate   [branch_cell ring gate]
set flop_trace  {}
set ring_groups {}
foreach inst $flops {
    lassign [dict get $spares $inst] group
    set trace [trace_back [$inst findITerm CLK]]
    dict set flop_trace $inst $trace
    lassign $trace net inversions stop
    if {$ring_gate ne "" ? ($stop eq $ring_gate) : ($stop eq "" && [port_of $net] eq $ring_clock_port)} {
        dict incr ring_groups $group
    }
}

set problems {}
set area_groups {}
foreach centre $centres {
    lassign $centre group x y
    if {[dict exists $ring_groups $group]} {
        continue
    }
    set area [area_at $x $y]
    if {$area eq ""} {
        lappend problems [format "g%s at %.1f, %.1f um lies in no logic area" $group $x $y]
    } else {
        dict lappend area_groups $area $group
    }
}

# Branches that the areas and the ring group need, each as its name, gate
# and clock port
set served {}
set group_gate {}
dict for {area members} $area_groups {
    set gate [branch_cell $area gate]
    if {$gate eq ""} {
        set title [expr {[dict exists $band_names $area] ? "[dict get $band_names $area], " : ""}]
        lappend problems "no branch gate for $area ($title[llength $members] groups)"
        continue
    }
    lappend served $area $gate $core_clock_port
    foreach group $members {
        dict set group_gate $group $gate
    }
}
if {[dict size $ring_groups] > 0} {
    if {$ring_gate eq ""} {
        lappend problems "no branch gate for the ring group"
    } else {
        lappend served ring $ring_gate $ring_clock_port
        foreach group [dict keys $ring_groups] {
            dict set group_gate $group $ring_gate
        }
    }
}
foreach gate [branch_gates] {
    if {$gate ni $served} {
        lappend problems "[$gate getName] serves no logic area"
    }
}

# Gate pins and the sinks behind each gate
set gate_port {}
set sinks 0
set tree_buffers 0
foreach {branch gate port} $served {
    set name [$gate getName]
    if {[[$gate getMaster] getName] ne $branch_gate_cell} {
        lappend problems "$name is [[$gate getMaster] getName]"
        continue
    }
    foreach {pin want} [list CLK $port SCE $scan_enable_port] {
        lassign [trace_back [$gate findITerm $pin]] net inversions stop
        set source [port_of $net]
        if {$stop ne ""} {
            lappend problems "$name/$pin behind [[$stop getMaster] getName] [plain [$stop getName]]"
        } elseif {$source ne $want || $inversions % 2} {
            lappend problems "$name/$pin from '$source'[expr {$inversions % 2 ? " inverted" : ""}], not $want"
        } elseif {$pin eq "CLK"} {
            dict set gate_port $gate $port
        }
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        lappend problems "$name/GCLK open"
        continue
    }
    if {[net_name $net] ne "spare_branch_${branch}_clk"} {
        lappend problems "$name/GCLK on [net_name $net], not spare_branch_${branch}_clk"
    }
    lassign [loads_behind $net] loads ports buffers
    incr tree_buffers $buffers
    set count 0
    foreach load $loads {
        set inst [$load getInst]
        if {[dict exists $spares $inst] && [lindex [dict get $spares $inst] 2] eq "flop"
                && [[$load getMTerm] getName] eq "CLK"} {
            incr count
        } else {
            lappend problems "$name clocks [pin_name $load]"
        }
    }
    foreach port $ports {
        lappend problems "$name reaches port $port"
    }
    if {$count == 0} {
        lappend problems "$name clocks no spare flop"
    }
    incr sinks $count
}
verdict "spare branches" [expr {[llength $problems] == 0}] \
    [format "%d branches for %d logic areas and the ring group, gates on their clock and %s, %d spare flops behind them through %d buffers; %s" \
        [expr {[llength $served] / 3}] [dict size $area_groups] $scan_enable_port $sinks $tree_buffers [listed $problems]]

# ----------------------------------------------------------------------------
# Branch ties
# ----------------------------------------------------------------------------

# Each gate's enable sits alone on the net of its own tie-low. The tie-high
# stands beside it with its output open, until a row of the list moves the
# enable onto it. Both ties stay near the gate, so that the move is a short
# branch on the lower metals.
set branch_tie_reach 20.0

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

set problems [expr {[llength $served] ? "" : [list "no branches"]}]
set off_count 0
foreach {branch gate port} $served {
    set name  [$gate getName]
    set on    [dict exists $enabled $branch]
    set low   [branch_cell $branch tielo]
    set high  [branch_cell $branch tiehi]
    set off   spare_branch_${branch}_off
    set enable [[$gate findITerm GATE] getNet]

    foreach {tie master} [list $low $spare_tie $high $branch_high_cell] {
        if {$tie eq ""} {
            lappend problems "$name has no [expr {$master eq $spare_tie ? "tie-low" : "tie-high"}]"
        } elseif {[[$tie getMaster] getName] ne $master} {
            lappend problems "[$tie getName] is [[$tie getMaster] getName]"
        } elseif {[distance $tie $gate] > $branch_tie_reach} {
            lappend problems [format "%s stands %.1f um from its gate" [$tie getName] [distance $tie $gate]]
        }
    }
    if {$low ne ""} {
        set net [[$low getFirstOutput] getNet]
        if {$net eq "NULL" || [net_name $net] ne $off} {
            lappend problems "[$low getName] drives [expr {$net eq "NULL" ? "nothing" : [net_name $net]}], not $off"
        } elseif {[input_count $net] != ($on ? 0 : 1) || [llength [$net getBTerms]] > 0} {
            lappend problems "$off has [input_count $net] loads and [llength [$net getBTerms]] ports"
        }
    }
    if {$high ne "" && !$on} {
        set net [[$high getFirstOutput] getNet]
        if {$net ne "NULL" && ([input_count $net] > 0 || [llength [$net getBTerms]] > 0)} {
            lappend problems "[$high getName] drives [net_name $net], and no row of the list turns the branch on"
        }
    }

    if {$enable eq "NULL"} {
        lappend problems "$name/GATE open"
    } elseif {$on} {
        if {$high eq "" || [driver_of $enable] ne $high} {
            lappend problems "$name/GATE on [net_name $enable], not on the net of spare_branch_${branch}_tiehi"
        } elseif {[input_count $enable] != 1 || [llength [$enable getBTerms]] > 0} {
            lappend problems "[net_name $enable] has [input_count $enable] loads and [llength [$enable getBTerms]] ports"
        }
    } elseif {$high ne "" && [driver_of $enable] eq $high} {
        lappend problems "$name/GATE on [net_name $enable] of [$high getName], which the patch list does not turn on"
    } elseif {[net_name $enable] ne $off || $low eq "" || [driver_of $enable] ne $low} {
        lappend problems "$name/GATE on [net_name $enable], not on $off"
    } else {
        incr off_count
    }
}
verdict "spare branch ties" [expr {[llength $problems] == 0}] \
    [format "%d branches off on their own tie-low, %d turned on by the list, ties within %.1f um of their gate; %s" \
        $off_count [dict size $enabled] $branch_tie_reach [listed $problems]]

# ----------------------------------------------------------------------------
# Flop clock
# ----------------------------------------------------------------------------

# Each spare flop's clock runs back through buffers and inverters to the
# branch gate of its own area, or of the ring group
set problems [expr {[llength $flops] ? "" : [list "no spare flops"]}]
set flop_clock {}
set clock_counts [dict create $core_clock_port 0 $ring_clock_port 0]
foreach inst $flops {
    lassign [dict get $spares $inst] group
    lassign [dict get $flop_trace $inst] net inversions stop
    set name [plain [$inst getName]]
    set want [expr {[dict exists $group_gate $group] ? [dict get $group_gate $group] : ""}]
    set want_name [expr {$want eq "" ? "a branch gate" : [$want getName]}]
    if {$stop eq ""} {
        set port [port_of $net]
        if {$port in [list $core_clock_port $ring_clock_port]} {
            dict set flop_clock $inst $port
        }
        lappend problems "$name on [expr {$port eq "" ? "no clock" : $port}] without $want_name"
        continue
    }
    if {[dict exists $gate_port $stop]} {
        dict set flop_clock $inst [dict get $gate_port $stop]
    }
    if {$stop ne $want} {
        lappend problems "$name behind [[$stop getMaster] getName] [plain [$stop getName]], not $want_name"
    } elseif {$inversions % 2} {
        lappend problems "$name clock inverted"
    } elseif {[dict exists $flop_clock $inst]} {
        dict incr clock_counts [dict get $flop_clock $inst]
    }
}
set ring_group none
if {[dict size $ring_groups] != 1 || [lindex [dict values $ring_groups] 0] != $spare_flops} {
    lappend problems "ring group flops by group: [expr {[dict size $ring_groups] ? $ring_groups : "none"}]"
} else {
    set ring_group g[lindex [dict keys $ring_groups] 0]
}
verdict "spare flop clock" [expr {[llength $problems] == 0}] \
    [format "%d flops behind the area branches of %s, %d behind the ring branch of %s (%s); %s" \
        [dict get $clock_counts $core_clock_port] $core_clock_port [dict get $clock_counts $ring_clock_port] \
        $ring_clock_port $ring_group [listed $problems]]
# ----------------------------------------------------------------------------
# Flop reset
# ----------------------------------------------------------------------------

# Each reset is the output of the scan mode multiplexer behind its
# synchronizer's second stage. Repair may put buffers between the two.
proc reset_net {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        set path [unit_path $inst]
        if {$path ne "$unit.sync" && ![string match "$unit.sync\$*" $path]} {
            continue
        }
        if {[set output [$inst findITerm Q]] eq "NULL" || [set net [$output getNet]] eq "NULL"} {
            return ""
        }
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "A0" && [set output [$load findITerm X]] ne "NULL"} {
                    return [$output getNet]
                }
                if {$pin eq "A" && [string match sg13g2_buf_* [[$load getMaster] getName]]
                        && [set output [$load findITerm X]] ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return ""
}

set problems [expr {[llength $flops] ? "" : [list "no spare flops"]}]
set reset_nets [dict create $core_clock_port [reset_net $core_reset_unit] $ring_clock_port [reset_net $ring_reset_unit]]
dict for {port net} $reset_nets {
    if {$net eq "" || $net eq "NULL"} {
        lappend problems "no reset multiplexer behind the synchronizer of $port"
    }
}
set on_reset 0
foreach inst $flops {
    set port [expr {[dict exists $flop_clock $inst] ? [dict get $flop_clock $inst] : $core_clock_port}]
    set want [dict get $reset_nets $port]
    lassign [trace_back [$inst findITerm RESET_B]] net inversions stop
    if {$want eq "" || $want eq "NULL"} {
        continue
    }
    if {$net eq "NULL"} {
        lappend problems "[$inst getName] reset open"
    } elseif {[$net getName] ne [$want getName] || $inversions % 2} {
        lappend problems "[$inst getName] reset from [$net getName], not [$want getName]"
    } else {
        incr on_reset
    }
}
verdict "spare flop reset" [expr {[llength $problems] == 0}] \
    [format "%d of %d flops on the reset of their clock (%s for %s, %s for %s); %s" $on_reset [llength $flops] \
        $core_reset_unit $core_clock_port $ring_reset_unit $ring_clock_port [listed $problems]]

# ----------------------------------------------------------------------------
# Used flops
# ----------------------------------------------------------------------------

# A flop taken by the list must run on the core clock and reset, because
# the registers it serves do, and the same list must turn its branch on
set problems {}
set reports {}
set core_reset [dict get $reset_nets $core_clock_port]
foreach inst $flops {
    set name [plain [$inst getName]]
    if {![dict exists $used $name]} {
        continue
    }
    set port [expr {[dict exists $flop_clock $inst] ? [dict get $flop_clock $inst] : "no clock port"}]
    lassign [trace_back [$inst findITerm RESET_B]] net inversions stop
    set reset [net_name $net]
    set core [expr {$core_reset ni {"" NULL} && $reset eq [net_name $core_reset] && $inversions % 2 == 0}]
    set gate [lindex [dict get $flop_trace $inst] 2]
    set branch [expr {[dict exists $branch_cells $gate] ? [lindex [dict get $branch_cells $gate] 0] : ""}]
    set on [expr {$branch ne "" && [dict exists $enabled $branch]}]
    lappend reports [format "%s clock %s from %s behind %s (%s), reset %s%s" $name [net_name [[$inst findITerm CLK] getNet]] \
        $port [expr {$branch eq "" ? "no branch" : [$gate getName]}] [expr {$on ? "on" : "off"}] \
        [expr {$reset eq "" ? "open" : $reset}] [expr {$core ? " of $core_reset_unit" : ""}]]
    if {!$on} {
        lappend problems "$name used with [expr {$branch eq "" ? "no branch" : "its branch [$gate getName] off"}]"
    }
    if {$port ne $core_clock_port} {
        lappend problems "$name on $port, not $core_clock_port"
    }
    if {!$core} {
        lappend problems "$name reset not from $core_reset_unit"
    }
}
verdict "spare used flops" [expr {[llength $problems] == 0}] \
    "[expr {[llength $reports] ? [join $reports {; }] : {no spare flop used}}]; [listed $problems]"

# ----------------------------------------------------------------------------
# Flop scan
# ----------------------------------------------------------------------------

# Chain and clock of each spare flop in the list written at stitching
set problems [expr {[llength $flops] ? "" : [list "no spare flops"]}]
set listed_chains {}
if {![file exists $chain_file]} {
    lappend problems "no chain list at $chain_file"
} else {
    set file [open $chain_file]
    set text [read $file]
    close $file
    foreach entry [lrange [split [string map [list "\{\"chain\":" \x01] $text] \x01] 1 end] {
        if {![regexp {^\s*(\d+),\s*"clock":\s*"([^"]*)"} $entry -> chain clock]} {
            continue
        }
        foreach {match name} [regexp -all -inline {"(spare_g\d{3}_[^"]*)"} $entry] {
            dict set listed_chains $name [list $chain $clock]
        }
    }
}

# The next scan input after a net, through buffers and inverters, or a
# scan output gate or port
proc next_scan_input {net} {
    set queue [list $net 0]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current inverted]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                return [list [$bterm getName] $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list [$inst getName] $inverted]
            }
            if {$pin eq "A" && [string match "scan_out_gate_*" [$inst getName]]} {
                return [list [$inst getName] $inverted]
            }
            if {$pin eq "A" && [is_buffer $inst]} {
                set output [$inst getFirstOutput]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {[[$output getMTerm] getName] eq "Y" ? !$inverted : $inverted}]
                }
            }
        }
    }
    return {}
}

set linked 0
foreach inst $flops {
    set name [$inst getName]
    set port [expr {[dict exists $flop_clock $inst] ? [dict get $flop_clock $inst] : ""}]

    lassign [trace_back [$inst findITerm SCE]] net inversions stop
    if {[port_of $net] ne $scan_enable_port || $stop ne "" || $inversions % 2} {
        lappend problems "$name SCE not from $scan_enable_port"
    }

    if {![dict exists $listed_chains $name]} {
        lappend problems "$name in no chain"
    } else {
        lassign [dict get $listed_chains $name] chain clock
        set want_clock [expr {$chain == $scan_chain_ring ? $ring_clock_port : $core_clock_port}]
        if {($chain >= $scan_chains_core && $chain != $scan_chain_ring) || $clock ne $want_clock || $clock ne $port} {
            lappend problems "$name on [expr {$port eq "" ? "no clock" : $port}] in chain $chain of $clock"
        }
    }

    lassign [trace_back [$inst findITerm SCD]] net inversions stop
    set source [port_of $net]
    if {$stop ne ""} {
        set output [$stop findITerm Q]
        set good [expr {[$stop findITerm CLK] ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"
                        && [[$output getNet] getName] eq [$net getName]}]
    } else {
        set good [string match "$scan_in_port\\\[*" $source]
    }
    set good [expr {$good && $inversions % 2 == 0}]
    if {!$good} {
        lappend problems "$name SCD from [expr {$stop ne "" ? [$stop getName] : ($source ne "" ? $source : "nothing")}]"
    }

    set next [next_scan_input [[$inst findITerm Q] getNet]]
    if {[$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
        lappend problems "$name Q open"
    } elseif {$next eq "" || [lindex $next 1]} {
        lappend problems "$name Q reaches no scan input"
    } else {
        incr linked
    }
}
verdict "spare flop scan" [expr {[llength $problems] == 0}] \
    [format "%d of %d flops linked, SCE on %s, each in a chain of its clock; %s" $linked [llength $flops] \
        $scan_enable_port [listed $problems]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

finish
