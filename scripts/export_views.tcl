# ============================================================================
# export_views.tcl : DEF and Verilog views of a layout database
# ============================================================================

read_db $::env(VIEW_DB)

write_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_VERILOG)
