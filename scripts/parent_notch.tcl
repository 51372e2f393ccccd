# ============================================================================
# parent_notch.tcl : abstract placed and routed to in a parent
# ============================================================================
# Arguments by environment: ABSTRACT (the block's LEF), ORIENT (R0, MX, MY
# or R180), PLATFORM_DIR, WORK (scratch folder) and PARENT_FAULT (a
# deliberate grid error, see parent_grid.tcl). The parent holds the block
# and one buffer per request and return pin, placed in the notch, and the
# router connects them to the pins. The parent's supply grid then joins
# every M9 strap from the Pad layer. Prints the routing and grid results.
source flow/settings.tcl
source scripts/parent_grid.tcl

foreach name {ABSTRACT ORIENT WORK} {
  if {![info exists ::env($name)]} {
    error "parent_notch: $name is not set"
  }
}
set orient $::env(ORIENT)
if {$orient ni {R0 MX MY R180}} {
  error "parent_notch: orientation $orient is not one that the abstract allows"
}

read_lefs
read_lef $::env(ABSTRACT)

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set master [$db findMaster ntd]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Parent netlist
# ----------------------------------------------------------------------------
# Each request input is driven by a buffer in the notch. Each return output
# drives buffers there, whose outputs feed the request inputs in turn, so
# that every net runs between the notch and the block's notch edge.
set inputs  {}
set outputs {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![regexp {^(req|ret)_} $name]} continue
  if {[$mterm getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set inputs  [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

# Ports of the abstract by name, with the width of each bus
proc groups {pins} {
  set found {}
  foreach pin $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
      dict set found $name [expr {[dict exists $found $name] ? max([dict get $found $name], $bit + 1) : $bit + 1}]
    } else {
      dict set found $pin 0
    }
  }
  return $found
}

proc wire_bits {prefix pins} {
  lmap pin $pins { regsub {^(\w+)} $pin "${prefix}_\\1" }
}

set verilog $::env(WORK)/parent_$orient.v
set file [open $verilog w]
puts $file "module ntd_parent ();"
set connections {}
foreach {prefix pins} [list from $outputs to $inputs] {
  dict for {name bits} [groups $pins] {
    set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
    puts $file "  wire ${range}${prefix}_$name;"
    lappend connections "    .$name\(${prefix}_$name\)"
  }
}
set sources [wire_bits from $outputs]
foreach target [wire_bits to $inputs] index [lsearch -all $inputs *] {
  puts $file "  BUFx2_ASAP7_75t_R u_drive_$index (.A([lindex $sources [expr {$index % [llength $sources]}]]), .Y($target));"
}
puts $file "  ntd u_ntd ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $verilog
link_design ntd_parent

set block  [ord::get_db_block]
set macro  [$block findInst u_ntd]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set loads  [lmap index [lsearch -all $inputs *] { $block findInst u_drive_$index }]
puts "parent: [llength $inputs] request and return inputs, [llength $outputs] outputs, [llength $loads] buffers"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The block sits 10 um inside the parent's die on every side, in the
# orientation under test. Rows cover the whole core, so the buffers are put
# on row sites by hand: a placer takes the abstract's size box for the block
# and would move them out of the notch.
set margin 10.0
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
  -core_area [list 1.08 2.16 [expr {$die_x - 1.08}] [expr {$die_y - 2.16}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

$macro setOrient $orient
$macro setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]

# The block's pins stand on its own tracks, which the parent's tracks meet
# only where the block is placed on their pitch. The block is moved by less
# than one pitch, so that the first request pin lies on a track of its layer.
set iterm  [$macro findITerm [lindex $inputs 0]]
set layer  [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
set layer  [[lindex $layer 0] getTechLayer]
set grid   [$block findTrackGrid $layer]
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
set pin_box [$iterm getBBox]
set center [expr {$vertical ? ([$pin_box xMin] + [$pin_box xMax]) / 2 : ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set track  [lindex $tracks [expr {[lsearch -sorted -integer -bisect $tracks [expr {$center - 1}]] + 1}]]
set shift [expr {$track - $center}]
lassign [$macro getLocation] location_x location_y
if {$vertical} {
  $macro setLocation [expr {$location_x + $shift}] $location_y
} else {
  $macro setLocation $location_x [expr {$location_y + $shift}]
}
$macro setPlacementStatus FIRM
puts [format "block moved by %.3f um onto the %s tracks" [expr {double($shift) / $dbu}] [$layer getName]]

# The notch in the block's own frame: the size box beyond the M1
# obstructions that reach its north and east edges
set block_w [$master getWidth]
set block_h [$master getHeight]
set notch_x 0
set notch_y 0
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] ne "M1"} continue
  if {[$obstruction yMax] == $block_h} {
    set notch_x [expr {max($notch_x, [$obstruction xMax])}]
  }
  if {[$obstruction xMax] == $block_w} {
    set notch_y [expr {max($notch_y, [$obstruction yMax])}]
  }
}
if {$notch_x >= $block_w || $notch_y >= $block_h} {
  error "parent_notch: the abstract has no notch at its northeast corner"
}

# Block frame to parent frame: MX mirrors y, MY mirrors x, R180 both
set placed_box [$macro getBBox]
proc to_parent {x y} {
  global orient placed_box block_w block_h
  if {$orient in {MY R180}} {
    set x [expr {$block_w - $x}]
  }
  if {$orient in {MX R180}} {
    set y [expr {$block_h - $y}]
  }
  list [expr {[$placed_box xMin] + $x}] [expr {[$placed_box yMin] + $y}]
}
lassign [to_parent $notch_x $notch_y] ax ay
lassign [to_parent $block_w $block_h] bx by
set notch [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]

# The pin edge is the notch's horizontal edge nearest the block's pins.
set pin_xs {}
set pin_ys {}
foreach pin [concat $inputs $outputs] {
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      lassign [to_parent [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]] x y
      lappend pin_xs $x
      lappend pin_ys $y
    }
  }
}
set pin_y [lindex $pin_ys 0]
set edge  [expr {abs($pin_y - [lindex $notch 1]) < abs($pin_y - [lindex $notch 3]) ? "low" : "high"}]

