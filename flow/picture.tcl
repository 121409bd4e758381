# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE 5_3_placed]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/$stage.def

# Cells, macros and pins; the grid and the routing would hide the placement
save_image -resolution 3.0 \
    -display_option {Nets/* false} \
    -display_option {Shape Types/Routing/* false} \
    -display_option {Instances/* true} \
    -display_option {Misc/Scale bar true} \
    $results_dir/$stage.png
