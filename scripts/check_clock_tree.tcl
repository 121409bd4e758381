# ============================================================================
# check_clock_tree.tcl : insertion delay, skew and macro lead per corner
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set corner       [setting_from_env CHECK_CORNER slow]
set mode         [setting_from_env CHECK_MODE func]
set check_db     [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set nominal_spef $results_dir/${design_name}_final.spef
set spef_file    [setting_from_env CHECK_SPEF $results_dir/${design_name}_final_$corner.spef]
set capacitance  [setting_from_env CHECK_CAPACITANCE ""]
set work_dir     [setting_from_env CHECK_WORK $project_dir/build/checks]
set sdc_file     [setting_from_env CHECK_SDC ""]

set insertion_limit 3.0
set skew_limit      0.6
set lead_corner     slow

# Macro lead rule of each design. rxbf8 keeps the lead over the mean of the
# registers that exchange data with the macro (Specification, section 9.1).
# rxbf at 6.25 ns is held to the lead as the timer sees it: the macro's late
# arrival against its read registers' early arrival after reconvergence
# credit, at least the floor for the read path and at most the smaller of
# the ceiling and what the macro's own input setup allows (section 16).
switch $design_name {
    rxbf8 {
        set lead_rule    mean
        set lead_limit   0.2
    }
    rxbf {
        set lead_rule    timed
        set lead_floor   0.05
        set lead_ceiling 0.25
        set lead_mode    func
    }
    default {
        puts "FAIL macro lead: no lead rule for design '$design_name'"
        exit 1
    }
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

proc give_up {name detail} {
    verdict $name 0 $detail
    puts "check_clock_tree $::corner $::mode: stopped, $::passed passed, $::failed failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Parasitics of the corner
# ----------------------------------------------------------------------------

proc capacitance_unit {path} {
    set file [open $path r]
    set unit ""
    while {[gets $file line] >= 0 && ![regexp {^\*(D_NET|NAME_MAP|PORTS)} $line]} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value scale]} {
            set unit [list $value [string toupper $scale]]
            break
        }
    }
    close $file
    return $unit
}

foreach path [list $nominal_spef $spef_file] {
    if {![file readable $path]} {
        give_up "parasitics" "no SPEF at $path for the $corner corner"
    }
}
if {![string is double -strict $capacitance]} {
    give_up "parasitics" "no capacitance factor given for the $corner corner (CHECK_CAPACITANCE '$capacitance')"
}

# A corner file left from an earlier layout would time that layout's wires
if {[file mtime $spef_file] < [file mtime $nominal_spef]} {
    give_up "parasitics" "$spef_file is older than the extraction $nominal_spef"
}

lassign [capacitance_unit $nominal_spef] nominal_value nominal_scale
lassign [capacitance_unit $spef_file] corner_value corner_scale
if {![string is double -strict $nominal_value] || ![string is double -strict $corner_value]
        || $nominal_scale ne $corner_scale} {
    give_up "parasitics" "cannot compare the capacitance units of $nominal_spef and $spef_file"
}
set ratio [expr {$corner_value / $nominal_value}]
verdict "parasitics" [expr {abs($ratio - $capacitance) < 1e-6}] \
    [format "%s, capacitance x %.4g of the nominal extraction, x %.4g expected" $spef_file $ratio $capacitance]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Several corners loaded in one session mix their arrivals, so each corner
