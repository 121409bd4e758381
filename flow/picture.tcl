# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE 5_3_placed]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/$stage.def

# Cells, macros and pins of a placed stage; its nets would hide the
# placement. A routed stage shows its wires, which leave the macros visible.
# The picture takes one display option per call.
if {[setting_from_env PICTURE_ROUTING 0]} {
    save_image -resolution 3.6 -display_option {{Nets/Power} false} $results_dir/$stage.png
} else {
    save_image -resolution 3.6 -display_option {{Nets/*} false} $results_dir/$stage.png
}
