# ============================================================================
# ntd_1g6.toml : sign-off configuration of the 1.6 GHz speed grade
# ============================================================================
include = ["signoff/ntd_1g6.limits.toml", "signoff/ntd_common.toml", "signoff/ntd_1g6_modes.toml"]

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Sustained decoding only, as in ntd.toml. The fill clock keeps its period,
# so the times differ from those at 1.47 GHz.
[power]
from_ns = 1607.811
to_ns   = 2733.429
