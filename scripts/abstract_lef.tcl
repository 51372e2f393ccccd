# ============================================================================
# abstract_lef.tcl : LEF abstract of the L-shaped block
# ============================================================================
# Arguments by environment: BUILD_DIR (final.odb), ABSTRACT_LEF (output).
source scripts/rects.tcl
source scripts/layout_shapes.tcl

read_db $::env(BUILD_DIR)/final.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set top   [$block getName]

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc lef_rect {box} {
  join [lmap value $box { microns $value }]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set outline [lmap point [[$block getDieAreaPolygon] getPoints] { lrange $point 0 1 }]
set l_rects [polygon_rects $outline]
set die     [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 40 "The die does not start at the origin, so the abstract would shift the pins."
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each signal pin keeps a clear lane on its own layer out to the edge of the
# L that it faces, one track wider than the pin on each side, because the
# notch pins stand 0.1 um inside the edge and an obstruction across that gap
# would cut them off. The M9 straps are reached from above and keep only
# their own shapes clear.
set pins    {}
set lanes   {}
set lane_pieces {}
set highest 0
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [$layer getName] $rect]
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend lanes [$layer getName] $rect
      } else {
        set lane [edge_lane $rect $outline [$layer getPitch]]
        dict lappend lanes [$layer getName] $lane
        dict lappend lane_pieces [$layer getName] {*}[subtract_rect [list $lane] $rect]
      }
    }
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every layer up to the highest pin layer is blocked over the L alone, and
# the notch stays free on all of them. Layers above it are not used.
set routing {}
set passed 0
foreach layer [$tech getLayers] {
  if {$passed} break
  set passed [expr {[$layer getRoutingLevel] == $highest}]
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}

# Real metal of the layout near the lanes and the outline. A real shape
# inside a lane is obstructed again, so that the lane only claims free
# tracks. Each routing layer's obstructions get the width of the widest real
# shape within the layer's widest spacing of a lane or of the outline as
# their design-rule width, so that a parent's router spaces its wires from
# that width rather than from the size of the obstruction.
set outline_edges {}
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign [concat $point $next] ax ay bx by
  lappend outline_edges [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}
foreach name $routing {
  set layer [$tech findLayer $name]
  set reach [$layer getSpacing [expr {1000 * $dbu}]]
  if {[dict exists $lane_pieces $name]} {
    foreach lane [dict get $lane_pieces $name] {
      file_rect lane $name $lane
      file_rect near $name [grow $lane $reach]
    }
  }
  foreach edge $outline_edges {
    file_rect near $name [grow $edge $reach]
  }
}

set taken {}
set rule_width {}
proc real_shape {layer rect owner} {
  global taken rule_width
  set near 0
  foreach entry [filed_at $layer $rect] {
    lassign $entry kind band
    if {$kind eq "lane"} {
      lassign $rect x0 y0 x1 y1
      lassign $band bx0 by0 bx1 by1
      dict lappend taken $layer [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] \
                                      [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
    }
    set near 1
  }
  if {$near} {
    dict set rule_width $layer [expr {max([width_of $rect], [dict exists $rule_width $layer] ?
                                                            [dict get $rule_width $layer] : 0)}]
  }
}
set unhandled [layout_shapes $block]
if {[llength $unhandled]} {
  utl::error FLW 41 "Instances near the lanes in an orientation that the abstract does not transform: [lrange $unhandled 0 4]"
}

set obstructions {}
set passed 0
foreach layer [$tech getLayers] {
  if {$passed} break
  set passed [expr {[$layer getRoutingLevel] == $highest}]
  set name   [$layer getName]
  set rects $l_rects
  if {[dict exists $lanes $name]} {
    foreach lane [dict get $lanes $name] {
      set rects [subtract_rect $rects $lane]
    }
  }
  if {[dict exists $taken $name]} {
    lappend rects {*}[lsort -unique [dict get $taken $name]]
  }
  set width {}
  if {$name in $routing} {
    set width [expr {max([$layer getWidth], [dict exists $rule_width $name] ? [dict get $rule_width $name] : 0)}]
  }
  lappend obstructions $name $width $rects
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [microns [$die xMax]] BY [microns [$die yMax]] ;"
puts $lef "  SYMMETRY X Y ;"

foreach pin $pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    lassign $shape layer rect
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT [lef_rect $rect] ;"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

puts $lef "  OBS"
foreach {layer width rects} $obstructions {
  if {$width eq ""} {
    puts $lef "    LAYER $layer ;"
  } else {
    puts $lef "    LAYER $layer DESIGNRULEWIDTH [microns $width] ;"
  }
  foreach rect $rects {
    puts $lef "      RECT [lef_rect $rect] ;"
  }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "abstract: [llength $pins] pins, [expr {[llength $obstructions] / 3}] obstructed layers, [llength [concat {*}[dict values $taken]]] real shapes obstructed in lanes, design-rule widths [lmap {layer width rects} $obstructions { if {$width eq ""} continue; set width "$layer [microns $width]" }], outline [llength $outline] corners"
