# ============================================================================
# route.tcl : global route, repair, detailed route and fill
# ============================================================================
source flow/settings.tcl
source flow/scene_check.tcl

set build $::env(BUILD_DIR)

read_libs {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/ntd_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Scan paths stay timed, as in the clock tree stage, so that their hold
# is repaired along with the functional paths.
unset_case_analysis [get_ports scan_en]
apply_hold_group_margins [hold_group_margin_pins]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Both congestion reports are removed first, so that a report left from an
# earlier run cannot stand for a step that wrote none.
set congestion_first    $build/reports/route_congestion.rpt
set congestion_repaired $build/reports/route_congestion_repaired.rpt
file delete $congestion_first $congestion_repaired

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $congestion_first -verbose

estimate_parasitics -global_routing
set global_slack [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
                       [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin $global_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_repaired

# Overflowed gcell edges in each report
proc congested_edges {file} {
  if {![file exists $file]} {
    utl::error FLW 50 "Global route wrote no congestion report $file."
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
set edges_first    [congested_edges $congestion_first]
set edges_repaired [congested_edges $congestion_repaired]

estimate_parasitics -global_routing
set repaired_slack [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
                         [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/route_global_paths.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, the power mesh alone uses M8 and M9.
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
               -top_routing_layer    [lindex [split $signal_layers -] 1] \
               -output_drc $build/reports/route_drc.rpt -verbose 1

set antenna_count [check_antennas -report_file $build/reports/route_antenna.rpt]

set drc_file  [open $build/reports/route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Plain fillers only, which carry nothing but the rails. Decap cells would
# bring M1 shapes beside the routed wires. Each threshold has its own
# fillers, because a gap takes the implant of its neighbours.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open $build/reports/route.rpt w]
puts $report [format "%-22s %10s %10s %12s %12s" step "WNS ps" "TNS ps" "hold SS ps" "hold FF ps"]
puts $report [format "%-22s %10.1f %10.1f %12.1f %12.1f" "global route" {*}$global_slack]
puts $report [format "%-22s %10.1f %10.1f %12.1f %12.1f" "repaired, global" {*}$repaired_slack]
puts $report [format "%-22s %10d %10d" "congested edges" $edges_first $edges_repaired]
puts $report [format "%-22s %10d" "router violations" $drc_count]
puts $report [format "%-22s %10d" "antenna violations" $antenna_count]
puts $report ""
close $report
check_scene_endpoints {slow fast} $build/reports/route.rpt

write_db  $build/route.odb
write_def $build/route.def
