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

# Each macro is fed from the net of its own read gate through a chain of up
# to five buffers, and leads its earliest read register by 0.12 ns as the
# timer sees it at slow. The sign-off floor is 0.05 ns, and the macro's own
# input setup caps it near 0.25 ns (Specification, section 16).
set macro_feed_rule       read_gate
set macro_lead_aim        0.12
set macro_lead_corner     slow
set macro_feed_buffers    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set macro_chain_limit     5
