# ============================================================================
# ntd.toml : sign-off configuration of the ntd hard macro at 1.47 GHz
# ============================================================================
include = ["signoff/ntd.limits.toml", "signoff/ntd_common.toml", "signoff/ntd_modes.toml"]

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Power is judged on sustained decoding, from the last configuration fill
# beat to the last result of the workload run. The run's first 58% is reset
# and configuration load with idle lanes, which the whole-run average would
# count. make power-window gives both times, and make check-window holds
# them equal to this file.
[power]
from_ns = 1711.561
to_ns   = 2933.860
