# ============================================================================
# ntd_shift.sdc : scan shift mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 200 MHz. The bounds of one core period take the
# speed grade's period, in ps, from the mode's variables or from make.
set core_period $::env(CORE_PERIOD_PS)

create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fill -period 5000 [get_ports clk_fill]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_fill]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fill}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en carries no case analysis here. It is timed as data to the SE pin of
# every flip-flop and the test enable of every clock gate, because the tester
# changes it between the last shift and the capture.
source constraints/ntd_common.tcl

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The request, return and fill ports are idle while the chains shift, and
# the specification gives them no budget in this mode. They keep a bound
# of one core period and no hold check.
set functional_inputs  [concat $request_inputs $fill_inputs]
set functional_outputs [concat $return_outputs $fill_outputs]
set_max_delay -ignore_clock_latency -from $functional_inputs  $core_period
set_max_delay -ignore_clock_latency -to   $functional_outputs $core_period
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs

# ----------------------------------------------------------------------------
# Fill crossing
# ----------------------------------------------------------------------------
# The crossing is that of the func mode, bounded by one core period with no
# hold check. Here the bounds start at the registers of each domain, which
# launch every real crossing, so that scan_en, timed against both clocks,
# keeps its setup check at the other domain's registers. Its hold there is
# cut with the rest of the crossing.
set core_registers [all_registers -clock clk_core]
set fill_registers [all_registers -clock clk_fill]
set_max_delay -ignore_clock_latency -from $fill_registers -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from $core_registers -to [get_clocks clk_fill] $core_period
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fill]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fill. The 2,000 ps
# budget of each port is the chip's scan route at 200 MHz (tester, pad and
# the route across the GPU die). A minimum of 0 lets the data change as the
# clock reaches the registers, so the first and last link of every chain
# are checked for hold.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fill_scan_input   [get_ports {scan_in[7]}]
set fill_scan_output  [get_ports {scan_out[7]}]

set_input_delay  {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

set_input_delay  {*}$fill_outside -max 2000 $fill_scan_input
set_input_delay  {*}$fill_outside -min 0    $fill_scan_input
set_output_delay {*}$fill_outside -max 2000 $fill_scan_output
set_output_delay {*}$fill_outside -min 0    $fill_scan_output

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en reaches both domains, so it is given the same budget against each
# clock. Both clocks run at the shift period, and a register is also timed
# for setup against the other clock's budget, as an ordinary path. Its hold
# there is cut with the rest of the crossing.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 2000 $scan_enable
set_input_delay {*}$core_outside -min 0    $scan_enable
set_input_delay {*}$fill_outside -max 2000 -add_delay $scan_enable
set_input_delay {*}$fill_outside -min 0    -add_delay $scan_enable
