# ============================================================================
# final.tcl : final layout, extraction and timing
# ============================================================================
source flow/settings.tcl
source flow/scene_check.tcl

set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views $build/reports

read_libs {slow fast}
read_db $build/recover.odb
set ::clock_tree_built 1
read_sdc constraints/ntd_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches. The views
# stage writes the netlists, the abstract and the constraints from here.
write_db  $build/final.odb
write_def $build/final.def

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# A signal net with a driver and a load must have wires, and every supply
# pin of every cell and macro must sit on a supply net.
set block     [ord::get_db_block]
set unrouted  0
set floating  0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr floating
    }
  }
}

# Cells with signal pins, the function's apart from the spares
set function_cells 0
set spare_cells    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_cells
  } else {
    incr function_cells
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners share a SPEF.
# The report is timed on sign-off's extraction of the written layout, as the
# ECO and recovery stages are. The router's own extraction of the same
# layout gave 20.4 ps less setup slack at SS than sign-off's.
set ::env(DEF)  $build/final.def
set ::env(SPEF) $build/final.spef
file delete $build/final.spef
if {[catch {exec openroad -no_splash -threads 1 -exit scripts/extract_spef.tcl >& $build/logs/final_extract.log}] ||
    ![file exists $build/final.spef]} {
  utl::error FLW 72 "Extraction of the final layout wrote no SPEF, see $build/logs/final_extract.log."
}
read_spef $build/final.spef

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
source flow/clock_report.tcl

set report [open $build/reports/final.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
                  [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
                  [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $report [format "unrouted nets %d" $unrouted]
puts $report [format "unconnected supply pins %d" $floating]
puts $report [format "function cells %d" $function_cells]
puts $report [format "spare cells %d" $spare_cells]
puts $report ""
clock_report $report
close $report
check_scene_endpoints {slow fast} $build/reports/final.rpt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_drv.rpt
