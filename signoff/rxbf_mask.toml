# ============================================================================
# rxbf_mask.toml : rxbf with the channel mask at 136 MHz
# ============================================================================

include = ["signoff/rxbf.limits.toml", "signoff/rxbf_mask_block.toml"]
design  = "designs/rxbf_mask.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_shift.sdc"]

# ----------------------------------------------------------------------------
# Power and goals
# ----------------------------------------------------------------------------

# Operating power over the beamforming lines of the workload run, as for
# release 3.0 (Specification, section 15)
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

[[goal]]
figure = "power_mw"
max    = 93.0

# No cell of release 3.0 may move
[[goal]]
figure = "cells_moved"
max    = 0
