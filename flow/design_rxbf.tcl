# ============================================================================
# design_rxbf.tcl : outline and instance prefix of rxbf
# ============================================================================

# Outline frozen at RTL freeze: the synthesized cells and the ten macros of
# the frozen RTL (1,777,786 um2) fill 52.0% of a core of 3256 sites by 579
# rows, 1562.88 by 2188.62 um
set frozen_core_sites   3256
set frozen_core_rows    579

# The design's units stand at the top of the netlist
set instance_prefix     ""

# Spare groups that the grid gives on this outline
set spare_groups        194