set box [$macro getBBox]
puts [format "block %s, box %.3f %.3f %.3f %.3f, notch %.3f %.3f %.3f %.3f, pins on its %s edge, x %.3f to %.3f" \
        $orient {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] \
        {*}[lmap value $notch { expr {double($value) / $dbu} }] \
        [expr {$edge eq "low" ? "south" : "north"}] \
        [expr {double([tcl::mathfunc::min {*}$pin_xs]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$pin_xs]) / $dbu}]]

# ----------------------------------------------------------------------------
# Buffers in the notch
# ----------------------------------------------------------------------------
# Every other row from 2 um off the pin edge, each buffer one cell width
# apart, over the span of the pins and 2 um inside the notch's ends
set gap   [expr {round(2.0 * $dbu)}]
set x_low  [expr {max([lindex $notch 0] + $gap, [tcl::mathfunc::min {*}$pin_xs] - $gap)}]
set x_high [expr {min([lindex $notch 2] - $gap, [tcl::mathfunc::max {*}$pin_xs] + $gap)}]
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < [lindex $notch 1] + $gap || [$row_box yMax] > [lindex $notch 3] - $gap} continue
  lappend rows [list [$row_box yMin] $row]
}
set rows [lsort -integer -index 0 -[expr {$edge eq "low" ? "increasing" : "decreasing"}] $rows]

