# ============================================================================
# rxbf.toml : sign-off configuration of the rxbf block
# ============================================================================

include = "signoff/rxbf_common.toml"

# Operating power: the workload run counted over its beamforming lines alone,
# from its own FIGURE workload_from_ns to its FIGURE workload_to_ns; the
# static drop is checked at that power. The table loads over the ring before
# them are left out (Specification, section 15)
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# Release 2.0: operating power 8% below release 1.3's 101.4 mW
[[goal]]
figure = "power_mw"
max    = 93.0
