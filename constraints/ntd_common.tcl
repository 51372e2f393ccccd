# ============================================================================
# ntd_common.tcl : derates, loads and resets of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
# Their setup and hold checks are derated late only, since an early derate
# on a check would ease it.
set_timing_derate -early 0.90 -cell_delay             [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# The kit's limit of 60 ps at clock pins is held at every corner, so that the
# tree is built to meet it at SS.
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------------
# Every other pin is held to 300 ps at every corner, inside the 320 ps of
# the kit's tables. A tighter limit cost more cells than the floorplan
# leaves (200 ps took the L to 66.4%, 250 ps to 66.04%).
set_max_transition 300 [current_design]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
set request_inputs [get_ports {req_valid req_data[*] ret_ready}]
set return_outputs [get_ports {req_ready ret_valid ret_data[*]}]
set fill_inputs    [get_ports {fill_tvalid fill_tlast fill_tdata[*]}]
set fill_outputs   [get_ports fill_tready]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]
set reset_inputs   [get_ports {rst_core_n rst_fill_n}]

# Drivers and loads. The hand-off timing views are written without the
# driver, because the timing model would count it into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 $return_outputs
set_load 4 $fill_outputs
set_load 2 $scan_outputs

# Budgets count from the mean clock arrival at the registers. A report that
# repeats sign-off's port timing names sign-off's reference registers in
# ::reference_pins instead.
source /opt/signoff/sdc.tcl
if {[info exists ::reference_pins]} {
  set core_outside [list -clock clk_core -reference_pin [get_pins [dict get $::reference_pins clk_core]]]
  set fill_outside [list -clock clk_fill -reference_pin [get_pins [dict get $::reference_pins clk_fill]]]
} else {
  set core_outside [at_mean_arrival clk_core]
  set fill_outside [at_mean_arrival clk_fill]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset port reaches only the asynchronous pins of its three-stage
# synchronizer, so it is bounded by one core period instead of being timed
# to a clock, and has no hold check.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
set_false_path -hold -from $reset_inputs