set cell_w [$buffer getWidth]
set placed 0
foreach entry [lmap {first second} $rows { set first }] {
  lassign $entry row_y row
  set site_w [[$row getSite] getWidth]
  set row_x  [[$row getBBox] xMin]
  set x [expr {$row_x + (($x_low - $row_x + $site_w - 1) / $site_w) * $site_w}]
  while {$placed < [llength $loads] && $x + $cell_w <= $x_high} {
    set cell [lindex $loads $placed]
    $cell setOrient [$row getOrient]
    $cell setLocation $x $row_y
    $cell setPlacementStatus FIRM
    incr placed
    set x [expr {$x + 2 * $cell_w}]
  }
  if {$placed == [llength $loads]} break
}
if {$placed < [llength $loads]} {
  error "parent_notch: only $placed of [llength $loads] buffers fit in the notch"
}

set outside 0
foreach cell $loads {
  set cell_box [$cell getBBox]
  if {[$cell_box xMin] < [lindex $notch 0] || [$cell_box yMin] < [lindex $notch 1] ||
      [$cell_box xMax] > [lindex $notch 2] || [$cell_box yMax] > [lindex $notch 3]} {
    incr outside
  }
}
puts "buffers placed: $placed, outside the notch: $outside"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Parent signals on M2 to M7, as in the block
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(WORK)/drc_$orient.rpt -verbose 0

set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
if {[file exists $::env(WORK)/drc_$orient.rpt]} {
  set handle [open $::env(WORK)/drc_$orient.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
set signal_nets [llength [$block getNets]]

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
# Pad straps across the block and V9 cut arrays onto its M9 straps, planned
# in the block's frame and placed with it. Strap ends at the block's edge
# run on to the die's edge.
set m9 [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M9"} {
        dict lappend m9 $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set fault [expr {[info exists ::env(PARENT_FAULT)] ? $::env(PARENT_FAULT) : ""}]
set plan [parent_grid_plan $tech $m9 [list $block_w $block_h] [list $notch_x $notch_y $block_w $block_h] $fault]

foreach {net type} {VDD POWER VSS GROUND} {
  set supply [odb::dbNet_create $block $net]
  $supply setSpecial
  $supply setSigType $type
  set iterm [$macro findITerm $net]
  $iterm connect $supply
  $iterm setSpecial
}

set die [$block getDieArea]
parent_grid_build $block $plan to_parent [$die xMin] [$die xMax]

# The check reads the grid back against the abstract's straps where they
# were placed.
set placed [dict map {net boxes} $m9 {
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    lassign [to_parent $x0 $y0] ax ay
    lassign [to_parent $x1 $y1] bx by
    list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
  }
}]
set supply_grid [parent_grid_check $block $placed $notch [dict get $plan spacing]]
set joined [dict get $supply_grid joined]
set total  [dict get $supply_grid total]
set unjoined [expr {[dict get $total VDD] - [dict get $joined VDD] + [dict get $total VSS] - [dict get $joined VSS]}]
set empty [expr {[dict get $total VDD] == 0 || [dict get $total VSS] == 0}]
if {$fault ne ""} {
  puts "grid fault applied: $fault"
}

write_def $::env(WORK)/parent_$orient.def
puts [format "parent %s: %d nets, %d unrouted, %d buffers outside the notch, %d router violations" \
        $orient $signal_nets $unrouted $outside $violations]
puts [format "grid %s: %d M9 straps, %d unjoined (VDD %d of %d, VSS %d of %d), %d Pad straps, %d cut arrays, %d cut arrays on the other net, %d grid shapes in the notch or within %.3f um of it" \
        $orient [expr {[dict get $total VDD] + [dict get $total VSS]}] $unjoined \
        [dict get $joined VDD] [dict get $total VDD] [dict get $joined VSS] [dict get $total VSS] \
        [dict get $supply_grid pads] [dict get $supply_grid cuts] [dict get $supply_grid other] [dict get $supply_grid in_notch] \
        [expr {double([dict get $plan spacing]) / $dbu}]]
if {$unrouted || $outside || $violations || $empty || $unjoined || [dict get $supply_grid other] || [dict get $supply_grid in_notch]} {
  exit 1
}
