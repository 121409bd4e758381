# ============================================================================
# write_handoff.tcl : timing model, abstract and constraints of the block
# ============================================================================

# One corner's views only, because a session with several corners gives
# the fast model the slow corner's clock-to-output delays
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

if {$::env(HANDOFF_MODEL) ne ""} {
    set name [file rootname [file tail $::env(HANDOFF_MODEL)]]
    write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_MODEL)
}

if {$::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

if {$::env(HANDOFF_SDC_OUT) ne ""} {
    write_sdc -map_hpins $::env(HANDOFF_SDC_OUT)
}
