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
# and lies exactly on a rail of its own net (VSS on even row edges, VDD on
# odd ones), because a wider one would stand in the way of the other net's
# stacks and leave its rails floating beneath.
define_pdn_grid -name core -voltage_domains CORE -pins M9

set m8_pitch  [expr {$m8_rows * $row_height}]
set m8_offset [expr {4 * $row_height - $m8_width / 2.0}]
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
add_pdn_stripe -grid core -layer M5 -width $core_strap -pitch $core_pitch \
               -offset [expr {$m9_offset + $m9_pitch / 4.0}] -snap_to_grid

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
