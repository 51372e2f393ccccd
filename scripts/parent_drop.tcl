# ============================================================================
# parent_drop.tcl : static drop through the parent's Pad straps
# ============================================================================
# Run in openroad with env DEF (the final layout), RUNS, OUT (scratch
# folder), FEED_PITCH (um) and PLATFORM_DIR, from the project's root. Each
# word of RUNS is LABEL=FOLDER=LIMITS: a sign-off run whose
# power/instances.tsv gives the instance power, and the limits file whose
# SRAM estimates sign-off adds to it.
source flow/settings.tcl
source scripts/parent_grid.tcl

foreach name {DEF RUNS OUT FEED_PITCH} {
  if {![info exists ::env($name)]} {
    error "parent_drop: $name is not set"
  }
}
if {![file exists $::env(DEF)]} {
  error "parent_drop: no layout at $::env(DEF)"
}
set out $::env(OUT)

read_lefs
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The kit's RC file gives M1 to M7 and V1 to V8. M8, M9 and Pad take the
# sheet resistance of M7 (0.401 ohm per square, 12.53 ohm/um at 32 nm) and
# V9 the 6.3 ohm of a V8 cut, the values that sign-off's drop check sets.
# The file's units are those of the kit's Liberty files. The analysis
# reads no Liberty file, because the power it gives would add to the
# table's, so only the file's layer lines are run. Its wire lines need the
# Liberty units.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[string match "set_layer_rc *" $line]} {
    eval $line
  }
}
close $handle

set top_sheet 0.401
set top_cut   6.3
foreach name {M8 M9 Pad} {
  set layer_width [expr {double([[$tech findLayer $name] getWidth]) / $dbu}]
  set_layer_rc -layer $name -resistance [expr {$top_sheet / $layer_width / 1000.0}]
}
set_layer_rc -via V9 -resistance [expr {$top_cut / 1000.0}]

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# Names in the power tables carry no escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# SRAM estimates in mW by macro, from the limits file
proc read_estimates {limits} {
  if {![file exists $limits]} {
    error "parent_drop: no limits file at $limits"
  }
  set handle [open $limits]
  set estimates [dict create]
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> macro value]} {
      dict set estimates $macro $value
    }
  }
  close $handle
  if {[dict size $estimates] == 0} {
    error "parent_drop: $limits gives no SRAM power estimates"
  }
  return $estimates
}

proc read_power {table estimates} {
  global instances
  if {![file exists $table]} {
    error "parent_drop: no power table at $table"
  }
  set handle [open $table]
  set header [split [gets $handle] \t]
  set name_column  [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    error "parent_drop: $table has no instance or total_w column"
  }
  set powers [dict create]
  set total 0.0
  set missing 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set name  [lindex $fields $name_column]
    set power [lindex $fields $power_column]
    if {![string is double -strict $power]} {
      error "parent_drop: unreadable power of $name in $table"
    }
    if {![dict exists $instances $name]} {
      if {$power > 0} { incr missing }
      continue
    }
    dict set powers $name $power
    set total [expr {$total + $power}]
  }
  close $handle
  if {$missing} {
    error "parent_drop: $missing instances of $table with power are not in the layout"
  }

  # Each SRAM's estimate on top of its table power, as sign-off counts it
  set macros 0
  dict for {name inst} $instances {
    set master [[$inst getMaster] getName]
    if {[dict exists $estimates $master]} {
      set power [expr {([dict exists $powers $name] ? [dict get $powers $name] : 0.0) + [dict get $estimates $master] / 1000.0}]
      dict set powers $name $power
      set total [expr {$total + [dict get $estimates $master] / 1000.0}]
      incr macros
    }
  }
  list $powers $total $macros
}

