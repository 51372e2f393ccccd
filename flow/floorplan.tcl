# ============================================================================
# floorplan.tcl : L outline, macro rows, pins and taps
# ============================================================================
source flow/settings.tcl

set build $::env(BUILD_DIR)

read_lefs
read_libs
read_verilog $build/synth.v
link_design ntd
read_sdc constraints/ntd_func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# Area to hold
# ----------------------------------------------------------------------------
# Every flip-flop is counted at the size of its scan twin, because the swap
# follows at once and the outline must hold the scan netlist.
set plain_master [$db findMaster $plain_flop]
set scan_master  [$db findMaster $scan_flop]
set scan_area    [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$master eq $plain_master} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is centred on the core, and the notch takes the core's northeast
# corner.
set core_x0 [expr {($die_width - $core_width) / 2.0}]
set core_y0 [expr {($die_height - $core_height) / 2.0}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x [expr {$core_x1 - $notch_width}]
set notch_y [expr {$core_y1 - $notch_height}]
set l_area  [expr {$core_width * $core_height - $notch_width * $notch_height}]

set die_x1       $die_width
set die_y1       $die_height
set die_notch_x  [expr {$notch_x + $core_x0}]
set die_notch_y  [expr {$notch_y + $core_y0}]
set core_outline [list $core_x0 $core_y0  $core_x1 $core_y0  $core_x1 $notch_y  $notch_x $notch_y  $notch_x $core_y1  $core_x0 $core_y1]
set die_outline  [list 0 0  $die_x1 0  $die_x1 $die_notch_y  $die_notch_x $die_notch_y  $die_notch_x $die_y1  0 $die_y1]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The notch belongs to the texture filter unit. It has no rows, and every
# routing layer above the rails is blocked so that no wire or strap enters
# it. The blockage keeps a small gap to the die's edge, where it would else
# touch the pins.
set notch_gap 0.1
set notch_box [lmap value [list [expr {$die_notch_x + $notch_gap}] [expr {$die_notch_y + $notch_gap}] $die_x1 $die_y1] {
  expr {round($value * $dbu)}
}]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 2} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Instances are found by master and by name, and taken in the order of their
# bank numbers (4 * grid + bank), so grid 0 lies west of grid 1.
proc find_macros {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set bias_banks  [find_macros fakeram7_256x32 *bias*]
set index_banks [lmap name [find_macros fakeram7_256x32] {
  if {$name in $bias_banks} continue
  set name
}]
set cb_banks     [find_macros fakeram_256x64]
set weight_banks [find_macros fakeram_256x128]

foreach {kind count} {index_banks 8 cb_banks 8 bias_banks 1 weight_banks 1} {
  if {[llength [set $kind]] != $count} {
    utl::error FLW 2 "Found [llength [set $kind]] SRAMs for $kind, expected $count."
  }
}

set index_master  [$db findMaster fakeram7_256x32]
set cb_master     [$db findMaster fakeram_256x64]
set weight_master [$db findMaster fakeram_256x128]
set index_width   [microns [$index_master getWidth]]
set index_height  [microns [$index_master getHeight]]
set cb_width      [microns [$cb_master getWidth]]
set cb_height     [microns [$cb_master getHeight]]
set weight_width  [microns [$weight_master getWidth]]
set weight_height [microns [$weight_master getHeight]]

set index_pair  [expr {2 * $index_width + $pin_channel}]
set cb_pair     [expr {2 * $cb_width + $pin_channel}]
set bias_unit   [expr {$index_width + $pin_channel}]
set south_row   [expr {4 * $cb_pair + $bias_unit}]

# The index row and the weight SRAM with its channel share the west arm's
# north edge.
set west_needed [expr {4 * $index_pair + $weight_channel + $weight_width}]
if {$west_needed > $notch_x - $core_x0} {
  utl::error FLW 1 "The west arm is [format %.2f [expr {$notch_x - $core_x0}]] um wide, and its north macro row needs [format %.2f $west_needed] um."
}

# Mirrored pair: the west macro is flipped (MY) so that both face the
# channel between them with their pins. The west macro stands exactly at x,
# so that it can abut its neighbour, and the east macro on the site grid
# beyond the channel. The east edge of the pair is returned.
proc place_pair {west east x y} {
  global pin_channel site_width
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  set x [snap_up [expr {[right_edge $west] + $pin_channel}] $site_width]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  right_edge $east
}

proc right_edge {name} {
  microns [[[[ord::get_db_block] findInst $name] getBBox] xMax]
}

proc left_edge {name} {
  microns [[[[ord::get_db_block] findInst $name] getBBox] xMin]
}

# South row: codebook pairs of grid 0, the bias SRAM, codebook pairs of
# grid 1, spread over the full width with equal gaps. The last pair stands
# flush with the east edge, and the rest spread west of it, less a margin
# for the snaps to the site grid. Each entry of south_channels holds the
# west and east edge of a pin channel.
set east [lindex $cb_banks 7]
set west [lindex $cb_banks 6]
place_macro -macro_name $east -location [list [expr {$core_x1 - $cb_width}] $core_y0] -orientation R0 -exact
set last_pair [expr {floor(([left_edge $east] - $pin_channel - $cb_width) / $site_width) * $site_width}]
place_macro -macro_name $west -location [list $last_pair $core_y0] -orientation MY -exact
dict set south_channels 3 [list [right_edge $west] [left_edge $east]]

set snap_margin [expr {10 * $site_width}]
set south_gap [expr {($last_pair - $core_x0 - ($south_row - $cb_pair) - $snap_margin) / 4.0}]
set x $core_x0
foreach unit {0 1 bias 2} {
  if {$unit eq "bias"} {
    set bias [lindex $bias_banks 0]
    set x [snap_up [expr {$x + $pin_channel}] $site_width]
    place_macro -macro_name $bias -location [list $x $core_y0] -orientation R0
    dict set south_channels bias [list [expr {[left_edge $bias] - $pin_channel}] [left_edge $bias]]
    set x [expr {[right_edge $bias] + $south_gap}]
  } else {
    set west [lindex $cb_banks [expr {2 * $unit}]]
    set east [lindex $cb_banks [expr {2 * $unit + 1}]]
    set x [place_pair $west $east [snap_up $x $site_width] $core_y0]
    dict set south_channels $unit [list [right_edge $west] [left_edge $east]]
    set x [expr {$x + $south_gap}]
  }
}

# North row of the west arm: index pairs from the west edge, back to back.
# Abutting macros merge their blockages, where a sliver between them would
# break the spacing rules.
set index_y [expr {$core_y1 - $index_height}]
set x $core_x0
for {set pair 0} {$pair < 4} {incr pair} {
  set x [place_pair [lindex $index_banks [expr {2 * $pair}]] [lindex $index_banks [expr {2 * $pair + 1}]] $x $index_y]
}

# The weight SRAM stands in the corner of the north edge and the notch's
# vertical edge, with its pins facing west into its own channel.
set weight_x [expr {$notch_x - $weight_width}]
set weight_y [expr {$core_y1 - $weight_height}]
place_macro -macro_name [lindex $weight_banks 0] -location [list $weight_x $weight_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# The centre of a pin on the nearest track of its layer, across the layer's
# direction
proc on_track {layer position} {
  global dbu
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / $step)}]
  expr {($origin + $index * $step) / double($dbu)}
}

