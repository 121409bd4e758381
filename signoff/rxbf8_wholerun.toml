# ============================================================================
# rxbf8_wholerun.toml : whole-run power figure of the eight-lane rxbf8
# ============================================================================

# The average over the whole workload run, table loads included, as
# releases 1.0 to 1.3 gave it; run with --only power for comparison with
# them. It is no sign-off: rxbf8.toml is
include = "signoff/rxbf8_common.toml"
name    = "rxbf8_wholerun"

[power]
workload = "test=workload"
