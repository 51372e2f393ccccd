# ============================================================================
# ntd_whole_run.toml : power of the whole workload run
# ============================================================================
# Run with --only power. It keeps the whole-run figure of earlier releases
# beside the sustained window that ntd.toml judges.
include = ["signoff/ntd.limits.toml", "signoff/ntd_common.toml", "signoff/ntd_modes.toml"]
