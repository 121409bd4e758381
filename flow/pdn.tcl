# ============================================================================
# pdn.tcl : rails, TopMetal1 straps and Metal5 straps over macros
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 3_scan_swap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAM array supply shares the core supply
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails reach the TopMetal1 straps through full via stacks. Metal5 stays
# free for signals here, since it is the only layer that crosses the macros.
# The straps stand symmetric in the core, so that the rail ends at either
# edge, where the drop is largest, are no further from a strap of their net
set core       [[ord::get_db_block] getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set pairs      [expr {int(($core_width - $top_strap_pitch / 2) / $top_strap_pitch) + 1}]
set offset     [expr {($core_width - $top_strap_pitch / 2 - ($pairs - 1) * $top_strap_pitch
                       - $top_strap_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $offset
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Metal5 straps cross each macro and tie its upright Metal4 supply pins to
# the TopMetal1 straps above. VDD! covers the third next to the pin edge and
# VDDARRAY! the rest; at this pitch, counted from the lower edge in either
# orientation, both get power straps.
define_pdn_grid -name macros -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe  -grid macros -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macros -layers [list $macro_strap_layer $top_strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_stage 4_pdn
