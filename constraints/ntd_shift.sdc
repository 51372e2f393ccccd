# ============================================================================
# ntd_shift.sdc : scan shift mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fill -period 5000 [get_ports clk_fill]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_fill]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fill}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flip-flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source constraints/ntd_common.tcl

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The request, return and fill ports are idle while the chains shift, and
# the specification gives them no budget in this mode. They keep a bound
# of one core period and no hold check.
set functional_inputs  [concat $request_inputs $fill_inputs]
set functional_outputs [concat $return_outputs $fill_outputs]
set_max_delay -ignore_clock_latency -from $functional_inputs  680
set_max_delay -ignore_clock_latency -to   $functional_outputs 680
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs
