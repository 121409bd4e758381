# ============================================================================
# report_setup_classes.tcl : failing setup endpoints grouped by register
# ============================================================================

# Reads one database with its parasitics and constraints at one corner, and
# writes the failing setup endpoints by class: the register's name with its
# indices replaced by *. The worst path of each class follows in full, with
# its clock reconvergence credit.
set database  $::env(CLASS_DB)
set spef      $::env(CLASS_SPEF)
set sdc_file  $::env(CLASS_SDC)
set libraries $::env(CLASS_LIBS)
set report    $::env(CLASS_REPORT)
set limit     [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 100000}]

foreach library $libraries {
    read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

proc class_of {pin} {
    set name [regsub {/[^/]+$} $pin ""]
    set name [regsub {\$_[A-Z0-9_]+$} $name ""]
    return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

set classes {}
set total   0.0
set count   0
foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max -0.0] {
    set slack [get_property $path slack]
    set pin   [get_full_name [get_property $path endpoint]]
    set class [class_of $pin]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0.0 $slack $pin]
    }
    lassign [dict get $classes $class] number sum worst worst_pin
    incr number
    set sum [expr {$sum + $slack}]
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
    dict set classes $class [list $number $sum $worst $worst_pin]
    set total [expr {$total + $slack}]
    incr count
}

set out [open $report w]
puts $out [format "failing setup endpoints: %d, total %.3f ns" $count $total]
puts $out [format "%-70s %6s %9s %9s" class count total worst]
foreach class [lsort -command {apply {{a b} {
        upvar classes classes
        expr {[lindex [dict get $classes $a] 2] < [lindex [dict get $classes $b] 2] ? -1 : 1}}}} [dict keys $classes]] {
    lassign [dict get $classes $class] number sum worst worst_pin
    puts $out [format "%-70s %6d %9.3f %9.3f" $class $number $sum $worst]
}

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

dict for {class entry} $classes {
    lassign $entry number sum worst worst_pin
    puts $out "\n== $class"
    close $out
    report_checks -path_delay max -to [get_pins $worst_pin] -format full_clock_expanded -digits 3 >> $report
    set out [open $report a]
}
close $out
puts "setup classes: $count failing endpoints in [dict size $classes] classes, report $report"