# is read in a session of its own
set views {}
foreach {name cell_suffix sram_suffix} $corners {
    if {$name eq $corner} {
        set views [list [glob $kit_dir/*_$cell_suffix.lib] $sram_dir/lib/${sram_master}_$sram_suffix.lib]
    }
}
if {[llength $views] == 0} {
    give_up "corner" "unknown corner '$corner'"
}
if {![file readable $sdc_file]} {
    give_up "constraints" "no constraints of $mode mode at '$sdc_file' (CHECK_SDC)"
}

read_db $check_db
foreach view $views {
    read_liberty $view
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

file mkdir $work_dir
set annotation $work_dir/annotation_${corner}_$mode.txt
report_parasitic_annotation -report_unannotated > $annotation
set report [read [open $annotation]]
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    give_up "annotation" "cannot read the parasitic annotation report $annotation"
}

# An output left open, as on the spare gates, has no wire to annotate, and
# neither has a driver whose net has no load left, as a spare tie whose
# inputs a metal-only change took. Every other driver in the list counts,
# and so does a name that cannot be found.
set unannotated 0
set open_outputs 0
set section ""
foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
        continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    set loads -1
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || $loads == 0)} {
        incr open_outputs
    } else {
        incr unannotated
    }
}
if {$unannotated + $open_outputs != $listed} {
    give_up "annotation" "the report lists $listed unannotated drivers, [expr {$unannotated + $open_outputs}] read"
}
verdict "annotation" [expr {$unannotated == 0 && $partial == 0}] \
    "$unannotated drivers without parasitics and $partial in part, $open_outputs open outputs left out"

# A test case edits the design here to show that the checks catch it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register clock pin, those behind clock gates included, and every
# macro clock pin, with its rising arrival from the clock port under the
# late and the early derate
set origins {}
foreach clock [all_clocks] {
    set port [get_property $clock sources]
    dict set origins [get_full_name $clock] \
        [list [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]]
}

# The spare flops stand behind branch gates whose enable is tied low, so in
# func they take no clock at all. Each must be one whose branch is off; in
# shift the test enable opens the branch and every flop is clocked.
proc branch_off {pin} {
    set net [[[ord::get_db_block] findITerm [string map {\\ ""} [get_full_name $pin]]] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set enable [[$driver findITerm GATE] getNet]
            if {![string match spare_branch_*_gate [$driver getName]] || $enable eq "NULL"} {
                return 0
            }
            foreach iterm [$enable getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm L_LO] ne "NULL"} {
                    return 1
                }
            }
            return 0
        }
        if {[$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set sinks     {}
set registers {}
set macros    {}
set stopped   0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name   [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] == 0 && $mode eq "func" && [branch_off $pin]} {
        incr stopped
        continue
    }
    if {[llength $clocks] != 1} {
        give_up "sinks" "$name is clocked by '$clocks', not by one clock"
    }
    set clock  [lindex $clocks 0]
    set late   [get_property $pin arrival_max_rise]
    set early  [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
            || $early <= 0 || $late > 100} {
        give_up "sinks" "$name has no propagated clock arrival (late '$late', early '$early')"
    }
    lassign [dict get $origins $clock] port_late port_early
    set late   [expr {$late - $port_late}]
    set early  [expr {$early - $port_early}]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind   [expr {$master eq $sram_master ? "macro" : "flop"}]
    dict lappend sinks $clock [list $name $kind $late $early]
    if {$kind eq "macro"} {
        lappend macros [list $cell $pin $clock $late]
    } else {
        dict set registers [get_full_name $cell] [list $clock $late $early $pin]
    }
}

# The timer must see every flop of the database and all ten macros
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        incr flops
    }
}
set core_macros [lsearch -all -exact -index 2 $macros $core_clock_port]
verdict "sinks" [expr {[dict size $registers] + $stopped == $flops && [llength $macros] == 10
                       && [llength $core_macros] == 10}] \
    "[dict size $registers] of $flops flops clocked and $stopped stopped behind spare branches that are off,\
     [llength $macros] of 10 macros clocked, [llength $core_macros] of them by $core_clock_port"

foreach clock [list $core_clock_port $ring_clock_port] {
    if {![dict exists $sinks $clock]} {
        give_up "sinks" "no sink is clocked by $clock"
    }
}

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc macro_pins {cell clock_pin} {
    set inputs  {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
            continue
        }
        switch [get_property $pin direction] {
            input  {lappend inputs $pin}
            output {lappend outputs $pin}
        }
    }
    return [list $inputs $outputs]
}

# Clock path of a sink from the clock port down, through buffers, inverters
# and clock gates: one entry per driver pin, with the inversions below it
proc clock_path {pin} {
    set path     {}
    set inverted 0
    set net      [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$net ne "" && $depth < 64} {incr depth} {
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} {
            return [linsert $path 0 [list $port $inverted]]
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set path [linsert $path 0 [list $driver $inverted]]
        if {[string match */Y [get_full_name $driver]]} {
            set inverted [expr {!$inverted}]
        }
        set input ""
        foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $driver]] {
            if {[regexp {/(CLK|A)$} [get_full_name $candidate]]} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            break
        }
        set net [get_nets -quiet -of_objects $input]
    }
    return {}
}

# Late less early arrival at the last pin that two clock paths share, the
# credit that the timer gives back on a path between the two sinks
proc reconvergence_credit {launch_path capture_path} {
    set common ""
    foreach launch $launch_path capture $capture_path {
        if {$launch eq "" || $capture eq ""
                || [get_full_name [lindex $launch 0]] ne [get_full_name [lindex $capture 0]]} {
            break
        }
        set common $launch
    }
    if {$common eq ""} {
        return 0.0
    }
    lassign $common object inverted
    set edge [expr {$inverted ? "fall" : "rise"}]
    return [expr {[get_property $object arrival_max_$edge] - [get_property $object arrival_min_$edge]}]
}

