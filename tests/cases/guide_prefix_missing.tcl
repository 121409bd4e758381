# ============================================================================
# guide_prefix_missing.tcl : rxbf8's settings without its instance prefix
# ============================================================================

source [file join [file dirname [info script]] .. .. flow design_rxbf8.tcl]

set instance_prefix ""
