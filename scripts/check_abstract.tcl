# ============================================================================
# check_abstract.tcl : LEF abstract read back against the final DEF
# ============================================================================
# Arguments by environment: LEF (abstract), DEF (final layout), PLATFORM_DIR.
# Prints one line per check and exits 1 if any fails.
source flow/settings.tcl
source scripts/rects.tcl
source scripts/layout_shapes.tcl

read_lefs
read_lef $::env(LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set top   [$block getName]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc area_um2 {area} {
  global dbu
  format %.4f [expr {double($area) / $dbu / $dbu}]
}

proc box_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  verdict macro 0 "the LEF holds no macro $top"
  exit 1
}

set die      [$block getDieArea]
# The die polygon is taken from the DEF's own DIEAREA line, because the
# database gives this Tcl no list of its points.
set def [open $::env(DEF)]
while {[gets $def line] >= 0 && ![regexp {^\s*DIEAREA\s} $line]} {}
close $def
set outline [lmap {x y} [regexp -all -inline {\-?\d+} $line] { list $x $y }]
if {[llength $outline] < 4} {
  verdict outline 0 "no DIEAREA polygon in the DEF: $line"
  exit 1
}
set l_rects  [polygon_rects $outline]
set die_rect [box_rect $die]
set notch    [list $die_rect]
foreach rect $l_rects {
  set notch [subtract_rect $notch $rect]
}
set l_area 0
foreach rect $l_rects {
  incr l_area [rect_area $rect]
}

set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
verdict size $size_ok "LEF [microns [$master getWidth]] x [microns [$master getHeight]], die box [microns [$die dx]] x [microns [$die dy]] um"
lassign [$master getOrigin] origin_x origin_y
verdict class [expr {[$master getType] eq "BLOCK" && $origin_x == 0 && $origin_y == 0}] \
  "[$master getType], origin $origin_x $origin_y"
verdict notch [expr {[llength $notch] == 1}] \
  "[llength $notch] box: [join [lmap rect $notch { lmap value $rect { microns $value } }] {, }]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin must match the DEF in direction, use, and the set of its boxes
# with their layers.
proc def_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_rect $box]]
    }
  }
  lsort $shapes
}

proc lef_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_rect $box]]
    }
  }
  lsort $shapes
}

set mismatches {}
set matched    0
set pin_shapes {}
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend mismatches "$name missing"
    continue
  }
  set expected [def_shapes $bterm]
  set found    [lef_shapes $mterm]
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend mismatches "$name is [$mterm getIoType] [$mterm getSigType], DEF [$bterm getIoType] [$bterm getSigType]"
  } elseif {$found ne $expected} {
    lappend mismatches "$name boxes [lindex $found 0], DEF [lindex $expected 0]"
  } else {
    incr matched
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
if {$extra != 0} {
  lappend mismatches "the LEF has [llength [$master getMTerms]] pins, the DEF [llength [$block getBTerms]]"
}
verdict pins [expr {![llength $mismatches]}] \
  "$matched of [llength [$block getBTerms]] pins equal the DEF's in direction, use, layer and boxes"
foreach line [lrange $mismatches 0 9] {
  puts "      $line"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# On every layer no shape of the abstract may reach into the notch or out
# of the die. On a layer with obstructions, obstructions and pins together
# must cover the L but for the lanes kept clear to the pins.
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [box_rect $box]
    }
  }
}
foreach box [$master getObstructions] {
  dict lappend obstruction_shapes [[$box getTechLayer] getName] [box_rect $box]
}

set lowest_cover 1.0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set pins [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
  set obstructions [expr {[dict exists $obstruction_shapes $name] ? [dict get $obstruction_shapes $name] : {}}]

  set in_notch 0
  set outside  0
  set covered  0
  foreach rect [concat $pins $obstructions] {
    foreach part $notch {
      incr in_notch [overlap_area $rect $part]
    }
    set inside 0
    foreach part $l_rects {
      incr inside [overlap_area $rect $part]
    }
    incr outside [expr {[rect_area $rect] - $inside}]
    incr covered $inside
  }

  set ok [expr {$in_notch == 0 && $outside == 0}]
  set detail [format "%4d obstructions %4d pin shapes  notch %s" [llength $obstructions] [llength $pins] \
                [expr {$in_notch == 0 ? "free" : "[area_um2 $in_notch] um2 taken"}]]
  if {[llength $obstructions]} {
    set cover [expr {double($covered) / $l_area}]
    set lowest_cover [expr {min($lowest_cover, $cover)}]
    set ok [expr {$ok && $cover >= 0.99 && $cover <= 1.0}]
    append detail [format "  L covered %.2f%%" [expr {100.0 * $cover}]]
  }
  if {$outside} {
    append detail "  [area_um2 $outside] um2 outside the die"
  }
  verdict "layer $name" $ok $detail
}

