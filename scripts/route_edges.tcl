# ============================================================================
# route_edges.tcl : overflowed gcell edges after repair, by layer
# ============================================================================
source flow/settings.tcl

# Build read, folder written
set build $::env(BUILD_DIR)
set out   $::env(EDGE_DIR)
file mkdir $out

# Route stage, global part
read_libs {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/ntd_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
apply_hold_group_margins [hold_group_margin_pins]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/route_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin $global_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repaired.rpt
write_guides $out/route.guide

# Same routes as the stage
# These steps copy the route stage by hand, so a change there would leave
# this session on other routes. Both reports must match the stage's own.
proc read_text {file} {
  if {![file exists $file]} {
    utl::error FLW 70 "No file $file."
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
foreach name {route_congestion.rpt route_congestion_repaired.rpt} {
  if {[read_text $out/$name] ne [read_text $build/reports/$name]} {
    utl::error FLW 71 "$name differs from the route stage's, so these are not its routes."
  }
}

# Edges of the repaired report
set edges {}
set text [read_text $out/route_congestion_repaired.rpt]
set pattern {violation type: (Horizontal|Vertical) congestion\s+srcs: ([^\n]*)\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
foreach {all direction sources capacity usage congestion x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  set nets {}
  foreach source $sources {
    lappend nets [string range $source 4 end]
  }
  lappend edges [dict create direction $direction nets [lsort $nets] capacity $capacity \
                   usage $usage congestion $congestion box [list $x0 $y0 $x1 $y1]]
}
set listed [regexp -all -line {^violation type} $text]
if {$listed == 0 || [llength $edges] != $listed} {
  utl::error FLW 72 "Parsed [llength $edges] of $listed edges of the repaired report."
}

# Grid and layers
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  dict set layers $name [expr {[$layer getDirection] eq "HORIZONTAL" ? "Horizontal" : "Vertical"}]
}

# Edge between gcell (x, y) and the next one east or north. The saved grid
# keeps for each gcell and layer its edge's tracks before blockage and
# adjustment, and the usage with the lost tracks added.
proc edge_key {direction x y} {
  return "$direction,$x,$y"
}

# Guide boxes that cross the edges of interest
proc crossing_nets {guide_file wanted step} {
  # wanted: window of gcells, then the edge keys inside it
  set found {}
  set handle [open $guide_file]
  set net ""
  while {[gets $handle line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} {
      set net ""
      continue
    }
    if {[llength $line] == 1} {
      set net $line
      continue
    }
    lassign $line x0 y0 x1 y1 name
    set column0 [expr {$x0 / $step}]
    set column1 [expr {$x1 / $step - 1}]
    set row0    [expr {$y0 / $step}]
    set row1    [expr {$y1 / $step - 1}]
    set keys {}
    foreach {window window_keys} $wanted {
      lassign $window low_x low_y high_x high_y
      if {$column1 >= $low_x && $column0 <= $high_x && $row1 >= $low_y && $row0 <= $high_y} {
        lappend keys {*}$window_keys
      }
    }
    foreach key $keys {
      lassign [split $key ,] direction x y
      if {$direction eq "Horizontal"} {
        set hit [expr {$row0 <= $y && $y <= $row1 && $column0 <= $x && $x + 1 <= $column1}]
      } else {
        set hit [expr {$column0 <= $x && $x <= $column1 && $row0 <= $y && $y + 1 <= $row1}]
      }
      if {$hit} {
        dict set found $key $name $net 1
      }
    }
  }
  close $handle
  return $found
}

# Each reported edge, the edges up to three gcells beside it on the same
# cut line, and those of the gcell west or south of it, since the box gives
# one gcell of the edge
set reach 3
set wanted {}
foreach edge $edges {
  lassign [dict get $edge box] x0 y0
  set x [expr {round($x0 * $dbu) / $step}]
  set y [expr {round($y0 * $dbu) / $step}]
  set direction [dict get $edge direction]
  for {set offset -$reach} {$offset <= $reach} {incr offset} {
    foreach base [list $x [expr {$x - 1}]] {
      dict set wanted [edge_key $direction $base [expr {$y + $offset}]] 1
    }
    foreach base [list $y [expr {$y - 1}]] {
      dict set wanted [edge_key $direction [expr {$x + $offset}] $base] 1
    }
  }
}
# Keys grouped by a window of gcells around each edge, so that most guide
# boxes are passed by on one test
set windows {}
foreach key [dict keys $wanted] {
  lassign [split $key ,] direction x y
  set window [list [expr {$x / 16 * 16 - 1}] [expr {$y / 16 * 16 - 1}] [expr {$x / 16 * 16 + 17}] [expr {$y / 16 * 16 + 17}]]
  dict lappend windows $window $key
}
set crossing [crossing_nets $out/route.guide $windows $step]

# Tracks of each wanted edge on each layer of its direction: capacity
# after blockage and adjustment, usage from the guides, tracks before both
proc edge_figures {crossing} {
  global grid tech layers wanted_keys
  set figures {}
  foreach key $wanted_keys {
    lassign [split $key ,] direction x y
    foreach {name layer_direction} $layers {
      if {$layer_direction ne $direction} continue
      set layer [$tech findLayer $name]
      set nets {}
      if {[dict exists $crossing $key $name]} {
        set nets [lsort [dict keys [dict get $crossing $key $name]]]
      }
      set usage  [llength $nets]
      set tracks [expr {round([$grid getCapacity $layer $x $y])}]
      set lost   [expr {round([$grid getUsage $layer $x $y]) - $usage}]
      dict set figures $key $name [list [expr {$tracks - $lost}] $usage $nets $tracks]
    }
  }
  return $figures
}
set wanted_keys [concat {*}[dict values $windows]]
set figures [edge_figures $crossing]

# Capacity without the layer adjustment, from a global route of the same
# placement at none. Its routes serve for nothing else.
set_global_routing_layer_adjustment $signal_layers 0
global_route -congestion_report_file $out/route_congestion_unadjusted.rpt
write_guides $out/route_unadjusted.guide
set open_figures [edge_figures [crossing_nets $out/route_unadjusted.guide $windows $step]]
dict for {key by_layer} $figures {
  dict for {name values} $by_layer {
    set open_capacity [lindex [dict get $open_figures $key $name] 0]
    if {$open_capacity < [lindex $values 0] || $open_capacity > [lindex $values 3]} {
      utl::error FLW 74 "Edge $key on $name: capacity $open_capacity without adjustment, [lindex $values 0] with it, of [lindex $values 3] tracks."
    }
  }
}

proc edge_layer {key name} {
  global figures open_figures
  return [list {*}[dict get $figures $key $name] [lindex [dict get $open_figures $key $name] 0]]
}

# Edge figures summed over its layers
proc edge_sum {key} {
  global layers
  lassign [split $key ,] direction
  set capacity 0
  set usage 0
  set nets {}
  foreach {name layer_direction} $layers {
    if {$layer_direction ne $direction} continue
    lassign [edge_layer $key $name] layer_capacity layer_usage layer_nets
    incr capacity $layer_capacity
    incr usage $layer_usage
    lappend nets {*}$layer_nets
  }
  return [list $capacity $usage [lsort -unique $nets]]
}

# Table
set table [open $out/route_edges.txt w]
puts $table "# Made by scripts/route_edges.tcl from $build/cts.odb"
set number 0
foreach edge $edges {
  incr number
  lassign [dict get $edge box] x0 y0 x1 y1
  set x [expr {round($x0 * $dbu) / $step}]
  set y [expr {round($y0 * $dbu) / $step}]
  set direction [dict get $edge direction]

  # The reported gcell is one side of the edge. The side whose guides give
  # the report's nets, capacity and usage is taken, and none is a failure.
  set chosen ""
  foreach candidate [list [list $x $y] [expr {$direction eq "Horizontal" ? [list [expr {$x - 1}] $y] : [list $x [expr {$y - 1}]]}]] {
    set key [edge_key $direction {*}$candidate]
    lassign [edge_sum $key] capacity usage nets
    if {$capacity == [dict get $edge capacity] && $usage == [dict get $edge usage] && $nets eq [dict get $edge nets]} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 73 "Edge $number at ($x0, $y0): no side of it matches the report."
  }
  lassign $chosen x y
  set key [edge_key $direction $x $y]
  if {$direction eq "Horizontal"} {
    set line_um [format "x %.2f, y %.2f to %.2f" [expr {($x + 1) * $step / double($dbu)}] $y0 $y1]
    set next    "gcell ($x, $y) to ([expr {$x + 1}], $y)"
  } else {
    set line_um [format "y %.2f, x %.2f to %.2f" [expr {($y + 1) * $step / double($dbu)}] $x0 $x1]
    set next    "gcell ($x, $y) to ($x, [expr {$y + 1}])"
  }
  puts $table ""
  puts $table "edge $number  $direction  $next  $line_um  report capacity [dict get $edge capacity] usage [dict get $edge usage] over [dict get $edge congestion]"
  puts $table [format "  %-6s %8s %10s %10s %8s %8s %8s" layer tracks unadjusted capacity usage over free]
  foreach {name layer_direction} $layers {
    if {$layer_direction ne $direction} continue
    lassign [edge_layer $key $name] capacity usage nets tracks open_capacity
    puts $table [format "  %-6s %8d %10d %10d %8d %8d %8d" $name $tracks $open_capacity $capacity $usage \
                   [expr {max(0, $usage - $capacity)}] [expr {max(0, $capacity - $usage)}]]
    puts $table "    nets $name: $nets"
  }

  # Free tracks of each layer on the edges beside it along the cut line
  puts $table [format "  %-6s %s" beside "free tracks at gcell offsets -$reach to +$reach"]
  foreach {name layer_direction} $layers {
    if {$layer_direction ne $direction} continue
    set row {}
    for {set offset -$reach} {$offset <= $reach} {incr offset} {
      if {$direction eq "Horizontal"} {
        set side [edge_key $direction $x [expr {$y + $offset}]]
      } else {
        set side [edge_key $direction [expr {$x + $offset}] $y]
      }
      lassign [edge_layer $side $name] side_capacity side_usage
      lappend row [format "%4d" [expr {$side_capacity - $side_usage}]]
    }
    puts $table [format "  %-6s %s" $name [join $row ""]]
  }
}
close $table
puts "wrote $out/route_edges.txt"
