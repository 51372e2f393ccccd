# ============================================================================
# ntd_func.sdc : functional mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 680  [get_ports clk_core]
create_clock -name clk_fill -period 1250 [get_ports clk_fill]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_fill]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fill}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift is off, so scan multiplexers and the test enables of the clock gates
# select the functional path.
set_case_analysis 0 [get_ports scan_en]

source constraints/ntd_common.tcl

# ----------------------------------------------------------------------------
# clk_core: request and return
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 270 $request_inputs
set_input_delay  {*}$core_outside -min 0   $request_inputs
set_output_delay {*}$core_outside -max 270 $return_outputs
set_output_delay {*}$core_outside -min 0   $return_outputs

# ----------------------------------------------------------------------------
# clk_fill: fill stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$fill_outside -max 625 $fill_inputs
set_input_delay  {*}$fill_outside -min 0   $fill_inputs
set_output_delay {*}$fill_outside -max 625 $fill_outputs
set_output_delay {*}$fill_outside -min 0   $fill_outputs
