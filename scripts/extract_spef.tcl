# ============================================================================
# extract_spef.tcl : parasitics of the final layout for hand-off
# ============================================================================
# Arguments by environment: DEF (final layout), SPEF (output), PLATFORM_DIR.
source flow/settings.tcl

read_lefs
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_def $::env(DEF)

# The views are timed on the extraction that sign-off makes: the kit's one
# set of rules, with the platform's via resistances. The flow's own
# extraction gave port nets up to 10% less capacitance and the clock nets
# less resistance, which made the timing models optimistic at the inputs.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
