# ============================================================================
# design_rxbf8.tcl : outline and instance prefix of rxbf8
# ============================================================================

# Outline fixed by the frozen RTL at eight lanes: the synthesized cells and
# the ten macros (1,978,035 um2) at 52% and 1.4 need 3434.08 sites by 610.50
# rows, rounded up to 3435 by 611 (1648.80 by 2309.58 um, 51.94%)
set frozen_core_sites   3435
set frozen_core_rows    611

# rxbf stands below the top as one instance
set instance_prefix     u_rxbf.

# Spare groups that the grid gives on this outline
set spare_groups        221