proc apply_power {powers} {
  global instances
  dict for {name inst} $instances {
    set power [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
}

set runs {}
foreach word $::env(RUNS) {
  lassign [split $word =] label folder limits
  lassign [read_power $folder/power/instances.tsv [read_estimates $limits]] powers total macros
  lappend runs [list $label $powers $total]
  puts [format "power %s: %.2f mW from %s, with the estimates of %s on %d SRAMs" \
          $label [expr {$total * 1000}] $folder/power/instances.tsv $limits $macros]
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# Worst supply pin of one net from the analysis' own voltage file
proc worst_pin {net file} {
  global supply
  set handle [open $file]
  gets $handle
  set worst -1.0
  set where {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $x $y]
    }
  }
  close $handle
  if {$worst < 0} {
    error "parent_drop: no supply pins in $file"
  }
  list $worst {*}$where
}

proc analyze {case} {
  global runs out
  set results [dict create]
  foreach run $runs {
    lassign $run label powers total
    apply_power $powers
    foreach net {VDD VSS} {
      set file $out/${case}_${label}_$net.csv
      file delete $file
      analyze_power_grid -net $net -voltage_file $file
      dict set results $label $net [worst_pin $net $file]
      lassign [dict get $results $label $net] drop inst x y
      puts [format "solved %s %s %s: %.3f mV at %s (%s, %s)" $case $label $net [expr {$drop * 1000}] $inst $x $y]
    }
  }
  return $results
}

# Ideal supply along every M9 strap: the block's pins are the sources.
set ideal [analyze ideal]

# ----------------------------------------------------------------------------
# Parent straps
# ----------------------------------------------------------------------------
# The grid of the parent check in R0. It is planned in the block's frame
# and mirrored with the block, so every orientation gives the same network.
# The M9 straps stop being sources, and the Pad straps are fed instead.
set m9 [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          dict lappend m9 $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

set block_w [expr {round($die_width * $dbu)}]
set block_h [expr {round($die_height * $dbu)}]
set notch   [list [expr {round(($die_width - $notch_width) * $dbu)}] [expr {round(($die_height - $notch_height) * $dbu)}] \
               $block_w $block_h]
set plan [parent_grid_plan $tech $m9 [list $block_w $block_h] $notch]
parent_grid_build $block $plan list 0 $block_w

set grid [parent_grid_check $block $m9 $notch [dict get $plan spacing]]
set joined [dict get $grid joined]
puts [format "grid: VDD %d of %d and VSS %d of %d M9 straps joined, %d Pad straps, %d cut arrays, %d on the other net, %d shapes at the notch" \
        [dict get $joined VDD] [llength [dict get $m9 VDD]] [dict get $joined VSS] [llength [dict get $m9 VSS]] \
        [dict get $grid pads] [dict get $grid cuts] [dict get $grid other] [dict get $grid in_notch]]
if {[dict get $joined VDD] != [llength [dict get $m9 VDD]] || [dict get $joined VSS] != [llength [dict get $m9 VSS]] ||
    [dict get $grid other] || [dict get $grid in_notch]} {
  error "parent_drop: the grid does not join every M9 strap"
}

# Sources are squares of a strap's width on its Pad strap: one at each end
# on the block's edge, and with a pitch one every PITCH um along the strap
# from the block's west edge, where a bump or a higher level of the parent
# would land.
set pad         [$tech findLayer Pad]
set strap_width [dict get $plan width]

proc feed {pitch} {
  global block plan pad strap_width dbu
  set width $strap_width
  set step [expr {round($pitch * $dbu)}]
  foreach net {VDD VSS} {
    set bterms [[$block findNet $net] getBTerms]
    foreach bterm $bterms {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    set bpin [odb::dbBPin_create [lindex $bterms 0]]
    set points 0
    set straps 0
    foreach strap [dict get $plan pads] {
      lassign $strap strap_net x0 y0 x1 y1 west east
      if {$strap_net ne $net} continue
      incr straps
      set centres {}
      if {$west eq "edge"} { lappend centres [expr {$x0 + $width / 2}] }
      if {$east eq "edge"} { lappend centres [expr {$x1 - $width / 2}] }
      if {$step > 0} {
        for {set x $step} {$x + $width / 2 < $x1} {incr x $step} {
          if {$x - $width / 2 > $x0} { lappend centres $x }
        }
      }
      foreach x $centres {
        odb::dbBox_create $bpin $pad [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1
        incr points
      }
    }
    $bpin setPlacementStatus FIRM
    puts "feeds $net: $points points on $straps Pad straps, pitch [expr {$step > 0 ? "$pitch um" : "none"}]"
  }
  psm::clear_solvers
}

feed 0
set ends [analyze ends]

set pitch $::env(FEED_PITCH)
if {![string is double -strict $pitch] || $pitch <= 0} {
  error "parent_drop: FEED_PITCH $pitch is no positive length"
}
feed $pitch
set points [analyze points]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The parent may add at the feed points what the rail has left of its 3%.
set limit [expr {0.03 * $supply}]
proc figures {result base} {
  global supply limit
  lassign $result drop inst x y
  format "%.2f mV (%.3f%%), straps add %.2f mV, parent may add %.2f mV (%.3f%%), worst pin %s at %s %s" \
    [expr {$drop * 1000}] [expr {$drop / $supply * 100}] [expr {($drop - $base) * 1000}] \
    [expr {($limit - $drop) * 1000}] [expr {($limit - $drop) / $supply * 100}] $inst $x $y
}

set table [open $out/drop.txt w]
foreach run $runs {
  lassign $run label powers total
  foreach net {VDD VSS} {
    lassign [dict get $ideal $label $net] inside inst x y
    set lines [list \
      [format "drop %s %s: %.2f mW, %.1f mA" $label $net [expr {$total * 1000}] [expr {$total / $supply * 1000}]] \
      [format "  ideal M9: %.2f mV (%.3f%%), worst pin %s at %s %s" [expr {$inside * 1000}] [expr {$inside / $supply * 100}] $inst $x $y] \
      "  fed at the straps' ends: [figures [dict get $ends $label $net] $inside]" \
      "  fed every $pitch um: [figures [dict get $points $label $net] $inside]"]
    foreach line $lines {
      puts $line
      puts $table $line
    }
  }
}
close $table

# The check holds the feed pitch: with the straps in the path every rail
# must stay within 3%.
set over 0
set rails 0
foreach run $runs {
  set label [lindex $run 0]
  foreach net {VDD VSS} {
    incr rails
    if {[lindex [dict get $points $label $net] 0] > $limit} {
      incr over
    }
  }
}
puts [format "parent drop: %d of %d rails over 3%% with the Pad straps fed every %s um" $over $rails $pitch]
if {$over} {
  exit 1
}
