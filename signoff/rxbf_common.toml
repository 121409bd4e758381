# ============================================================================
# rxbf_common.toml : rxbf at 136 MHz, shared by its configurations
# ============================================================================

# Shared by the operating-power sign-off (rxbf.toml) and the whole-run power
# figure (rxbf_wholerun.toml)

include = ["signoff/rxbf.limits.toml", "signoff/rxbf_block.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_shift.sdc"]

