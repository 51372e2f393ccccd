# ============================================================================
# spares.tcl : spare cell groups spread among the registers
# ============================================================================
# Sourced by place.tcl after global placement, scan stitching and the port
# buffers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Registers by region
# ----------------------------------------------------------------------------
proc register_region {name} {
  global spare_regions
  set name [string map {\\ ""} $name]
  foreach {region patterns} $spare_regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
  lappend registers [list {*}[centre $inst] [register_region [$inst getName]]]
}
if {[llength $registers] == 0} {
  utl::error FLW 30 "No registers found for the spare groups."
}

# ----------------------------------------------------------------------------
# Squares
# ----------------------------------------------------------------------------
# The core is cut into squares of spare_pitch. A square where the front end,
# the fetch path or the fill side holds most registers is cut into four,
# because control logic is where most functional fixes land.
set pitch [expr {round($spare_pitch * $dbu)}]
proc square_of {x y size} {
  global core
  list [expr {($x - [$core xMin]) / $size}] [expr {($y - [$core yMin]) / $size}]
}

set coarse [dict create]
foreach register $registers {
  lassign $register x y
  dict lappend coarse [square_of $x $y $pitch] $register
}

set squares {}
foreach key [lsort -dictionary [dict keys $coarse]] {
  set members [dict get $coarse $key]
  set votes [dict create]
  foreach register $members {
    dict incr votes [lindex $register 2]
  }
  set region lane
  set most   0
  foreach {name -} $spare_regions {
    if {[dict exists $votes $name] && [dict get $votes $name] > $most} {
      set region $name
      set most   [dict get $votes $name]
    }
  }

  if {$region eq "lane"} {
    lappend squares [list $region $members]
    continue
  }
  set fine [dict create]
  foreach register $members {
    lassign $register x y
    dict lappend fine [square_of $x $y [expr {$pitch / 2}]] $register
  }
  foreach quarter [lsort -dictionary [dict keys $fine]] {
    lappend squares [list $region [dict get $fine $quarter]]
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group stands at the register nearest the centroid of its square's
# registers, so that it lies on rows and inside the square. Its cells are
# laid out in one line there and legalized with the rest.
proc nearest_register {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach register $members {
    set sum_x [expr {$sum_x + [lindex $register 0]}]
    set sum_y [expr {$sum_y + [lindex $register 1]}]
  }
  set mean_x [expr {$sum_x / [llength $members]}]
  set mean_y [expr {$sum_y / [llength $members]}]
  set best ""
  foreach register $members {
    lassign $register x y
    set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

set db  [ord::get_db]
set tie ""
foreach {kind cell count} $spare_group {
  if {[$db findMaster $cell] eq "NULL"} {
    utl::error FLW 31 "Spare cell $cell is not in the libraries."
  }
  if {[string match TIELO* $cell]} {
    set tie $kind
  }
}
if {$tie eq ""} {
  utl::error FLW 32 "The spare group has no TIELO to tie its inputs."
}

set row_height [[$db findMaster [lindex $spare_group 1]] getHeight]
set group_width 0
foreach {kind cell count} $spare_group {
  set group_width [expr {$group_width + $count * [[$db findMaster $cell] getWidth]}]
}

set index       [dict create]
set groups      {}
set spare_cells {}
set tie_nets    {}
foreach square $squares {
  lassign $square region members
  dict incr index $region
  set group $spare_prefix${region}_[format %03d [dict get $index $region]]
  lassign [nearest_register $members] x y
  set x [expr {max([$core xMin], $x - $group_width / 2)}]
  set y [expr {$y - $row_height / 2}]

  set tie_net [odb::dbNet_create $block ${group}_tie]
  foreach {kind cell count} $spare_group {
    set master [$db findMaster $cell]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${group}_$kind$copy]
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]

      # Every input on the group's TIELO, every other output open
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($kind eq $tie && [$iterm isOutputSignal])} {
          $iterm connect $tie_net
        }
      }
      lappend spare_cells $inst
    }
  }
  lappend groups   [list $group $region [llength $members]]
  lappend tie_nets $tie_net
}

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------
# Repair and buffer removal leave dont_touch cells and nets alone.
foreach net $tie_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $spare_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $build/reports
set report [open $build/reports/spares.rpt w]
puts $report [format "%-8s %8s %10s %12s" region groups registers "spare cells"]
set group_cells 0
foreach {kind cell count} $spare_group {
  incr group_cells $count
}
foreach {region -} $spare_regions {
  set count 0
  set served 0
  foreach entry $groups {
    if {[lindex $entry 1] eq $region} {
      incr count
      incr served [lindex $entry 2]
    }
  }
  puts $report [format "%-8s %8d %10d %12d" $region $count $served [expr {$count * $group_cells}]]
}
puts $report [format "%-8s %8d %10d %12d" total [llength $groups] [llength $registers] \
                [expr {[llength $groups] * $group_cells}]]
close $report
