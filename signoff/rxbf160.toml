# ============================================================================
# rxbf160.toml : sign-off configuration of the fast grade rxbf160
# ============================================================================

# The same final netlist, DEF and GDS as rxbf (rxbf_block.toml), judged at
# 6.25 ns by the design description designs/rxbf160.json, whose clock gives
# every bench run +period_ns=6.25
include = ["signoff/rxbf160.limits.toml", "signoff/rxbf_block.toml"]
design  = "designs/rxbf160.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional constraints at 6.25 ns; the shift constraints are rxbf's,
# at 25 MHz in both grades
[[mode]]
name = "func"
sdc  = ["constraints/rxbf160_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_shift.sdc"]

# Operating power: the workload run at 6.25 ns counted over its beamforming
# lines alone, as for rxbf (Specification, section 15)
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# The goal of rxbf, 93.0 mW at 136 MHz, scaled by 160/136: the same energy
# for each beam sample
[[goal]]
figure = "power_mw"
max    = 109.4
