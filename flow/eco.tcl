# ============================================================================
# eco.tcl : repair on extracted wires of the routed layout
# ============================================================================
source flow/settings.tcl

set build $::env(BUILD_DIR)
file mkdir $build/reports
file delete $build/reports/eco_drc.rpt

# ----------------------------------------------------------------------------
# Libraries, modes and scenes
# ----------------------------------------------------------------------------
# Every mode is timed at SS and FF in one session, so that a repair for one
# scene is judged against the other three before it is kept.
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

set modes  {func shift}
set scenes {}
set_mode func
set_mode shift
foreach mode $modes {
  dict for {corner pvt} $corner_files {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [cell_libraries $pvt] $macro_libraries]
    lappend scenes ${mode}_$corner
  }
}

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC places its port budgets at the mean clock arrival of every scene
# that exists when it is read, so the scenes and their parasitics come first.
set spef $build/eco.spef
proc extract_and_read {} {
  global platform spef scenes
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}
extract_and_read

foreach mode $modes {
  read_sdc -mode $mode constraints/ntd_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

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

set setup_miss [expr {[worst $before setup_wns] < 0.0}]
set hold_miss  [expr {[worst $before hold_wns] < $routed_hold_margin}]
set limit_miss [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]
set repairs    [lmap {name miss} [list design $limit_miss setup $setup_miss hold $hold_miss] {
                  if {!$miss} continue
                  set name
                }]

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------
# Only new, resized and moved cells may move again. Every other placed cell
# is locked around legalization, because a cell that moves takes its wires
# with it.
proc legalize_changed {} {
  global original_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $original_cells $name]} continue
    if {[dict get $original_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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

if {[llength $repairs]} {
  remove_fillers
  global_route -start_incremental
  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $routed_hold_margin
  }
  legalize_changed
  global_route -end_incremental
  route_in_detail

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

set antenna_count [check_antennas -report_file $build/reports/eco_antenna.rpt]

# Without a new route the wires are those of the route stage.
set drc_name  [expr {[llength $repairs] ? "eco_drc.rpt" : "route_drc.rpt"}]
set drc_file  [open $build/reports/$drc_name]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
write_db  $build/eco.odb
write_def $build/eco.def

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if {[llength $repairs]} {
  extract_and_read
}
set after [figures]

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

set report [open $build/reports/eco.rpt w]
puts $report "Timing and limits on extracted wires"
puts $report [format "%-30s %12s %12s" figure before after]
foreach mode $modes {
  foreach {kind label} {setup_wns "setup WNS" setup_tns "setup TNS"} {
    puts $report [format "%-30s %12.1f %12.1f" "$label SS $mode ps" \
                    [dict get $before $kind ${mode}_slow] [dict get $after $kind ${mode}_slow]]
  }
  foreach corner {slow fast} pvt {SS FF} {
    puts $report [format "%-30s %12.1f %12.1f" "hold WNS $pvt $mode ps" \
                    [dict get $before hold_wns ${mode}_$corner] [dict get $after hold_wns ${mode}_$corner]]
  }
}
foreach {kind label} {slew "slew violators" capacitance "capacitance violators" fanout "fanout violators"} {
  puts $report [format "%-30s %12d %12d" $label [dict get $before $kind] [dict get $after $kind]]
}
puts $report ""
puts $report "Changes"
if {[llength $repairs]} {
  puts $report [format "%-30s %s" "repairs run" [join $repairs ", "]]
} else {
  puts $report [format "%-30s %s" "repairs run" \
                  "none, setup, limits and hold at $routed_hold_margin ps were met as routed"]
}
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
