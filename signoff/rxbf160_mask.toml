# ============================================================================
# rxbf160_mask.toml : rxbf160 with the channel mask at 160 MHz
# ============================================================================

include = ["signoff/rxbf160.limits.toml", "signoff/rxbf_mask_block.toml"]
design  = "designs/rxbf160_mask.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbf160_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_shift.sdc"]

# ----------------------------------------------------------------------------
# Power and goals
# ----------------------------------------------------------------------------

# Operating power at 6.25 ns over the beamforming lines of the workload run
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

[[goal]]
figure = "power_mw"
max    = 109.4

# No cell of release 3.0 may move
[[goal]]
figure = "cells_moved"
max    = 0
