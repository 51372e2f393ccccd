# ============================================================================
# si_extract.tcl : parasitics with every coupling capacitor kept
# ============================================================================
# Arguments by environment: DEF (final layout), SPEF (output), PLATFORM_DIR.
source flow/settings.tcl

read_lefs
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_def $::env(DEF)

# Sign-off's rules and via resistances. A threshold of zero keeps every
# coupling capacitor as such: the default grounds each piece under 0.1 fF,
# and a grounded piece can no longer be scaled for crosstalk.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0
write_spef $::env(SPEF)
