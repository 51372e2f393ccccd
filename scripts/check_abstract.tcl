# ============================================================================
# check_abstract.tcl : LEF abstract read back against the final DEF
# ============================================================================
# Arguments by environment: LEF (abstract), DEF (final layout), PLATFORM_DIR.
# Prints one line per check and exits 1 if any fails.
source flow/settings.tcl
source scripts/rects.tcl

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

puts [format "abstract check: %d failed" $failures]
if {$failures} {
  exit 1
}