# ----------------------------------------------------------------------------
# Real shapes at the open parts
# ----------------------------------------------------------------------------
# A parent's wires come near the block's metal only where a routing layer
# is open: in a lane, in the notch and outside the die. No real shape of the
# layout may lie in a lane, and no real shape within the layer's widest
# spacing of an open part may be wider than the width that the abstract
# gives its obstructions (the design-rule width, else the obstruction's
# own), because the parent's router spaces its wires from that width.

# Open parts and their bands, by routing layer
set claims     {}
set lane_count {}
set outline_edges {}
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lappend outline_edges [list {*}$point {*}$next]
}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || ![dict exists $obstruction_shapes $name]} continue
  set reach [$layer getSpacing [expr {1000 * $dbu}]]
  set rule  -1
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $name} {
      set rule [expr {max($rule, [$box getDesignRuleWidth])}]
    }
  }
  dict set claims $name [list $reach $rule]

  set open $l_rects
  foreach rect [dict get $obstruction_shapes $name] {
    set open [subtract_rect $open $rect]
  }
  if {[dict exists $pin_shapes $name]} {
    foreach rect [dict get $pin_shapes $name] {
      set open [subtract_rect $open $rect]
    }
  }
  dict set lane_count $name [llength $open]
  foreach rect $open {
    file_rect lane $name $rect
    file_rect near $name [grow $rect $reach]
  }
  foreach edge $outline_edges {
    lassign $edge ax ay bx by
    set strip [grow [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]] $reach]
    foreach part $l_rects {
      lassign $strip sx0 sy0 sx1 sy1
      lassign $part px0 py0 px1 py1
      set clipped [list [expr {max($sx0, $px0)}] [expr {max($sy0, $py0)}] [expr {min($sx1, $px1)}] [expr {min($sy1, $py1)}]]
      if {[overlap_area $clipped $clipped] > 0} {
        file_rect near $name $clipped
      }
    }
  }
}

# Obstruction widths where no design-rule width is given
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if {[dict exists $claims $name] && [lindex [dict get $claims $name] 1] < 0} {
    file_rect obstruction $name [box_rect $box]
  }
}

set intrusions {}
set widest     {}
set too_wide   {}
proc real_shape {layer rect owner} {
  global claims intrusions widest too_wide
  if {![dict exists $claims $layer]} return
  set lane 0
  set near 0
  set obstruction_width {}
  foreach entry [filed_at $layer $rect] {
    lassign $entry kind band
    switch $kind {
      lane        { set lane 1 }
      near        { set near 1 }
      obstruction { lappend obstruction_width [width_of $band] }
    }
  }
  if {$lane} {
    lappend intrusions "$layer $owner [join [lmap value $rect { microns $value }]]"
  }
  set rule [lindex [dict get $claims $layer] 1]
  if {$rule < 0 && [llength $obstruction_width]} {
    set rule [tcl::mathfunc::min {*}$obstruction_width]
  }
  # A shape under no obstruction and in no lane lies in a pin, whose own
  # width the parent sees.
  if {$near && $rule >= 0} {
    set width [width_of $rect]
    if {![dict exists $widest $layer] || $width > [lindex [dict get $widest $layer] 0]} {
      dict set widest $layer [list $width $owner [join $rect]]
    }
    if {$width > $rule} {
      lappend too_wide "$layer $owner width [microns $width] over [microns $rule] at [join [lmap value $rect { microns $value }]]"
    }
  }
}

set unplaced [layout_shapes $block]
verdict "cell shapes" [expr {![llength $unplaced]}] \
  "[llength $unplaced] instances at an open part in an orientation that the check does not transform"
foreach line [lrange $unplaced 0 9] {
  puts "      $line"
}

verdict lanes [expr {![llength $intrusions]}] \
  "[llength $intrusions] real shapes in the open parts of the L, $::scanned wire and via shapes read"
foreach line [lrange $intrusions 0 9] {
  puts "      $line"
}
dict for {name claim} $claims {
  lassign $claim reach rule
  set found [expr {[dict exists $widest $name] ? [dict get $widest $name] : {0 - {}}}]
  lassign $found width owner rect
  set failed [lsearch -all -inline $too_wide "$name *"]
  verdict "width $name" [expr {![llength $failed]}] \
    [format "%3d open parts, widest real shape within %s um %s um (%s), design-rule width %s" \
       [dict get $lane_count $name] [microns $reach] [microns $width] $owner \
       [expr {$rule < 0 ? "none" : "[microns $rule] um"}]]
  foreach line [lrange $failed 0 9] {
    puts "      $line"
  }
}

puts [format "abstract check: %d failed" $failures]
if {$failures} {
  exit 1
}
