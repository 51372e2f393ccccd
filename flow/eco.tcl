# ============================================================================
# eco.tcl : repair on extracted wires of the routed layout
# ============================================================================
source flow/settings.tcl
source flow/scene_check.tcl

set build $::env(BUILD_DIR)
file mkdir $build/reports $build/logs
file delete $build/reports/eco_drc.rpt $build/reports/eco.rpt

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
proc cell_libraries {pvt} {
  global lib_dir thresholds
  set files {}
  foreach vt $thresholds {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  return $files
}
set macro_libraries [lmap macro $macros {string cat $lib_dir/$macro.lib}]

foreach file [concat [cell_libraries SS] $macro_libraries [cell_libraries FF]] {
  read_liberty $file
}
read_db $build/route.odb
set ::clock_tree_built 1

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Repair and its figures rest on sign-off's extraction, which openroad makes
# from the written layout with the kit's rules. The router's own extraction
# lists less coupling with the same rules, and a repair closed on it missed
# on sign-off's.
set spef $build/eco.spef
set extractions 0

proc extract_signoff {} {
  global build spef extractions
  incr extractions
  set def $build/eco_extract.def
  set log $build/logs/eco_extract_$extractions.log
  write_def $def
  file delete $spef
  set ::env(DEF)  $def
  set ::env(SPEF) $spef
  if {[catch {exec openroad -no_splash -threads 1 -exit scripts/extract_spef.tcl >& $log}] || ![file exists $spef]} {
    utl::error FLW 71 "Extraction of the ECO layout wrote no SPEF, see $log."
  }
  file delete $def
  return $spef
}

proc read_parasitics {file} {
  global scenes
  foreach scene $scenes {
    read_spef -corner $scene $file
  }
}

# Nets, ground and coupling capacitance in fF of each SPEF
proc capacitance_totals {args} {
  set totals {}
  foreach line [split [string trim [exec python3 scripts/spef_capacitance.py {*}$args]] \n] {
    lassign $line file nets ground coupling
    dict set totals $file [list $nets $ground $coupling]
  }
  return $totals
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# Every mode is timed at SS and FF in one session, so that a repair for one
# scene is judged against the other three before it is kept. Each mode's
# SDC is read right after its own scenes and their parasitics exist, since
# its port budgets take the mean clock arrival of those scenes. Read after
# every scene existed, the func mode's SDC was left unapplied in openroad.
extract_signoff

set modes  {func shift}
set scenes {}
foreach mode $modes {
  set_mode $mode
  dict for {corner pvt} $corner_files {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [cell_libraries $pvt] $macro_libraries]
    read_spef -corner ${mode}_$corner $spef
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode constraints/ntd_$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
set group_pins [hold_group_margin_pins]
foreach mode $modes {
  set_mode $mode
  apply_hold_group_margins $group_pins
}

check_scene_endpoints $scenes $build/reports/eco.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Setup and hold of every scene, and the limit violators over all scenes
proc figures {} {
  global scenes
  set found {}
  foreach scene $scenes {
    dict set found setup_wns $scene [sta::worst_slack -max -scene $scene]
    dict set found setup_tns $scene [sta::total_negative_slack -max -scene $scene]
    dict set found hold_wns  $scene [sta::worst_slack -min -scene $scene]
    dict set found hold_tns  $scene [sta::total_negative_slack -min -scene $scene]
  }
  dict set found slew        [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout      [sta::max_fanout_violation_count]
  return $found
}

proc worst {found kind} {
  tcl::mathfunc::min {*}[dict values [dict get $found $kind]]
}

# Repairs that the figures call for, at a hold margin
proc needed_repairs {found hold_margin} {
  set setup_miss [expr {[worst $found setup_wns] < 0.0}]
  set hold_miss  [expr {[worst $found hold_wns] < $hold_margin}]
  set limit_miss [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0}]
  lmap {name miss} [list design $limit_miss setup $setup_miss hold $hold_miss] {
    if {!$miss} continue
    set name
  }
}

# Master and location of every cell, to tell what a repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

set before [figures]
set original_cells [cell_states]

# The router's own extraction of the same layout, timed on the same scenes
# for comparison only
set router_spef $build/eco_router.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $router_spef
read_parasitics $router_spef
set router_before [figures]
read_parasitics $spef
set capacitance [capacitance_totals $router_spef $spef]
file delete $router_spef

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------
# Only new, resized and moved cells may move again. Every other placed cell
# is locked around legalization, because a cell that moves takes its wires
# with it.
proc legalize_changed {reference} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $reference $name]} continue
    if {[dict get $reference $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The router can stop on a pin without access (DRT-1231) on nets that the
# repair never touched. Their wires are then taken up and the route is run
# once more.
proc route_in_detail {} {
  global signal_layers build
  set layers [split $signal_layers -]
  set route [list detailed_route -bottom_routing_layer [lindex $layers 0] \
                                 -top_routing_layer    [lindex $layers 1] \
                                 -output_drc $build/reports/eco_drc.rpt -verbose 1]
  if {![catch $route message]} return
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set block [ord::get_db_block]
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  {*}$route
}

# One round repairs on the current extraction, routes the changed cells and
# extracts again. A second round runs only where a miss is left on the new
# wires, and mends failing hold ends only: at a margin of zero or more the
# repair also pads ends that already meet it.
set max_rounds 2
set rounds     {}
set current    $before
set all_repairs {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set margin  [expr {$round == 1 ? $routed_hold_margin : -0.01}]
  set repairs [needed_repairs $current [expr {$round == 1 ? $routed_hold_margin : 0.0}]]
  if {![llength $repairs]} break
  set reference [cell_states]

  remove_fillers
  global_route -start_incremental
  if {"design" in $repairs} {
    repair_electrical
  }
  if {"setup" in $repairs} {
    repair_timing -setup
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $margin
  }
  legalize_changed $reference
  global_route -end_incremental
  route_in_detail

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  read_parasitics [extract_signoff]
  set current [figures]
  lappend rounds [list $round $repairs $current]
  foreach name $repairs {
    if {$name ni $all_repairs} {
      lappend all_repairs $name
    }
  }
  puts [format "eco: round %d (%s), setup WNS %.1f ps, hold WNS %.1f ps" \
          $round [join $repairs ", "] [worst $current setup_wns] [worst $current hold_wns]]
}
set after $current

set antenna_count [check_antennas -report_file $build/reports/eco_antenna.rpt]

# Without a new route the wires are those of the route stage.
set drc_name  [expr {[llength $rounds] ? "eco_drc.rpt" : "route_drc.rpt"}]
set drc_file  [open $build/reports/$drc_name]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# eco.spef is sign-off's extraction of exactly this layout, which threshold
# recovery reads.
write_db  $build/eco.odb
write_def $build/eco.def

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set added   0
set resized 0
set moved   0
set removed 0
set final_cells [cell_states]
dict for {name state} $final_cells {
  set master [lindex $state 0]
  if {[string match FILLER* $master]} continue
  if {![dict exists $original_cells $name]} {
    incr added
  } elseif {[lindex [dict get $original_cells $name] 0] ne $master} {
    incr resized
  } elseif {[dict get $original_cells $name] ne $state} {
    incr moved
  }
}
dict for {name state} $original_cells {
  if {![dict exists $final_cells $name] && ![string match FILLER* [lindex $state 0]]} {
    incr removed
  }
}

set report [open $build/reports/eco.rpt a]
puts $report "Timing and limits on extracted wires"
puts $report [format "%-30s %12s %12s" figure before after]
foreach mode $modes {
  foreach {kind label} {setup_wns "setup WNS" setup_tns "setup TNS"} {
    puts $report [format "%-30s %12.1f %12.1f" "$label SS $mode ps" \
                    [dict get $before $kind ${mode}_slow] [dict get $after $kind ${mode}_slow]]
  }
  puts $report [format "%-30s %12.1f %12.1f" "setup WNS FF $mode ps" \
                  [dict get $before setup_wns ${mode}_fast] [dict get $after setup_wns ${mode}_fast]]
  foreach corner {slow fast} pvt {SS FF} {
    puts $report [format "%-30s %12.1f %12.1f" "hold WNS $pvt $mode ps" \
                    [dict get $before hold_wns ${mode}_$corner] [dict get $after hold_wns ${mode}_$corner]]
    puts $report [format "%-30s %12.1f %12.1f" "hold TNS $pvt $mode ps" \
                    [dict get $before hold_tns ${mode}_$corner] [dict get $after hold_tns ${mode}_$corner]]
  }
}
foreach {kind label} {slew "slew violators" capacitance "capacitance violators" fanout "fanout violators"} {
  puts $report [format "%-30s %12d %12d" $label [dict get $before $kind] [dict get $after $kind]]
}
puts $report ""

# The routed layout as each extraction gives it, before repair. Each
# coupling capacitor counts once on each of its two nets.
lassign [dict get $capacitance $router_spef] router_nets router_ground router_coupling
lassign [dict get $capacitance $spef]        signoff_nets signoff_ground signoff_coupling
puts $report "Extractions of the routed layout"
puts $report [format "%-30s %12s %12s" figure router sign-off]
puts $report [format "%-30s %12d %12d" "nets" $router_nets $signoff_nets]
puts $report [format "%-30s %12.1f %12.1f" "ground capacitance fF" $router_ground $signoff_ground]
puts $report [format "%-30s %12.1f %12.1f" "coupling capacitance fF" $router_coupling $signoff_coupling]
puts $report [format "%-30s %12.1f %12.1f" "coupling share %" \
                [expr {100.0 * $router_coupling / ($router_ground + $router_coupling)}] \
                [expr {100.0 * $signoff_coupling / ($signoff_ground + $signoff_coupling)}]]
foreach scene $scenes {
  puts $report [format "%-30s %12.1f %12.1f" "setup WNS $scene ps" \
                  [dict get $router_before setup_wns $scene] [dict get $before setup_wns $scene]]
  puts $report [format "%-30s %12.1f %12.1f" "hold WNS $scene ps" \
                  [dict get $router_before hold_wns $scene] [dict get $before hold_wns $scene]]
}
puts $report ""

puts $report "Changes"
if {[llength $rounds]} {
  puts $report [format "%-30s %s" "repairs run" [join $all_repairs ", "]]
} else {
  puts $report [format "%-30s %s" "repairs run" \
                  "none, setup, limits and hold at $routed_hold_margin ps were met as routed"]
}
foreach entry $rounds {
  lassign $entry round repairs found
  puts $report [format "%-30s %12.1f %12.1f" "round $round setup, hold WNS ps" \
                  [worst $found setup_wns] [worst $found hold_wns]]
}
puts $report [format "%-30s %12d" "sign-off extractions" $extractions]
puts $report [format "%-30s %12d" "cells added" $added]
puts $report [format "%-30s %12d" "cells resized" $resized]
puts $report [format "%-30s %12d" "cells moved" $moved]
puts $report [format "%-30s %12d" "cells removed" $removed]
puts $report ""
puts $report "Routing"
puts $report [format "%-30s %12d" "router violations" $drc_count]
puts $report [format "%-30s %12d" "antenna violations" $antenna_count]
close $report

set paths $build/reports/eco_paths.rpt
file delete $paths
foreach scene $scenes {
  report_checks -path_delay min_max -scene $scene -group_path_count 5 -format end >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_drv.rpt
