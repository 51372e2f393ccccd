# ============================================================================
# views.tcl : timing models, constraints and netlists for hand-off
# ============================================================================
# VIEW names what one session writes: a corner's model (slow, fast), a
# mode's constraints (func, shift) or the netlists (netlist). Constraints go
# to SDC_OUT, at the core period of CORE_PERIOD_PS.
source flow/settings.tcl

set build $::env(BUILD_DIR)
set views $build/views
set view  $::env(VIEW)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output. The
# SPEF is read ahead of the constraints, so that the port budgets count from
# the extracted clock arrivals, as at sign-off.
if {$view in {slow fast}} {
  read_libs $view
  read_db $build/final.odb
  read_spef $views/ntd.spef

  set ::clock_tree_built  1
  set ::timing_model_view 1
  read_sdc constraints/ntd_func.sdc
  set_propagated_clock [all_clocks]

  # The func mode ties scan_en low, which would leave it without an arc.
  # The model frees it, so that the parent can time scan enable into the
  # scan multiplexers and clock-gate test enables. No other port's arc
  # changes, since scan_en reaches only those pins.
  unset_case_analysis [get_ports scan_en]

  write_timing_model -library_name ntd_$view -cell_name ntd $views/ntd_$view.lib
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
