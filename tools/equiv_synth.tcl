# ============================================================================
# equiv_synth.tcl : synthesis that also keeps its inner stages
# ============================================================================
# Arguments: file list, output folder, thread count, stages folder.
set stages_dir [lindex $argv 3]

# The stages only guide eqcheck and leave the netlist byte for byte as
# tools/synth.tcl writes it, so that script runs unchanged around them.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::stages_dir
}

source tools/synth.tcl
