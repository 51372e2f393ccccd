# ============================================================================
# views.tcl : timing models, constraints and netlists for hand-off
# ============================================================================
# VIEW names what one session writes: a mode's model at one corner
# (func_slow, shift_fast, ...), a mode's constraints (func, shift) or the
# netlists (netlist). Constraints go to SDC_OUT, at the core period of
# CORE_PERIOD_PS.
source flow/settings.tcl

set build $::env(BUILD_DIR)
set views $build/views
set view  $::env(VIEW)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# VIEW is MODE_CORNER. Each model is written in a session of its own,
# because with several corners loaded every model takes the slow corner's
# clock-to-output. The SPEF is read ahead of the constraints, so that the
# port budgets count from the extracted clock arrivals, as at sign-off.
if {[regexp {^(func|shift)_(slow|fast)$} $view -> mode corner]} {
  read_libs $corner
  read_db $build/final.odb
  read_spef $views/ntd.spef

  set ::clock_tree_built  1
  set ::timing_model_view 1
  read_sdc constraints/ntd_$mode.sdc
  set_propagated_clock [all_clocks]

  # Both modes' models carry the same arcs at every port, so that a parent
  # can link either. scan_en is freed from the func mode's case analysis,
  # and the port exceptions of each mode are lifted: a false hold path from
  # a port would drop its hold arc. The parent constraints of each mode
  # carry the bounds and disable what the mode does not check.
  set reset_ports [get_ports {rst_core_n rst_fill_n}]
  unset_path_exceptions -from $reset_ports
  unset_path_exceptions -hold -from $reset_ports
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    foreach option {{} -hold} {
      unset_path_exceptions {*}$option -from [get_ports {scan_in[*]}]
      unset_path_exceptions {*}$option -to [get_ports {scan_out[*]}]
    }
  } else {
    foreach option {{} -hold} {
      unset_path_exceptions {*}$option -from [get_ports {req_valid req_data[*] ret_ready fill_tvalid fill_tlast fill_tdata[*]}]
      unset_path_exceptions {*}$option -to [get_ports {req_ready ret_valid ret_data[*] fill_tready}]
    }
  }

  write_timing_model -library_name ntd_${mode}_$corner -cell_name ntd $views/ntd_${mode}_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# Both corners are loaded, so that each port budget refers to a register
# near the mean clock arrival at either corner. Each speed grade gets its
# own pair, written at its own period.
if {$view in {func shift}} {
  set sdc_out $::env(SDC_OUT)

  read_libs {slow fast}
  read_db $build/final.odb
  read_spef $views/ntd.spef

  set ::clock_tree_built 1
  read_sdc constraints/ntd_$view.sdc
  set_propagated_clock [all_clocks]

  write_sdc -no_timestamp $sdc_out
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fillers hold no devices and are left out of both. Taps stay, and appear
# only with their supply pins in the second netlist.
if {$view eq "netlist"} {
  read_db $build/final.odb

  write_verilog -remove_cells $fill_cells $views/ntd.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/ntd_pg.v
}
