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

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
