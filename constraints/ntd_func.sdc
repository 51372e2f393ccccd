# ============================================================================
# ntd_func.sdc : functional mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core period is the speed grade's, in ps. Each sign-off configuration
# sets it among its mode's variables, and make sets it for the flow.
set core_period $::env(CORE_PERIOD_PS)

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fill -period 1250         [get_ports clk_fill]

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

# ----------------------------------------------------------------------------
# Fill crossing
# ----------------------------------------------------------------------------
# clk_core and clk_fill are asynchronous. Every path between them ends at a
# synchronizer, or at FIFO data that a synchronized Gray pointer qualifies, so
# both directions are bounded by one core period, which holds the skew of the
# pointer bits within one sampling edge. Hold between them has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fill] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fill] $core_period
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fill]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# With scan_en at 0 no flip-flop selects its scan input, and scan_out only
# follows the last flip-flop of each chain, which nothing outside reads in
# this mode. The chains are timed against the tester in the shift mode, so
# here each port keeps a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency -from $scan_inputs  $core_period
set_max_delay -ignore_clock_latency -to   $scan_outputs $core_period
set_false_path -hold -from $scan_inputs
set_false_path -hold -to   $scan_outputs
