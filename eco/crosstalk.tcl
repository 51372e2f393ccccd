# ============================================================================
# crosstalk.tcl : hold and setup repair at the crosstalk bound
# ============================================================================
source flow/settings.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set build        $::env(BUILD_DIR)
set start_db     [setting START_DB $build/final.odb]
set eco_dir      [setting ECO_DIR $build/si_eco]
set late_factor  [setting SI_LATE 2]
set early_factor [setting SI_EARLY 0]
set hold_target  [setting HOLD_MARGIN 2]
set setup_target [setting SETUP_MARGIN 25]
file mkdir $eco_dir

if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set"
}
puts "crosstalk ECO: $start_db at $::env(CORE_PERIOD_PS) ps, coupling x$late_factor late, x$early_factor early"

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
read_db $start_db
set ::clock_tree_built 1

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Spares stay as placed for later metal fixes. They are locked for the
# whole session, since a spare moved by repair would be legalized with the
# changed cells.
set block  [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend spares [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The bound is timed on sign-off's extraction, which OpenROAD makes from the
# written layout with every coupling capacitor kept. The router's own
# extraction of the release gave 12% less coupling in all, and a repair
# closed on it still missed setup by 25.5 ps and hold by 9.4 ps on
# sign-off's.
proc extract_coupled {name} {
  global eco_dir
  write_def $eco_dir/$name.def
  set ::env(DEF)  $eco_dir/$name.def
  set ::env(SPEF) $eco_dir/$name.spef
  file delete $::env(SPEF)
  exec openroad -no_splash -threads 1 -exit scripts/si_extract.tcl >& $eco_dir/$name.extract.log
  if {![file exists $::env(SPEF)]} {
    error "extraction of $name wrote no SPEF, see $eco_dir/$name.extract.log"
  }
  file delete $eco_dir/$name.def
  return $::env(SPEF)
}

set start_spef [extract_coupled start]
read_spef -name nominal $start_spef

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# Each mode's constraints are read as soon as its scenes exist. Read after
# every scene, the first mode's were found unconstrained in another timer.
# The scenes start on the nominal parasitics, so that the port budgets find
# their mean clock arrival as sign-off does.
set modes  {func shift}
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach pvt {SS FF} {
    define_scene ${mode}_$pvt -mode $mode -liberty [concat [cell_libraries $pvt] $macro_libraries] -spef nominal
    lappend scenes ${mode}_$pvt
  }
  read_sdc -mode $mode constraints/ntd_$mode.sdc
  set_propagated_clock [all_clocks]
}

# The bound goes in scene by scene, once every scene exists. A scene
# defined after early and late parasitics differ stopped the router with
# an internal error, so define_scene -spef_min and -spef_max are not used.
proc read_bound {spef} {
  global scenes late_factor early_factor
  foreach scene $scenes {
    read_spef -corner $scene -min -coupling_reduction_factor $early_factor $spef
    read_spef -corner $scene -max -coupling_reduction_factor $late_factor  $spef
  }
}
read_bound $start_spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc failing_ends {delay scene} {
  llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
             -group_path_count 1000000 -endpoint_path_count 1]
}

proc figures {} {
  global scenes
  set found {}
  foreach scene $scenes {
    dict set found $scene setup_wns  [sta::worst_slack -max -scene $scene]
    dict set found $scene setup_tns  [sta::total_negative_slack -max -scene $scene]
    dict set found $scene setup_ends [failing_ends max $scene]
    dict set found $scene hold_wns   [sta::worst_slack -min -scene $scene]
    dict set found $scene hold_tns   [sta::total_negative_slack -min -scene $scene]
    dict set found $scene hold_ends  [failing_ends min $scene]
  }
  return $found
}

# A scene without constraints shows no slack at all.
proc check_constrained {found} {
  dict for {scene values} $found {
    foreach kind {setup_wns hold_wns} {
      if {abs([dict get $values $kind]) > 1e6} {
        error "scene $scene has no $kind: its constraints did not apply"
      }
    }
  }
}

