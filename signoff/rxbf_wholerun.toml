# ============================================================================
# rxbf_wholerun.toml : whole-run power figure of the rxbf block
# ============================================================================

# The average over the whole workload run, table loads included, as
# releases 1.0 to 1.3 gave it; run with --only power for comparison with
# them. It is no sign-off: rxbf.toml is
include = "signoff/rxbf_common.toml"
name    = "rxbf_wholerun"

[power]
workload = "test=workload"
