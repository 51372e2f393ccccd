# ============================================================================
# pdn.tcl : supply rails, M8 and M9 mesh, SRAM straps
# ============================================================================
source flow/settings.tcl

set build $::env(BUILD_DIR)

read_db $build/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M9 straps are the block's supply pins, and stacked vias take each one
# down to every rail of its net that it crosses. A stack is only a few cuts
# wide, because a stack as wide as the strap would block the vertical
# tracks of M3, M5 and M7 under it.
#
# M8 ties the M9 straps into a mesh. Each M8 strap is narrower than a row
# and is centred on a rail of its own net (VSS on even row edges, VDD on
# odd ones), because a strap over a rail of the other net keeps that
# rail's stack from passing. The offset runs from the core's lower edge to
# the centre of the first strap, so it takes off no half width.
define_pdn_grid -name core -voltage_domains CORE -pins M9

set m8_pitch  [expr {$m8_rows * $row_height}]
set m8_offset [expr {4 * $row_height}]
set m8_gap    [expr {($m8_rows / 2 - 1) * $row_height - $m8_width}]
set m9_offset [expr {$m9_pitch / 4.0}]

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_gap -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -snap_to_grid

# Thin M5 straps between the M9 straps tap the rails every few microns,
# because the 18 nm rails themselves would else set most of the drop. They
# also give the grid a lower layer, which it adds in the short rows between
# two macros that no M9 strap crosses, and they rise to the M8 mesh.
#
# Each M5 strap stands at a quarter point between two M9 straps, about
# 0.5 um clear of both, because an M5 strap under an M9 strap keeps every
# stack of that strap off the rails. They are not snapped to their tracks,
# whose 0.048 um pitch does not divide the 10.88 um of the M9 straps.
add_pdn_stripe -grid core -layer M5 -width $core_strap -pitch $core_pitch \
               -offset [expr {$m9_offset + $core_pitch / 4.0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $upper_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supply pins run along M4. M5 straps cross them and rise to
# the M8 mesh. Each grid ends at its macro's outline, since macros of the
# index row stand back to back and a grid over its neighbour would land
# vias beside the neighbour's pins.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer M5 -width $macro_strap -pitch $macro_pitch -offset [expr {$macro_pitch / 4.0}] -snap_to_grid

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $upper_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Stacks under the M9 straps
# ----------------------------------------------------------------------------
# The tool drops a stack without a message wherever a shape of another
# layer stands in its way. An M5 strap under an M9 strap, or within a few
# nanometres of its edge, takes every stack off that strap. Each strap must
# therefore reach most rails of its net that it crosses. A rail under its
# own net's M8 strap gets no stack and is tied to that strap by the M5
# straps instead, which costs one crossing in twenty.
set stack_share 0.85

proc grid_shapes {net} {
  set straps {}
  set rails  {}
  set bottoms {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] eq "M2"} { lappend bottoms [list $x $y] }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list $x [$box yMin] [$box yMax]]
      } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $y [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $straps $rails $bottoms]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set starved 0
foreach net {VDD VSS} {
  lassign [grid_shapes $net] straps rails bottoms
  set net_rails  0
  set net_stacks 0
  set lowest     1.0
  foreach strap $straps {
    lassign $strap strap_x strap_y0 strap_y1
    set crossed {}
    foreach rail $rails {
      lassign $rail rail_y rail_x0 rail_x1
      if {$rail_x0 <= $strap_x && $strap_x <= $rail_x1 && $strap_y0 <= $rail_y && $rail_y <= $strap_y1} {
        dict set crossed $rail_y 1
      }
    }
    set stacked {}
    foreach bottom $bottoms {
      lassign $bottom x y
      if {$x == $strap_x && [dict exists $crossed $y]} { dict set stacked $y 1 }
    }
    set rail_count  [dict size $crossed]
    set stack_count [dict size $stacked]
    incr net_rails  $rail_count
    incr net_stacks $stack_count
    if {$rail_count > 0} {
      set lowest [expr {min($lowest, double($stack_count) / $rail_count)}]
    }
    if {$rail_count > 0 && $stack_count < $stack_share * $rail_count} {
      puts [format "M9 %s strap at x %.3f has stacks on %d of %d rails" \
              $net [expr {double($strap_x) / $dbu}] $stack_count $rail_count]
      incr starved
    }
  }

  # Stack summary
  if {$net_rails == 0} {
    utl::error FLW 33 "No M9 $net strap crosses a rail."
  }
  puts [format "M9 %s stacks on %d of %d rail crossings (%.1f%%), lowest strap %.1f%%" \
          $net $net_stacks $net_rails [expr {100.0 * $net_stacks / $net_rails}] [expr {100.0 * $lowest}]]
}
if {$starved > 0} {
  utl::error FLW 34 "$starved M9 straps reach too few rails through their stacks."
}

# The grid makes a pin wherever one of its shapes meets the die's edge.
# Only the M9 straps stay pins.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set layers [lsort -unique [lmap box [$bpin getBoxes] { [$box getTechLayer] getName }]]
      if {$layers ne "M9"} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Checkpoint and checks
# ----------------------------------------------------------------------------
write_db  $build/pdn.odb
write_def $build/pdn.def

check_power_grid -net VDD
check_power_grid -net VSS