# Pins of one group stand one step apart along an edge, from a start point.
# On the notch's edge they stay a spacing short of it, because the checker
# takes the notch as metal.
proc place_row {names edge start} {
  global pin_layer_across pin_layer_along pin_depth pin_step notch_pin_gap die_notch_y
  set half [expr {$pin_depth / 2.0}]
  set position $start
  foreach name $names {
    switch $edge {
      south {
        set layer  $pin_layer_across
        set size   [list 0.024 $pin_depth]
        set center [list [on_track $layer $position] $half]
      }
      notch {
        set layer  $pin_layer_across
        set size   [list 0.024 $pin_depth]
        set center [list [on_track $layer $position] [expr {$die_notch_y - $notch_pin_gap - $half}]]
      }
      west {
        set layer  $pin_layer_along
        set size   [list $pin_depth 0.024]
        set center [list $half [on_track $layer $position]]
      }
    }
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    set position [expr {$position + $pin_step}]
  }
}

# Request and return on the notch's horizontal edge, from its inner corner
set request_pins [concat [port_names req_valid] [port_names req_data*] [port_names req_ready]]
set return_pins  [concat [port_names ret_valid] [port_names ret_ready] [port_names ret_data*]]
place_row [concat $request_pins $return_pins] notch [expr {$die_notch_x + 1.0}]

