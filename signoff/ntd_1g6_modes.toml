# ============================================================================
# ntd_1g6_modes.toml : design file and modes at 1.6 GHz
# ============================================================================
design = "design_1g6.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# CORE_PERIOD_PS sets clk_core and every bound of one core period in both
# SDC files.
[[mode]]
name = "func"
sdc  = ["constraints/ntd_func.sdc"]
vars = { CORE_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc  = ["constraints/ntd_shift.sdc"]
vars = { CORE_PERIOD_PS = "625" }
