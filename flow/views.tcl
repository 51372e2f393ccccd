# ============================================================================
# views.tcl : timing model of the block at one corner
# ============================================================================
# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output.
source flow/settings.tcl

set build  $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

read_libs $corner
read_db $build/final.odb

set ::clock_tree_built  1
set ::timing_model_view 1
read_sdc constraints/ntd_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/views/ntd.spef

write_timing_model -library_name ntd_$corner -cell_name ntd $build/views/ntd_$corner.lib