# Fill stream on the west edge, centred between the macro rows
set fill_pins [concat [port_names fill_tvalid] [port_names fill_tready] [port_names fill_tlast] [port_names fill_tdata*]]
set band_low  [expr {$core_y0 + $cb_height + $macro_halo}]
set band_high [expr {$index_y - $macro_halo}]
set fill_span [expr {([llength $fill_pins] - 1) * $pin_step}]
place_row $fill_pins west [expr {($band_low + $band_high - $fill_span) / 2.0}]

# Clocks, resets and scan in the channels of the south row: the fill
# domain in the west channel, the core clock and reset in the middle.
set channel_pins [dict create \
  0    {clk_fill rst_fill_n scan_in[7] scan_out[7]} \
  1    {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]} \
  bias {clk_core rst_core_n scan_en} \
  2    {scan_in[3] scan_out[3] scan_in[4] scan_out[4]} \
  3    {scan_in[5] scan_out[5] scan_in[6] scan_out[6]}]
dict for {unit names} $channel_pins {
  set span [expr {([llength $names] - 1) * $pin_step}]
  set center [expr {([lindex [dict get $south_channels $unit] 0] + [lindex [dict get $south_channels $unit] 1]) / 2.0}]
  place_row $names south [expr {$center - $span / 2.0}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
set tap_master [$db findMaster $tap_cell]
set tap_area   0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap_area [expr {$tap_area + [microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
  }
}
set l_utilization [expr {($cell_area + $macro_area + $tap_area) / $l_area}]

file mkdir $build/reports
set report [open $build/reports/floorplan.rpt w]
puts $report [format "%-16s %10.3f um"  "core width"    $core_width]
puts $report [format "%-16s %10.3f um"  "core height"   $core_height]
puts $report [format "%-16s %10.3f um"  "notch width"   $notch_width]
puts $report [format "%-16s %10.3f um"  "notch height"  $notch_height]
puts $report [format "%-16s %10.3f um"  "die width"     $die_width]
puts $report [format "%-16s %10.3f um"  "die height"    $die_height]
puts $report [format "%-16s %10.1f um2" "L area"        $l_area]
puts $report [format "%-16s %10.1f um2" "cell area"     $cell_area]
puts $report [format "%-16s %10.1f um2" "macro area"    $macro_area]
puts $report [format "%-16s %10.1f um2" "tap area"      $tap_area]
puts $report [format "%-16s %10d"       "flip-flops"    $flop_count]
puts $report [format "%-16s %10.2f %%"  "L utilization" [expr {100.0 * $l_utilization}]]
puts $report [format "%-16s %10.2f %%"  "allowed"       [expr {100.0 * $utilization_max}]]
close $report

# The outline is frozen, so a netlist that outgrew it stops the flow here.
if {$l_utilization > $utilization_max} {
  utl::error FLW 3 [format "The netlist fills %.2f%% of the frozen L, above the %.1f%% allowed." \
    [expr {100.0 * $l_utilization}] [expr {100.0 * $utilization_max}]]
}

# Outline for later stages
set outline [open $build/outline.tcl w]
foreach name {core_x0 core_y0 core_x1 core_y1 notch_x notch_y die_notch_x die_notch_y} {
  puts $outline [format "set %-12s %.3f" $name [set $name]]
}
close $outline

write_db  $build/floorplan.odb
write_def $build/floorplan.def
