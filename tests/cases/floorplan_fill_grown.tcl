# ============================================================================
# floorplan_fill_grown.tcl : a netlist 12% larger than the database's
# ============================================================================

# The synthesized cell area grows by 12%, as a faster synthesis might give.
# The frozen outline still passes, and the starting fill must fail.
set property [odb::dbDoubleProperty_find [ord::get_db_block] synthesized_cell_area]
set area     [$property getValue]
$property setValue [expr {1.12 * $area}]
puts [format "case: synthesized cell area %.0f um2, from %.0f" [$property getValue] $area]
