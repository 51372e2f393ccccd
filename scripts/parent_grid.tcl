# ============================================================================
# parent_grid.tcl : parent Pad straps and V9 cuts over the block
# ============================================================================
# Boxes are lists {x0 y0 x1 y1} in database units. The plan is made in the
# block's own frame, from its M9 supply straps, its size and its notch, so
# that every orientation of the block sees the same grid.

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The Pad straps run along the Pad layer's own direction, across the M9
# straps. They repeat at the M9 pitch of one net, with VDD and VSS
# alternating, so that a Pad strap of each net crosses every M9 strap of
# its net once in each pitch. Each is as wide as half that pitch less the
# Pad spacing. Straps of the rows beside the notch stop one Pad spacing
# short of it.
#
# FAULT names a deliberate error for the check to find: unjoined (no cuts
# on one VSS strap), notch (one strap runs through the notch) or short
# (cuts from a VDD strap onto a VSS strap).
proc parent_grid_plan {tech straps size notch {fault ""}} {
  if {$fault ni {"" unjoined notch short}} {
    error "parent_grid: unknown fault $fault"
  }
  set pad [$tech findLayer Pad]
  set cut [$tech findLayer V9]
  if {$pad eq "NULL" || $cut eq "NULL"} {
    error "parent_grid: the kit has no Pad or V9 layer"
  }
  if {[$pad getDirection] ne "HORIZONTAL"} {
    error "parent_grid: the Pad layer is not horizontal, across the M9 straps"
  }

  # Pitch of one net from the west edges of its straps
  set pitch {}
  foreach net {VDD VSS} {
    set edges [lsort -integer -unique [lmap box [dict get $straps $net] { lindex $box 0 }]]
    if {[llength $edges] < 2} {
      error "parent_grid: $net has [llength $edges] M9 straps"
    }
    set steps [lmap low [lrange $edges 0 end-1] high [lrange $edges 1 end] { expr {$high - $low} }]
    lappend pitch [tcl::mathfunc::min {*}$steps]
  }
  if {[lindex $pitch 0] != [lindex $pitch 1]} {
    error "parent_grid: VDD and VSS straps repeat at different pitches ($pitch)"
  }
  set pitch   [lindex $pitch 0]
  set step    [expr {$pitch / 2}]
  set spacing [$pad getSpacing]
  set width   [expr {$step - $spacing}]

  # Cut arrays. The via rule's cut pitch leaves less than the V9 spacing
  # between cuts, so the cuts are spaced by the layer's own rule.
  set rule [$tech findViaGenerateRule Pad_M9]
  if {$rule eq "NULL"} {
    error "parent_grid: the kit has no Pad_M9 via rule"
  }
  set cut_size 0
  set enclosure {0 0}
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    if {[$layer_rule hasRect]} {
      set cut_size [[$layer_rule getRect] dx]
    }
    if {[$layer_rule hasEnclosure] && [[$layer_rule getLayer] getName] eq "Pad"} {
      set enclosure [$layer_rule getEnclosure]
    }
  }
  set cut_space [$cut getSpacing]
  if {$cut_size <= 0 || $cut_space <= 0} {
    error "parent_grid: no V9 cut size or spacing in the kit"
  }

  # Straps centred on the height of the M9 straps
  lassign $size block_w block_h
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  set low  [tcl::mathfunc::min {*}[lmap box [concat {*}[dict values $straps]] { lindex $box 1 }]]
  set high [tcl::mathfunc::max {*}[lmap box [concat {*}[dict values $straps]] { lindex $box 3 }]]
  set count [expr {($high - $low - $width) / $step + 1}]
  set first [expr {$low + ($high - $low - $width - ($count - 1) * $step) / 2}]

  # Each strap ends at the block's edge or short of the notch
  set pads {}
  set through 0
  for {set index 0} {$index < $count} {incr index} {
    set net [expr {$index % 2 ? "VDD" : "VSS"}]
    set y0  [expr {$first + $index * $step}]
    set y1  [expr {$y0 + $width}]
    set x0  0
    set x1  $block_w
    set west edge
    set east edge
    if {$y1 + $spacing > $notch_y0 && $y0 - $spacing < $notch_y1} {
      if {$fault eq "notch" && !$through && $y1 > $notch_y0 && $y0 < $notch_y1} {
        set through 1
      } elseif {$notch_x0 > 0} {
        set x1 [expr {$notch_x0 - $spacing}]
        set east notch
      } else {
        set x0 [expr {$notch_x1 + $spacing}]
        set west notch
      }
    }
    lappend pads [list $net $x0 $y0 $x1 $y1 $west $east]
  }

  # Cut arrays where a Pad strap crosses an M9 strap of its net
  set skipped [lindex [lsort -integer -index 0 [dict get $straps VSS]] end]
  set cut_pitch [expr {$cut_size + $cut_space}]
  set cuts {}
  set shorted 0
  foreach strap $pads {
    lassign $strap net x0 y0 x1 y1
    foreach m9_net {VDD VSS} {
      foreach box [dict get $straps $m9_net] {
        if {$m9_net ne $net} {
          if {$fault ne "short" || $net ne "VDD" || $shorted} continue
          set shorted 1
        }
        if {$fault eq "unjoined" && $box eq $skipped} continue
        lassign $box bx0 by0 bx1 by1
        set cx0 [expr {max($x0, $bx0)}]
        set cy0 [expr {max($y0, $by0)}]
        set cx1 [expr {min($x1, $bx1)}]
        set cy1 [expr {min($y1, $by1)}]
        set columns [expr {($cx1 - $cx0 + $cut_space) / $cut_pitch}]
        set rows    [expr {($cy1 - $cy0 + $cut_space) / $cut_pitch}]
        if {$cx1 <= $cx0 || $cy1 <= $cy0 || $columns < 1 || $rows < 1} continue
        lappend cuts [list $net $cx0 $cy0 $cx1 $cy1 $columns $rows]
      }
    }
  }

  dict create pads $pads cuts $cuts width $width step $step spacing $spacing \
    cut_size $cut_size cut_space $cut_space enclosure $enclosure
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# MAP is a command that takes a point of the block's frame to the target's.
# Strap ends at the block's edge are run out to X_LOW or X_HIGH, on their
# side, where the parent's grid goes on.
proc parent_grid_build {block plan map x_low x_high} {
  set tech [[$block getDataBase] getTech]
  set pad  [$tech findLayer Pad]
  set rule [$tech findViaGenerateRule Pad_M9]

  set wires [dict create]
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      error "parent_grid: no net $net"
    }
    dict set wires $net [odb::dbSWire_create $supply ROUTED]
  }

  # Pad straps
  foreach strap [dict get $plan pads] {
    lassign $strap net x0 y0 x1 y1 west east
    lassign [{*}$map $x0 $y0] ax ay
    lassign [{*}$map $x1 $y1] bx by
    set ends [list [list $ax $west] [list $bx $east]]
    lassign [lsort -integer -index 0 $ends] low high
    set left  [expr {[lindex $low 1] eq "edge" ? $x_low : [lindex $low 0]}]
    set right [expr {[lindex $high 1] eq "edge" ? $x_high : [lindex $high 0]}]
    odb::dbSBox_create [dict get $wires $net] $pad $left [expr {min($ay, $by)}] $right [expr {max($ay, $by)}] STRIPE
  }

  # One generated via for each size of cut array
  set vias [dict create]
  foreach cut [dict get $plan cuts] {
    lassign $cut net x0 y0 x1 y1 columns rows
    set name parent_v9_${columns}x${rows}
    if {![dict exists $vias $name]} {
      set via [odb::dbVia_create $block $name]
      set params [odb::dbViaParams]
      $params setBottomLayer [$tech findLayer M9]
      $params setCutLayer    [$tech findLayer V9]
      $params setTopLayer    $pad
      $params setXCutSize    [dict get $plan cut_size]
      $params setYCutSize    [dict get $plan cut_size]
      $params setXCutSpacing [dict get $plan cut_space]
      $params setYCutSpacing [dict get $plan cut_space]
      $params setXTopEnclosure [lindex [dict get $plan enclosure] 0]
      $params setYTopEnclosure [lindex [dict get $plan enclosure] 1]
      $params setNumCutCols  $columns
      $params setNumCutRows  $rows
      $via setViaGenerateRule $rule
      $via setViaParams $params
      dict set vias $name $via
    }
    lassign [{*}$map [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
    odb::dbSBox_create [dict get $wires $net] [dict get $vias $name] $x $y STRIPE
  }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Reads the grid back from the supply nets' special wires. STRAPS holds the
# block's M9 straps by net in the same frame. An M9 strap is joined where a
# V9 cut array of its own net lies on it, under a Pad strap of that net.
# No shape may come nearer the notch than CLEARANCE.
proc parent_grid_check {block straps notch clearance} {
  set pads  {VDD {} VSS {}}
  set cuts  {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {[[$via getTopLayer] getName] eq "Pad"} {
            lappend cuts [list $net $rect]
          }
        } elseif {[[$box getTechLayer] getName] eq "Pad"} {
          dict lappend pads $net $rect
        }
      }
    }
  }

  # Joins and cuts onto the other net
  set joined [dict create VDD 0 VSS 0]
  set other 0
  foreach net {VDD VSS} {
    foreach box [dict get $straps $net] {
      set found 0
      foreach cut $cuts {
        lassign $cut cut_net rect
        if {![boxes_overlap $rect $box]} continue
        if {$cut_net ne $net} {
          incr other
          continue
        }
        foreach strap [dict get $pads $net] {
          if {[box_inside $rect $strap]} {
            set found 1
            break
          }
        }
      }
      dict incr joined $net $found
    }
  }

  # Shapes in the notch or within the clearance of it
  lassign $notch x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  set in_notch 0
  foreach rect [concat [dict get $pads VDD] [dict get $pads VSS] [lmap cut $cuts { lindex $cut 1 }]] {
    if {[boxes_overlap $rect $keep_out]} {
      incr in_notch
    }
  }

  dict create joined $joined total [dict map {net boxes} $straps { llength $boxes }] other $other \
    in_notch $in_notch pads [expr {[llength [dict get $pads VDD]] + [llength [dict get $pads VSS]]}] \
    cuts [llength $cuts]
}
