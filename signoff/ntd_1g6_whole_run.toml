# ============================================================================
# ntd_1g6_whole_run.toml : power of the whole workload run
# ============================================================================
# Run with --only power. It keeps the whole-run figure of earlier releases
# beside the sustained window that ntd_1g6.toml judges.
include = ["signoff/ntd_1g6.limits.toml", "signoff/ntd_common.toml", "signoff/ntd_1g6_modes.toml"]
