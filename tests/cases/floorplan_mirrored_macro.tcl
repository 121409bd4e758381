# ============================================================================
# floorplan_mirrored_macro.tcl : a window macro turned away from its band
# ============================================================================

# Window 3 is the upper macro of cluster 1 and must stand R0 with its pins
# facing the band below it. Mirrored, its pins face the back-to-back gap,
# and the floorplan check must fail on macro orientation.
set inst [dict get [column_macros] {window 3}]
set box  [$inst getBBox]
set x    [$box xMin]
set y    [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
