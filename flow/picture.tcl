# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE 5_3_placed]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/$stage.def

# Cells, macros and pins; the nets would hide the placement. The picture
# takes one display option per call.
save_image -resolution 3.6 -display_option {{Nets/*} false} $results_dir/$stage.png
