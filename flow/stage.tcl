# ============================================================================
# stage.tcl : opening and saving the stages of the layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $results_dir $reports_dir

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef

    set names {}
    foreach {corner cell_suffix sram_suffix} $::corners {
        lappend names $corner
    }
    define_corners {*}$names
    foreach {corner cell_suffix sram_suffix} $::corners {
        set cell_lib [glob -nocomplain $::kit_dir/*_$cell_suffix.lib]
        if {[llength $cell_lib] != 1} {
            error "expected one cell Liberty for $corner in $::kit_dir, found [llength $cell_lib]"
        }
        read_liberty -corner $corner $cell_lib
        read_liberty -corner $corner $::sram_dir/lib/${::sram_master}_$sram_suffix.lib
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::layer_rc_file
}

# Behind the clock tree the constraints propagate the clocks and count the
# port delays from the tree's mean arrival
proc open_stage {stage {clock_tree_built 0}} {
    read_views
    read_db $::results_dir/$stage.odb
    set ::clock_tree_built $clock_tree_built
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
    write_db $::results_dir/$stage.odb
    write_def $::results_dir/$stage.def
}

# Macros of the column, found by master, with their role from the instance
# path: {window N} or {table profile|apodization}
proc column_macros {} {
    set roles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        dict set roles [macro_role [$inst getName]] $inst
    }
    return $roles
}

proc macro_role {path} {
    set path [string map {\\ ""} $path]
    if {[regexp -nocase {prof} $path]} {
        return {table profile}
    }
    if {[regexp -nocase {apod} $path]} {
        return {table apodization}
    }
    if {![regexp -nocase {window[a-z_]*\[?(\d+)\]?} $path -> index]} {
        error "cannot tell the window or table of macro $path"
    }
    # A window numbered inside its cluster counts from the cluster's first
    if {[regexp -nocase {cluster[a-z_]*\[?(\d+)\]?} $path -> cluster] && $index < 2} {
        set index [expr {2 * $cluster + $index}]
    }
    return [list window $index]
}

# Path of an instance below the design's instance prefix, empty for a cell
# outside it
proc unit_path {inst} {
    set path   [string map {\\ ""} [$inst getName]]
    set length [string length $::instance_prefix]
    if {[string range $path 0 [expr {$length - 1}]] ne $::instance_prefix} {
        return ""
    }
    return [string range $path $length end]
}

# Lane numbers from the instance paths
proc lane_numbers {} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^g_lane\[(\d+)\]\.} [unit_path $inst] -> lane]} {
            dict set lanes $lane 1
        }
    }
    if {[dict size $lanes] == 0} {
        error "no cell below ${::instance_prefix}g_lane"
    }
    return [lsort -integer [dict keys $lanes]]
}

# Guide boxes of the lanes and the ring node. Each band's centre lies between
# its macro pair, and its zone of the east region reaches halfway to the next
# band. A cluster's lanes share its zone in equal parts from south to north,
# and the ring node takes the control zone above mid-height at the east edge.
proc guide_boxes {} {
    set core    [[ord::get_db_block] getCoreArea]
    set core_y1 [microns [$core yMin]]
    set core_x2 [microns [$core xMax]]
    set core_y2 [microns [$core yMax]]
    set middle  [expr {($core_y1 + $core_y2) / 2}]

    set macros    [column_macros]
    set column_x2 0.0
    set centres   {}
    foreach {band lower upper} $::bands {
        set bottom [microns [[[dict get $macros $lower] getBBox] yMax]]
        set top    [microns [[[dict get $macros $upper] getBBox] yMin]]
        lappend centres $band [expr {($bottom + $top) / 2}]
    }
    dict for {role inst} $macros {
        set column_x2 [expr {max($column_x2, [microns [[$inst getBBox] xMax]])}]
    }

    set zones {}
    set names [dict keys $centres]
    for {set index 0} {$index < [llength $names]} {incr index} {
        set centre [dict get $centres [lindex $names $index]]
        set low  $core_y1
        set high $core_y2
        if {$index > 0} {
            set low [expr {($centre + [dict get $centres [lindex $names $index-1]]) / 2}]
        }
        if {$index < [llength $names] - 1} {
            set high [expr {($centre + [dict get $centres [lindex $names $index+1]]) / 2}]
        }
        dict set zones [lindex $names $index] [list $low $high]
    }

    set boxes {}
    set lanes [lane_numbers]
    set parts [expr {[llength $lanes] / 4}]
    foreach lane $lanes {
        set cluster [expr {$lane / $parts}]
        set part    [expr {$lane % $parts}]
        lassign [dict get $zones cluster$cluster] low high
        set step [expr {($high - $low) / $parts}]
        set y1 [expr {$part == 0 ? $low : $low + $part * $step}]
        set y2 [expr {$part == $parts - 1 ? $high : $low + ($part + 1) * $step}]
        dict set boxes lane$lane [list [expr {$column_x2 + $::end_keepout}] $y1 $core_x2 $y2]
    }
    lassign [dict get $zones control] low high
    dict set boxes ring [list [expr {$core_x2 - $::guide_width}] $middle $core_x2 $high]
    return $boxes
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
