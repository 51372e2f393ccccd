# ============================================================================
# place.tcl : global placement, scan stitching, repair, legal placement
# ============================================================================
source flow/settings.tcl

set build $::env(BUILD_DIR)

read_libs
read_db $build/scan.odb
read_sdc constraints/ntd_func.sdc
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
# The placer packs the codebook capture and landing registers into the pin
# channels of the south macro row and just above them, where the crossbar's
# wires then crowd M2. A soft blockage keeps the global placer off the
# mouth of every channel between two macros of that row. It is soft because
# the taps stand in it, and repair may still put buffers there.
set south_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin]} {
    lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
set margin [expr {round($mouth_margin * $dbu)}]
set depth  [expr {round($mouth_depth * $dbu)}]
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
  lassign $west - channel_x0 top
  set channel_x1 [lindex $east 0]
  if {$channel_x1 - $channel_x0 > round(($pin_channel + 1.0) * $dbu)} continue
  set blockage [odb::dbBlockage_create $block [expr {$channel_x0 - $margin}] $top \
                  [expr {$channel_x1 + $margin}] [expr {$top + $depth}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Port register at its pin
# ----------------------------------------------------------------------------
# req_ready leaves from the scheduler's ready register, and the accept gate
# of req_valid reads it too. The register is held just inside the notch edge
# at its pin through global placement, so that the placer gathers its cone
# there. Left free, it went 130 um west beside the configuration decoder.
set ready_register [$block findInst {u_sched.req_ready_q$_SDFF_PP0_}]
set ready_pin      [[$block findBTerm req_ready] getBBox]
source $build/outline.tcl
$ready_register setLocation [expr {([$ready_pin xMin] + [$ready_pin xMax]) / 2}] \
                            [expr {round(($notch_y - $register_depth) * $dbu)}]
$ready_register setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Threshold plan
# ----------------------------------------------------------------------------
source flow/vt_plan.tcl
set slvt_gates [slvt_clock_gates]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density
$ready_register setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl
source flow/port_buffers.tcl

source flow/spares.tcl
source flow/scan_enable_tree.tcl

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_electrical
set design_slack [sta::worst_slack -max]
set design_tns   [sta::total_negative_slack -max]
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 > $build/reports/place_design_paths.rpt

# Registers on late paths to SLVT, then sizing and buffering, with ideal
# clocks
set slvt_registers [slvt_on_late_paths $place_slvt_slack]
repair_timing -setup

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set db [ord::get_db]

proc box_area {box} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}
}

# Cells, spares, taps and macros over the L of the core. Spare cells are
# counted apart, so that the cell count and Vt share are the function's.
set cells      0
set cell_area  0.0
set slvt       0
set spares     0
set spare_area 0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [box_area [$inst getBBox]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

source $build/outline.tcl
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]

set report [open $build/reports/place.rpt w]
puts $report [format "%-24s %10d"       "placed cells"            $cells]
puts $report [format "%-24s %10.1f um2" "cell area"               $cell_area]
puts $report [format "%-24s %10d"       "spare cells"             $spares]
puts $report [format "%-24s %10.1f um2" "spare cell area"         $spare_area]
puts $report [format "%-24s %10.1f um2" "tap area"                $tap_area]
puts $report [format "%-24s %10.1f um2" "macro area"              $macro_area]
puts $report [format "%-24s %10.1f um2" "L area"                  $l_area]
puts $report [format "%-24s %10.2f %%"  "L utilization"           [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $l_area}]]
puts $report [format "%-24s %10.2f %%"  "SLVT share"              [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-24s %10d"       "SLVT clock gates"        $slvt_gates]
puts $report [format "%-24s %10d"       "SLVT late registers"     $slvt_registers]
puts $report [format "%-24s %10.1f ps"  "WNS after repair_design" $design_slack]
puts $report [format "%-24s %10.1f ps"  "TNS after repair_design" $design_tns]
puts $report [format "%-24s %10.1f ps"  "WNS"                     [sta::worst_slack -max]]
puts $report [format "%-24s %10.1f ps"  "TNS"                     [sta::total_negative_slack -max]]
puts $report ""
slvt_register_share $report
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/place_paths.rpt
report_tns  > $build/reports/place_tns.rpt
report_wns >> $build/reports/place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.rpt

write_db  $build/place.odb
write_def $build/place.def
