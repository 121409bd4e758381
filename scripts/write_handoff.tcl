# ============================================================================
# write_handoff.tcl : timing model, abstract, netlist and constraints
# ============================================================================

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# The writer's first line is a comment with its version. It is replaced by
# a fixed line, so that a rebuilt view differs only where its content does.
proc replace_first_line {path line} {
    set file [open $path r]
    set first [gets $file]
    set rest [read $file]
    close $file
    if {![regexp {^\s*(#|/\*)} $first]} {
        set rest "$first\n$rest"
    }
    set file [open $path w]
    puts $file $line
    puts -nonewline $file $rest
    close $file
}

# ----------------------------------------------------------------------------
# Design of one corner
# ----------------------------------------------------------------------------

# One corner's libraries and parasitics only, because a session with
# several corners gives the fast model the slow corner's clock-to-output
foreach library [setting HANDOFF_LIBS] {
    read_liberty $library
}
read_db [setting HANDOFF_DB]
if {[setting HANDOFF_SPEF] ne ""} {
    read_spef [setting HANDOFF_SPEF]
}
if {[setting HANDOFF_SDC] ne ""} {
    set ::clock_tree_built 1
    read_sdc [setting HANDOFF_SDC]
}
set design [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set model [setting HANDOFF_MODEL]
if {$model ne ""} {
    set name [file rootname [file tail $model]]
    write_timing_model -library_name $name -cell_name $design $model
    replace_first_line $model "/* $name: timing model of $design, written by make handoff */"
}

set abstract [setting HANDOFF_LEF]
if {$abstract ne ""} {
    write_abstract_lef -bloat_occupied_layers $abstract
    replace_first_line $abstract "# [file tail $abstract]: abstract of $design, written by make handoff"
}

set netlist [setting HANDOFF_NETLIST]
if {$netlist ne ""} {
    write_verilog -include_pwr_gnd $netlist
}

set constraints [setting HANDOFF_SDC_OUT]
if {$constraints ne ""} {
    write_sdc -map_hpins $constraints
}
