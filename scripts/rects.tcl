# ============================================================================
# rects.tcl : rectangle helpers for the abstract and its check
# ============================================================================
# A rectangle is {x0 y0 x1 y1} in database units.

# Rectangles of a rectilinear polygon, one per x slab and y span
proc polygon_rects {points} {
  set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
  set count [llength $points]
  set rects {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set middle [expr {($x0 + $x1) / 2.0}]
    set ys {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points [expr {($i + 1) % $count}]] bx by
      if {$ay == $by && min($ax, $bx) < $middle && $middle < max($ax, $bx)} {
        lappend ys $ay
      }
    }
    foreach {y0 y1} [lsort -integer $ys] {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}

proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  expr {wide($x1 - $x0) * ($y1 - $y0)}
}

# Area that two rectangles share, zero where they only touch
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}
}

# The rectangles less the cutter, as up to four pieces each
proc subtract_rect {rects cutter} {
  lassign $cutter cx0 cy0 cx1 cy1
  set result {}
  foreach rect $rects {
    if {[overlap_area $rect $cutter] == 0} {
      lappend result $rect
      continue
    }
    lassign $rect x0 y0 x1 y1
    if {$cx0 > $x0} {
      lappend result [list $x0 $y0 $cx0 $y1]
    }
    if {$cx1 < $x1} {
      lappend result [list $cx1 $y0 $x1 $y1]
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} {
      lappend result [list $mx0 $y0 $mx1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend result [list $mx0 $cy1 $mx1 $y1]
    }
  }
  return $result
}

# Lane from a pin to the nearest outline edge, widened by margin on the
# sides along that edge
proc edge_lane {rect points margin} {
  lassign $rect x0 y0 x1 y1
  set count [llength $points]
  set best {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    if {$ay == $by && max($x0, min($ax, $bx)) < min($x1, max($ax, $bx))} {
      set distance [expr {min(abs($ay - $y0), abs($ay - $y1))}]
      set lane [list [expr {$x0 - $margin}] [expr {min($y0, $ay)}] [expr {$x1 + $margin}] [expr {max($y1, $ay)}]]
    } elseif {$ax == $bx && max($y0, min($ay, $by)) < min($y1, max($ay, $by))} {
      set distance [expr {min(abs($ax - $x0), abs($ax - $x1))}]
      set lane [list [expr {min($x0, $ax)}] [expr {$y0 - $margin}] [expr {max($x1, $ax)}] [expr {$y1 + $margin}]]
    } else {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $lane]
    }
  }
  lindex $best 1
}
