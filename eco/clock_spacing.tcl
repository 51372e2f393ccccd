# ============================================================================
# clock_spacing.tcl : double spacing on clock nets, rerouted in place
# ============================================================================
source flow/settings.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set build       $::env(BUILD_DIR)
set start_db    [setting START_DB $build/final.odb]
set spacing_dir [setting SPACING_DIR $build/si_spacing]
file mkdir $spacing_dir

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
read_libs {slow fast}
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/ntd_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# The tree is walked from the clock ports through the A or CLK pin of every
# buffer, inverter and clock gate, as the crosstalk analysis walks it.
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue [lmap port {clk_core clk_fill} {[$block findBTerm $port] getNet}]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set tree_nets  [clock_nets]
set ruled_nets {}
set open_nets  {}
foreach net $tree_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled_nets $net
  } else {
    lappend open_nets $net
  }
}
if {[llength $open_nets] == 0} {
  error "no clock net without a rule in $start_db"
}

proc wire_length {nets} {
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

set length_before [dict create spaced [wire_length $open_nets] clock [wire_length $tree_nets] \
                     all [wire_length [signal_nets]]]

# ----------------------------------------------------------------------------
# Locked placement
# ----------------------------------------------------------------------------
# No cell may move, so that every other net keeps its wires.
proc placement_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set placed_before [placement_states]
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Spacing rule and reroute
# ----------------------------------------------------------------------------
# Width stays at the layer's own. The tree's trunk rule doubles width and
# spacing on M5 and M7, but the router draws all of that wire at the least
# width and default spacing (taper), since the kit has no cut or width entry
# for the doubled metal.
set spacing_rule {M2:M7 *2}
create_ndr -name clock_spacing -spacing $spacing_rule

set congestion_report $spacing_dir/congestion.rpt
set drc_report        $spacing_dir/route_drc.rpt
file delete $congestion_report $drc_report

global_route -start_incremental
foreach net $open_nets {
  assign_ndr -ndr clock_spacing -net [$net getName]
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $congestion_report

proc report_lines {file} {
  if {![file exists $file]} {
    error "the router wrote no report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
set congested_edges [report_lines $congestion_report]
puts "clock spacing: $congested_edges congested gcell edges after global route"

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
               -top_routing_layer    [lindex [split $signal_layers -] 1] \
               -output_drc $drc_report -verbose 1
set drc_count     [report_lines $drc_report]
set antenna_count [check_antennas -report_file $spacing_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set moved 0
dict for {name state} [placement_states] {
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $state} {
    incr moved
  }
}
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

set unrouted 0
foreach net $open_nets {
  set rule [$net getNonDefaultRule]
  if {[$net getWire] eq "NULL" || $rule eq "NULL" || [$rule getName] ne "clock_spacing"} {
    incr unrouted
  }
}

set length_after [dict create spaced [wire_length $open_nets] clock [wire_length $tree_nets] \
                    all [wire_length [signal_nets]]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $spacing_dir/clock_spacing.rpt w]
puts $report "Clock spacing on $start_db"
puts $report "Rule clock_spacing: spacing $spacing_rule, layer width"
puts $report ""
puts $report [format "%-36s %8d" "clock nets" [llength $tree_nets]]
puts $report [format "%-36s %8d" "clock nets with a rule before" [llength $ruled_nets]]
puts $report [format "%-36s %8d" "clock nets given the spacing rule" [llength $open_nets]]
puts $report [format "%-36s %8d" "spaced nets unrouted or unruled" $unrouted]
puts $report [format "%-36s %8d" "cells moved or changed" $moved]
puts $report [format "%-36s %8d" "congested gcell edges" $congested_edges]
puts $report [format "%-36s %8d" "router violations" $drc_count]
puts $report [format "%-36s %8d" "antenna violations" $antenna_count]
puts $report ""
puts $report [format "%-24s %12s %12s %9s" "wire length" "before um" "after um" "change"]
foreach {kind label} {spaced "spaced clock nets" clock "all clock nets" all "all signal nets"} {
  set old [dict get $length_before $kind]
  set new [dict get $length_after $kind]
  puts $report [format "%-24s %12.1f %12.1f %8.2f%%" $label $old $new [expr {100.0 * ($new - $old) / $old}]]
}
close $report

if {$moved > 0 || $unrouted > 0} {
  error "$moved cells moved and $unrouted spaced nets unrouted or without the rule"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
write_db  $spacing_dir/final.odb
write_def $spacing_dir/final.def
puts "clock spacing: done"
