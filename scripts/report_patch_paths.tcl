# ============================================================================
# report_patch_paths.tcl : slack of the paths the patch made, one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set corner     [setting_from_env CHECK_CORNER slow]
set mode       [setting_from_env CHECK_MODE func]
set sdc_file   [setting_from_env CHECK_SDC ""]
set check_db   [setting_from_env CHECK_DB $results_dir/${design_name}_final.odb]
set spef_file  [setting_from_env CHECK_SPEF $results_dir/${design_name}_final_$corner.spef]
set patch_file [setting_from_env PATCH_LIST ""]

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

if {$patch_file eq "" || ![file readable $patch_file]} {
    puts "FAIL patch paths: no patch list at '$patch_file'"
    exit 1
}

# The flops whose D the list moves end the new paths; the other cells of
# the list that are no spares are the read multiplexer's gates
set flops {}
set readers {}
set file [open $patch_file]
while {[gets $file line] >= 0} {
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 4 || [string index $line 0] eq "#" || [lindex $fields 0] eq "instance"} {
        continue
    }
    lassign $fields inst pin before after
    set name [string map {[ \\[ ] \\]} $inst]
    if {$pin eq "D" && [string match spare_* $inst]} {
        lappend flops $name
    } elseif {![string match spare_* $inst]} {
        lappend readers $name/$pin
    }
}
close $file
if {[llength $flops] == 0 || [llength $readers] == 0} {
    puts "FAIL patch paths: $patch_file names no flop D or no reader pin"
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
if {[llength $views] == 0 || ![file readable $sdc_file] || ![file readable $spef_file]} {
    puts "FAIL patch paths: corner '$corner', constraints '$sdc_file' or parasitics '$spef_file' missing"
    exit 1
}
read_db $check_db
foreach view $views {
    read_liberty $view
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return "unconstrained"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set to_flop   [get_pins [lmap flop $flops {string cat $flop /D}]]
set at_reader [get_pins $readers]
puts [format "patch paths %-7s %-5s into the flag: setup %s, hold %s; flag to the read data: setup %s, hold %s" \
    $corner $mode [worst max -to $to_flop] [worst min -to $to_flop] \
    [worst max -through $at_reader] [worst min -through $at_reader]]

foreach kind {max min} {
    report_checks -path_delay $kind -to $to_flop -digits 3 -format full_clock_expanded
    report_checks -path_delay $kind -through $at_reader -digits 3 -format full_clock_expanded
}
