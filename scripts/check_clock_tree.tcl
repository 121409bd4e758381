# ============================================================================
# check_clock_tree.tcl : insertion delay, skew and macro lead of clk
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set corner     [setting_from_env CHECK_CORNER slow]
set mode       [setting_from_env CHECK_MODE func]
set check_db   [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set spef_file  [setting_from_env CHECK_SPEF $results_dir/${design_name}_final.spef]
set work_dir   [setting_from_env CHECK_WORK $project_dir/build/checks]
set sdc_file   $project_dir/constraints/${design_name}_$mode.sdc

set insertion_limit 3.0
set skew_limit      0.6
set lead_limit      0.2
set lead_corner     slow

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
    error "unknown corner '$corner'"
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
report_parasitic_annotation > $annotation
if {![regexp {Found (\d+) unannotated drivers} [read [open $annotation]] -> unannotated]} {
    error "cannot read the parasitic annotation report $annotation"
}
if {$unannotated > 0} {
    error "$unannotated drivers have no parasitics in $spef_file"
}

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

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name   [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1} {
        error "$name is clocked by '$clocks', not by one clock"
    }
    set clock  [lindex $clocks 0]
    set late   [get_property $pin arrival_max_rise]
    set early  [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
            || $early <= 0 || $late > 100} {
        error "$name has no propagated clock arrival (late '$late', early '$early')"
    }
    lassign [dict get $origins $clock] port_late port_early
    set late   [expr {$late - $port_late}]
    set early  [expr {$early - $port_early}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind   [expr {$master eq $sram_master ? "macro" : "flop"}]
    dict lappend sinks $clock [list $name $kind $late $early]
}

# The timer must see every flop of the database and all ten macros
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        incr flops
    }
}
set timed_flops  0
set timed_macros {}
dict for {clock entries} $sinks {
    foreach entry $entries {
        lassign $entry name kind
        if {$kind eq "flop"} {
            incr timed_flops
        } else {
            lappend timed_macros "$name on $clock"
        }
    }
}
verdict "sinks" [expr {$timed_flops == $flops && [llength $timed_macros] == 10
                       && [llength [lsearch -all $timed_macros "* on $core_clock_port"]] == 10}] \
    "$timed_flops of $flops flops and [llength $timed_macros] of 10 macros clocked"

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

puts "clock tree at $corner in $mode mode, ns from the clock port, rising edges"
puts [format "%-10s %6s %6s %10s %10s %10s %10s" clock flops macros earliest insertion "skew late" "skew early"]
set figures {}
dict for {clock entries} $sinks {
    set late  [column $entries 2]
    set early [column $entries 3]
    dict set figures $clock [list [tcl::mathfunc::max {*}$late] [spread $late] [spread $early]]
    puts [format "%-10s %6d %6d %10.3f %10.3f %10.3f %10.3f" $clock \
        [llength [column $entries 2 flop]] [llength [column $entries 2 macro]] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [spread $late] [spread $early]]
}

# Only clk has limits; ring_clk is reported above without a verdict
if {![dict exists $figures $core_clock_port]} {
    error "no sink is clocked by $core_clock_port"
}
lassign [dict get $figures $core_clock_port] insertion skew_late skew_early
verdict "insertion delay" [expr {$insertion <= $insertion_limit}] \
    [format "%.3f ns, at most %.1f" $insertion $insertion_limit]
verdict "skew" [expr {$skew_late <= $skew_limit && $skew_early <= $skew_limit}] \
    [format "%.3f ns late and %.3f ns early over every sink, at most %.1f" $skew_late $skew_early $skew_limit]

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

set core_sinks [dict get $sinks $core_clock_port]
set flop_late  [column $core_sinks 2 flop]
set flop_mean  [expr {[tcl::mathop::+ {*}$flop_late] / double([llength $flop_late])}]
puts [format "%-60s %8s %8s" "macro clock pin" arrival lead]
set leads {}
foreach entry $core_sinks {
    lassign $entry name kind late
    if {$kind eq "macro"} {
        lappend leads [expr {$flop_mean - $late}]
        puts [format "%-60s %8.3f %8.3f" $name $late [lindex $leads end]]
    }
}
set lead [tcl::mathfunc::max {*}$leads]
set lead_detail [format "macros clocked %.3f to %.3f ns ahead of the mean flop arrival of %.3f ns" \
    [tcl::mathfunc::min {*}$leads] $lead $flop_mean]
if {$corner eq $lead_corner} {
    verdict "macro lead" [expr {$lead <= $lead_limit}] [format "%s, at most %.1f" $lead_detail $lead_limit]
} else {
    puts "macro lead: $lead_detail"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_clock_tree $corner $mode: $passed passed, $failed failed"
exit [expr {$failed > 0}]
