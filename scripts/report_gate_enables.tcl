# ============================================================================
# report_gate_enables.tcl : enable timing of every clock gate, one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set corner     [setting_from_env CHECK_CORNER slow]
set mode       [setting_from_env CHECK_MODE func]
set sdc_file   [setting_from_env CHECK_SDC ""]
set check_db   [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set spef_file  [setting_from_env CHECK_SPEF $results_dir/${design_name}_final_$corner.spef]
set gate_names [setting_from_env GATE_NAMES ""]

proc stop {detail} {
    puts "FAIL gate enables $::corner $::mode: $detail"
    exit 1
}

# ----------------------------------------------------------------------------
# Timing of one corner
# ----------------------------------------------------------------------------

# Several corners in one session mix their arrivals, so each runs alone
set views {}
foreach {name cell_suffix sram_suffix} $corners {
    if {$name eq $corner} {
        set views [list [glob $kit_dir/*_$cell_suffix.lib] $sram_dir/lib/${sram_master}_$sram_suffix.lib]
    }
}
if {[llength $views] == 0} {
    stop "unknown corner '$corner'"
}
foreach {what path} [list constraints $sdc_file parasitics $spef_file database $check_db] {
    if {![file readable $path]} {
        stop "no $what at '$path'"
    }
}

read_db $check_db
foreach view $views {
    read_liberty $view
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# A clock gate is a cell with an enable, a clock and a gated clock pin. One
# whose enable a tie cell holds, as on the spare branches, has no path to
# time and is listed as tied.
proc tie_value {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$other isOutputSignal] && [$master findMTerm L_LO] ne "NULL"} {
            return low
        }
        if {[$other isOutputSignal] && [$master findMTerm L_HI] ne "NULL"} {
            return high
        }
    }
    return ""
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GATE] ne "NULL" && [$master findMTerm GCLK] ne "NULL"} {
        dict set gates [string map {\\ ""} [$inst getName]] $inst
    }
}
if {[dict size $gates] == 0} {
    stop "no clock gate in $check_db"
}

# A list of name patterns narrows the report, and each must match a gate
set failures {}
set chosen   [dict keys $gates]
if {$gate_names ne ""} {
    set chosen {}
    foreach pattern $gate_names {
        set matched [lsearch -all -inline -glob [dict keys $gates] $pattern]
        if {[llength $matched] == 0} {
            lappend failures "$pattern matches no clock gate"
        }
        foreach name $matched {
            if {$name ni $chosen} {
                lappend chosen $name
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Checks on each enable
# ----------------------------------------------------------------------------

proc worst_check {pin kind} {
    set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

puts [format "%-66s %8s  %-44s %8s  %s" "clock gate ($corner, $mode)" setup "setup start" hold "hold start"]
set tied     0
set timed    0
set worst    {setup {} hold {}}
foreach name [lsort $chosen] {
    set inst [dict get $gates $name]
    set tie  [tie_value [$inst findITerm GATE]]
    set pin  [get_pins [string map {[ \\[ ] \\]} $name]/GATE]
    set setup [worst_check $pin max]
    set hold  [worst_check $pin min]

    if {[llength $setup] == 0 && [llength $hold] == 0 && $tie ne "" && $gate_names eq ""} {
        puts [format "%-66s %8s  %-44s %8s" $name "tied $tie" - -]
        incr tied
        continue
    }
    set fields {}
    foreach {kind check} [list setup $setup hold $hold] {
        if {[llength $check] == 0} {
            lappend failures "$name has no $kind check on GATE[expr {$tie ne "" ? " (tied $tie)" : ""}]"
            lappend fields unconstrained -
            continue
        }
        lassign $check slack start
        lappend fields [format %.3f $slack] $start
        if {$slack < 0} {
            lappend failures [format "%s %s slack %.3f ns from %s" $name $kind $slack $start]
        }
        set current [dict get $worst $kind]
        if {[llength $current] == 0 || $slack < [lindex $current 0]} {
            dict set worst $kind [list $slack $name $start]
        }
    }
    puts [format "%-66s %8s  %-44s %8s  %s" $name {*}$fields]
    incr timed
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach kind {setup hold} {
    set entry [dict get $worst $kind]
    if {[llength $entry] > 0} {
        puts [format "worst %-5s %s %-5s %+.3f ns at %s, from %s" $kind $corner $mode {*}$entry]
    }
}
foreach failure $failures {
    puts "FAIL gate enable: $failure"
}
puts [format "gate enables %s %s: %d gates timed, %d tied, %d failures" $corner $mode $timed $tied [llength $failures]]
exit [expr {[llength $failures] > 0}]
