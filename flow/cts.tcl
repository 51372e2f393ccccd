# ============================================================================
# cts.tcl : clock trees, port budgets, setup and hold repair
# ============================================================================
source flow/settings.tcl

set build $::env(BUILD_DIR)

read_libs {slow fast}
read_db $build/place.odb
read_sdc constraints/ntd_func.sdc
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The flow times the scan paths too, so that hold repair covers the chains
# while they shift. The modes of sign-off hold scan_en by case analysis.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}
free_scan_enable

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Every SRAM clock comes from its own clock gate, whose clock pin is a leaf
# of the register tree, and the tree builder balances the gate's one SRAM
# against the registers. Taking the SRAM pins off the tree and back on
# after it, as a macro tree would need, clocked them 170 to 330 ps late.
clock_tree_synthesis -max_skew $cts_max_skew -no_gate_clones

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/ntd_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]

estimate_parasitics -placement

file mkdir $build/reports
report_clock_skew > $build/reports/cts_tree_skew.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/clock_report.tcl

set report [open $build/reports/cts.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
                  [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
                  [sta::worst_slack -min -scene $corner]]
}
puts $report ""
clock_report $report free
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/cts_hold_paths.rpt
report_clock_skew         > $build/reports/cts_skew.rpt
report_clock_skew -hold  >> $build/reports/cts_skew.rpt
report_cts -out_file        $build/reports/cts_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.rpt

write_db  $build/cts.odb
write_def $build/cts.def