set leads {}
if {$lead_rule eq "mean"} {

    # Each macro is set against the registers that launch its address, data
    # and enables and those that capture its read data, not against the
    # whole tree
    puts [format "%-58s %8s %6s %8s %8s %8s %8s" "macro clock pin" arrival regs "reg min" "reg mean" "reg max" lead]
    foreach macro $macros {
        lassign $macro cell clock_pin clock late
        lassign [macro_pins $cell $clock_pin] inputs outputs

        set partners {}
        foreach other [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                              [get_fanout -from $outputs -endpoints_only -only_cells]] {
            set name [get_full_name $other]
            if {[dict exists $registers $name]} {
                dict set partners $name [dict get $registers $name]
            }
        }
        set arrivals {}
        set foreign  0
        dict for {name entry} $partners {
            lassign $entry partner_clock partner_late
            if {$partner_clock eq $clock} {
                lappend arrivals $partner_late
            } else {
                incr foreign
            }
        }
        set name [get_full_name $clock_pin]
        if {[llength $arrivals] == 0 || $foreign > 0} {
            give_up "macro lead" "$name exchanges data with [llength $arrivals] registers on $clock\
                                  and $foreign on other clocks"
        }

        set lead [expr {[mean $arrivals] - $late}]
        dict lappend leads $clock $lead
        puts [format "%-58s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $name $late [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] $lead]
    }

} else {

    # Each macro against the registers that capture its read data. A
    # register's lead is its early clock arrival plus the credit at the
    # last pin that its clock path shares with the macro's, less the
    # macro's late arrival, and the macro's lead is the least of these.
    set timed {}
    foreach macro $macros {
        lassign $macro cell clock_pin clock late
        lassign [macro_pins $cell $clock_pin] inputs outputs
        set name  [get_full_name $clock_pin]
        set role  [macro_role $name]

        lassign [dict get $origins $clock] port_late port_early
        set macro_path [clock_path $clock_pin]
        if {[llength $macro_path] == 0} {
            give_up "macro lead" "cannot trace the clock of $name to its port"
        }
        set reads    0
        set earliest ""
        set best     ""
        foreach other [get_fanout -from $outputs -endpoints_only -only_cells] {
            set register [get_full_name $other]
            if {![dict exists $registers $register]} {
                continue
            }
            lassign [dict get $registers $register] read_clock read_late read_early read_pin
            if {$read_clock ne $clock} {
                give_up "macro lead" "$name is read by $register on $read_clock"
            }
            set read_path [clock_path $read_pin]
            if {[llength $read_path] == 0} {
                give_up "macro lead" "cannot trace the clock of $register to its port"
            }
            set credit [reconvergence_credit $macro_path $read_path]
            set lead   [expr {$read_early + $credit - $late + $port_early - $port_late}]
            incr reads
            if {$earliest eq "" || $read_early < $earliest} {
                set earliest $read_early
            }
            if {$best eq "" || $lead < [lindex $best 0]} {
                set best [list $lead $read_early $credit $other]
            }
        }
        if {$reads == 0} {
            give_up "macro lead" "no register on $clock captures the read data of $name"
        }
        lassign $best lead read_early credit reader

        # Worst setup slack at the pins that the macro captures on its own
        # clock edge, which the lead takes from
        set slack ""
        foreach pin $inputs {
            if {![regexp {/(A_DIN|A_ADDR|A_WEN|A_MEN)(\[\d+\])?$} [get_full_name $pin]]} {
                continue
            }
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        if {$slack eq ""} {
            give_up "macro lead" "no setup check at the inputs of $name"
        }
        set ceiling [expr {min($lead_ceiling, $lead + $slack)}]

        set state ok
        if {$lead < $lead_floor} {
            set state low
        } elseif {$lead > $lead_ceiling} {
            set state high
        } elseif {$slack < 0} {
            set state setup
        }
        dict lappend leads $clock $lead
        lappend timed [list $role $name $late $reads $earliest $read_early $credit $lead $slack $ceiling $state $cell $reader]
    }

    # The path of the macro with the least lead, for comparison with the
    # timer's own credit
    set least [lindex [lsort -real -index 7 $timed] 0]
    report_checks -path_delay max -from [lindex $least 11] -to [lindex $least 12] -format full_clock_expanded -digits 4 \
        > $work_dir/lead_path_${corner}_$mode.txt

    puts [format "timed lead of each macro at %s in %s mode, ns from the clock port" $corner $mode]
    puts [format "%-16s %8s %6s %9s %9s %7s %7s %8s %8s  %s" \
        macro arrival reads earliest "read early" credit lead "input" ceiling verdict]
    foreach entry [lsort -dictionary -index 0 $timed] {
        lassign $entry role name late reads earliest read_early credit lead slack ceiling state
        puts [format "%-16s %8.3f %6d %9.3f %9.3f %7.3f %7.3f %8.3f %8.3f  %s" \
            $role $late $reads $earliest $read_early $credit $lead $slack $ceiling $state]
    }
    puts ""
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc column {entries index {kind *}} {
    set values {}
    foreach entry $entries {
        if {[string match $kind [lindex $entry 1]]} {
            lappend values [lindex $entry $index]
        }
    }
    return $values
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# One row per clock, ns from the clock port on rising edges; make collects
# the rows of every corner and mode into one table
if {$lead_rule eq "mean"} {
    puts [format "limits: insertion %.1f, skew %.1f, macro lead %.1f at the %s corner" \
        $insertion_limit $skew_limit $lead_limit $lead_corner]
} else {
    puts [format "limits: insertion %.1f, skew %.1f, macro lead as timed %.2f to %.2f at the %s corner in %s mode" \
        $insertion_limit $skew_limit $lead_floor $lead_ceiling $lead_corner $lead_mode]
}
puts [format "%-8s %-6s %-9s %6s %6s %9s %9s %10s %10s %9s %9s" \
    corner mode clock flops macros earliest insertion "skew late" "skew early" "lead min" "lead max"]
set figures {}
foreach clock [list $core_clock_port $ring_clock_port] {
    set entries [dict get $sinks $clock]
    set late    [column $entries 2]
    set early   [column $entries 3]
    set row [format "%-8s %-6s %-9s %6d %6d %9.3f %9.3f %10.3f %10.3f" $corner $mode $clock \
        [llength [column $entries 2 flop]] [llength [column $entries 2 macro]] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [spread $late] [spread $early]]
    if {[dict exists $leads $clock]} {
        set clock_leads [dict get $leads $clock]
        append row [format " %9.3f %9.3f" [tcl::mathfunc::min {*}$clock_leads] [tcl::mathfunc::max {*}$clock_leads]]
    } else {
        append row [format " %9s %9s" - -]
    }
    puts $row
    dict set figures $clock [list [tcl::mathfunc::max {*}$late] [spread $late] [spread $early]]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The tree's limits hold for ring_clk as for clk, at every corner and mode
foreach clock [list $core_clock_port $ring_clock_port] {
    lassign [dict get $figures $clock] insertion skew_late skew_early
    verdict "$clock insertion delay" [expr {$insertion <= $insertion_limit}] \
        [format "%.3f ns, at most %.1f" $insertion $insertion_limit]
    verdict "$clock skew" [expr {$skew_late <= $skew_limit && $skew_early <= $skew_limit}] \
        [format "%.3f ns late and %.3f ns early over every sink, at most %.1f" \
            $skew_late $skew_early $skew_limit]
}

set core_leads [dict get $leads $core_clock_port]
if {$lead_rule eq "mean"} {
    set lead_detail [format "macros clocked %.3f to %.3f ns ahead of their registers' mean" \
        [tcl::mathfunc::min {*}$core_leads] [tcl::mathfunc::max {*}$core_leads]]
    if {$corner eq $lead_corner} {
        verdict "$core_clock_port macro lead" [expr {[tcl::mathfunc::max {*}$core_leads] <= $lead_limit}] \
            [format "%s, at most %.1f" $lead_detail $lead_limit]
    } else {
        puts "macro lead: $lead_detail, limited at the $lead_corner corner only"
    }
} else {
    set lead_detail [format "macros clocked %.3f to %.3f ns ahead of their read registers as timed" \
        [tcl::mathfunc::min {*}$core_leads] [tcl::mathfunc::max {*}$core_leads]]
    set misses {}
    foreach entry $timed {
        lassign $entry role name late reads earliest read_early credit lead slack ceiling state
        switch $state {
            low   {lappend misses [format "%s %.3f below %.2f" $role $lead $lead_floor]}
            high  {lappend misses [format "%s %.3f above %.2f" $role $lead $lead_ceiling]}
            setup {lappend misses [format "%s %.3f with input setup slack %.3f" $role $lead $slack]}
        }
    }
    if {$corner eq $lead_corner && $mode eq $lead_mode} {
        verdict "$core_clock_port macro lead" [expr {[llength $misses] == 0}] \
            [format "%s, at least %.2f and at most the smaller of %.2f and each macro's input setup; outside: %s" \
                $lead_detail $lead_floor $lead_ceiling [expr {[llength $misses] ? [join $misses ", "] : "none"}]]
    } else {
        puts "macro lead: $lead_detail, limited at the $lead_corner corner in $lead_mode mode only"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_clock_tree $corner $mode: $passed passed, $failed failed"
exit [expr {$failed > 0}]