proc print_figures {label found} {
  dict for {scene values} $found {
    puts [format "%-7s %-9s setup %8.1f ps %10.1f ps %6d ends   hold %8.1f ps %10.1f ps %6d ends" \
            $label $scene [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values setup_ends] \
            [dict get $values hold_wns] [dict get $values hold_tns] [dict get $values hold_ends]]
  }
}

proc worst {found kind} {
  tcl::mathfunc::min {*}[lmap scene [dict keys $found] {dict get $found $scene $kind}]
}

# Master and location of every cell but the fillers
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set states [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $states
}

set before [figures]
check_constrained $before
print_figures before $before
set original_cells [cell_states]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Registers are outside the reach of repair (dont_use), so those at either
# end of a path still under the setup target take their SLVT twin, which
# has the same footprint. A register whose own hold slack is under the
# floor keeps its threshold, because the SLVT flop launches sooner and
# holds longer, and the port paths into u_sched could not be mended after
# such a swap.
set register_hold_floor 10

proc slvt_register {master} {
  if {![regexp {^(SDFHx[0-9])_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

proc faster_registers {slack_limit} {
  global register_hold_floor
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      if {[slvt_register [get_property $cell ref_name]] ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  set swapped 0
  dict for {name cell} $cells {
    set hold_slack 1e30
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} continue
      set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
    }
    if {$hold_slack < $register_hold_floor} continue
    replace_cell $cell [slvt_register [get_property $cell ref_name]]
    incr swapped
  }
  return $swapped
}

# Setup repair neither swaps pins nor removes buffers and leaves the clock
# tree alone, so that the netlist keeps its logic. The second round only
# sizes, since its buffers gained little for their area.
proc repair_setup {round} {
  global setup_target
  if {[worst [figures] setup_wns] >= $setup_target} {
    return 0
  }
  set options [list -setup_margin $setup_target -skip_pin_swap -skip_buffer_removal -skip_last_gasp]
  if {$round > 1} {
    lappend options -skip_buffering
  }
  repair_timing -setup {*}$options
  set registers [faster_registers $setup_target]
  puts "crosstalk ECO: round $round, $registers registers to SLVT"
  if {$registers > 0} {
    repair_timing -setup {*}$options
  }
  return $registers
}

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
proc route_in_detail {drc_report} {
  global signal_layers
  set layers [split $signal_layers -]
  set route [list detailed_route -bottom_routing_layer [lindex $layers 0] \
                                 -top_routing_layer    [lindex $layers 1] \
                                 -output_drc $drc_report -verbose 1]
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

proc router_violations {drc_report} {
  if {![file exists $drc_report]} {
    error "the router wrote no violation report ($drc_report)"
  }
  set file  [open $drc_report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# One round: repair on the current wires, legalization, incremental and
# detailed route, fill, then extraction at the bound. Returns the figures
# after each step and the router's violations.
proc repair_round {round} {
  global block eco_dir hold_target fill_cells
  set reference [cell_states]
  set drc_report $eco_dir/route_drc_$round.rpt
  file delete $drc_report

  remove_fillers
  global_route -start_incremental
  set registers [repair_setup $round]
  set setup_figures [figures]
  print_figures "$round setup" $setup_figures
  # Later rounds mend failing ends only. With a margin of zero or more the
  # repair also pads ends that already meet it, which took 1,473 buffers
  # for 34 ends in a second round at 2 ps.
  if {[worst $setup_figures hold_wns] < $hold_target} {
    repair_timing -hold -hold_margin [expr {$round == 1 ? $hold_target : -0.01}]
  }
  set hold_figures [figures]
  print_figures "$round hold" $hold_figures

  # New cells carry the ECO's name.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] || [string match FILLER* [[$inst getMaster] getName]]} continue
    $inst rename si_eco_$name
  }

  legalize_changed $reference
  global_route -end_incremental
  route_in_detail $drc_report
  filler_placement $fill_cells
  global_connect

  read_bound [extract_coupled round_$round]
  set routed_figures [figures]
  check_constrained $routed_figures
  print_figures "$round routed" $routed_figures
  return [dict create setup $setup_figures hold $hold_figures routed $routed_figures \
            drc [router_violations $drc_report] registers $registers]
}

# The first round repairs on the release wires. The new wires add coupling
# of their own, so a second round repairs on them where either target is
# still missed. The ends that fail after it are those that the second
# round's repair reported it could not mend, so no third round is run.
set rounds [dict create 1 [repair_round 1]]
set last [dict get $rounds 1 routed]
if {[worst $last setup_wns] < $setup_target || [worst $last hold_wns] < $hold_target} {
  dict set rounds 2 [repair_round 2]
}
set final_round [lindex [dict keys $rounds] end]

foreach entry $spares {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
write_db  $eco_dir/eco.odb
write_def $eco_dir/final.def
file rename -force $eco_dir/round_$final_round.spef $eco_dir/final.spef
foreach round [dict keys $rounds] {
  file delete $eco_dir/round_$round.spef
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
set final_cells [cell_states]
set changes {}
dict for {name state} $final_cells {
  set master [lindex $state 0]
  if {![dict exists $original_cells $name]} {
    lappend changes [list $name added - $master]
    continue
  }
  set old_state [dict get $original_cells $name]
  set old_master [lindex $old_state 0]
  if {$old_master ne $master} {
    lappend changes [list $name resized $old_master $master]
  } elseif {$old_state ne $state} {
    lappend changes [list $name moved $old_master $master]
  }
}
dict for {name state} $original_cells {
  if {![dict exists $final_cells $name]} {
    lappend changes [list $name removed [lindex $state 0] -]
  }
}

set counts [dict create added 0 resized 0 moved 0 removed 0]
set spares_changed 0
set table [open $eco_dir/changed_cells.tsv w]
puts $table "cell\tchange\told_master\tnew_master\tspare"
foreach change [lsort -index 0 $changes] {
  lassign $change name kind old_master new_master
  set spare [expr {[string match $spare_prefix* $name] ? "yes" : "no"}]
  if {$spare eq "yes"} {
    incr spares_changed
  }
  dict incr counts $kind
  puts $table [join [list $name $kind $old_master $new_master $spare] \t]
}
close $table

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $eco_dir/crosstalk.rpt w]
puts $report "Timing at the crosstalk bound, coupling x$late_factor late and x$early_factor early"
puts $report "Start $start_db, core period $::env(CORE_PERIOD_PS) ps"
puts $report "Targets: setup $setup_target ps, hold $hold_target ps"
puts $report ""
set columns [list before]
set stages  [list $before]
dict for {round result} $rounds {
  foreach step {setup hold routed} {
    lappend columns "$round $step"
    lappend stages [dict get $result $step]
  }
}
puts $report [format "%-10s %-14s" scene figure][join [lmap column $columns {format " %10s" $column}] ""]
foreach scene $scenes {
  foreach {kind label format} {setup_wns "setup WNS ps" %10.1f setup_tns "setup TNS ps" %10.1f
                               setup_ends "setup failing" %10d hold_wns "hold WNS ps" %10.1f
                               hold_tns "hold TNS ps" %10.1f hold_ends "hold failing" %10d} {
    set values [lmap stage $stages {format " $format" [dict get $stage $scene $kind]}]
    puts $report [format "%-10s %-14s" $scene $label][join $values ""]
  }
}
puts $report ""
puts $report "Changes"
dict for {round result} $rounds {
  puts $report [format "%-30s %8d" "round $round registers to SLVT" [dict get $result registers]]
}
foreach kind {added resized moved removed} {
  puts $report [format "%-30s %8d" "cells $kind" [dict get $counts $kind]]
}
puts $report [format "%-30s %8d" "spare cells" [llength $spares]]
puts $report [format "%-30s %8d" "spare cells changed" $spares_changed]
puts $report ""
puts $report "Routing"
dict for {round result} $rounds {
  puts $report [format "%-30s %8d" "round $round router violations" [dict get $result drc]]
}
puts $report [format "%-30s %8d" "antenna violations" $antenna_count]
close $report

file delete $eco_dir/paths.rpt
foreach scene $scenes {
  report_checks -path_delay min_max -scenes $scene -group_path_count 5 -format end >> $eco_dir/paths.rpt
}

if {$spares_changed > 0} {
  error "$spares_changed spare cells changed"
}
puts "crosstalk ECO: done"
