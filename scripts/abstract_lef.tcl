# ============================================================================
# abstract_lef.tcl : LEF abstract of the L-shaped block
# ============================================================================
# Arguments by environment: BUILD_DIR (final.odb), ABSTRACT_LEF (output).
source scripts/rects.tcl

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
  utl::error FLW 10 "The die does not start at the origin, so the abstract would shift the pins."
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
        dict lappend lanes [$layer getName] [edge_lane $rect $outline [$layer getPitch]]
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
  lappend obstructions $name $rects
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
foreach {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef "      RECT [lef_rect $rect] ;"
  }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "abstract: [llength $pins] pins, [expr {[llength $obstructions] / 2}] obstructed layers, outline [llength $outline] corners"
