# ============================================================================
# layout_shapes.tcl : real metal of the layout near the open parts
# ============================================================================
# Rectangles are filed by routing layer in 2 um bins (dict bands, entries
# {kind rect}). layout_shapes calls real_shape for every wire, via, special
# wire, pin and cell shape of the block that can reach a filed rectangle.

set bands {}

proc grow {rect margin} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc width_of {rect} {
  lassign $rect x0 y0 x1 y1
  expr {min($x1 - $x0, $y1 - $y0)}
}

proc bin_size {} {
  expr {2 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

proc file_rect {kind layer rect} {
  global bands
  set bin [bin_size]
  lassign $rect x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bands $layer,$bx,$by [list $kind $rect]
    }
  }
}

# Filed rectangles of one layer that share area with rect
proc filed_at {layer rect} {
  global bands
  set bin [bin_size]
  lassign $rect x0 y0 x1 y1
  set found {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bands $layer,$bx,$by]} continue
      foreach entry [dict get $bands $layer,$bx,$by] {
        if {[overlap_area $rect [lindex $entry 1]] > 0} {
          lappend found $entry
        }
      }
    }
  }
  return $found
}

proc via_shapes {via x y owner} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      real_shape [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $owner
    }
  }
}

proc wire_shape {shape owner} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set via_box [$via getBBox]
    via_shapes $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] $owner
  } else {
    real_shape [[$shape getTechLayer] getName] \
      [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $owner
  }
}

# Returns the instances near a band in an orientation that it does not
# transform, and sets ::scanned to the number of wire shapes read.
proc layout_shapes {block} {
  global bands
  set scanned 0

  # Routed wires, by whichever wire iterator the tool offers
  set shape [odb::dbShape]
  if {[llength [info commands odb::dbWireShapeItr]]} {
    set shape_itr [odb::dbWireShapeItr]
  } else {
    set path_itr   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[info exists shape_itr]} {
      $shape_itr begin $wire
      while {[$shape_itr next $shape]} {
        incr scanned
        wire_shape $shape [$net getName]
      }
    } else {
      $path_itr begin $wire
      while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          incr scanned
          wire_shape [$path_shape cget -shape] [$net getName]
        }
      }
    }
  }

  # Special wires
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr scanned
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          via_shapes $via $x $y [$net getName]
        } else {
          real_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
        }
      }
    }
  }
  set ::scanned $scanned

  # Pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        real_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          "pin [$bterm getName]"
      }
    }
  }

  # Cell and macro shapes, of instances whose box reaches a band
  set layers [lsort -unique [lmap key [dict keys $bands] { lindex [split $key ,] 0 }]]
  set unhandled {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set reaches 0
    foreach layer $layers {
      if {[llength [filed_at $layer $rect]]} {
        set reaches 1
        break
      }
    }
    if {!$reaches} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      lappend unhandled "[$inst getName] $orient"
      continue
    }
    lassign $rect x0 y0
    set cell   [$inst getMaster]
    set width  [$cell getWidth]
    set height [$cell getHeight]
    set shapes [$cell getObstructions]
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach item $shapes {
      set layer [$item getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lassign [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]] sx0 sy0 sx1 sy1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $sx1}] [expr {$width - $sx0}]] sx0 sx1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $sy1}] [expr {$height - $sy0}]] sy0 sy1
      }
      real_shape [$layer getName] [list [expr {$x0 + $sx0}] [expr {$y0 + $sy0}] [expr {$x0 + $sx1}] [expr {$y0 + $sy1}]] \
        "[$inst getName] ([$cell getName])"
    }
  }
  return $unhandled
}
