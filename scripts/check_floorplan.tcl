# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================
# Arguments by environment: DEF (placed layout), PLATFORM_DIR, BUILD_DIR,
# and SPEF where the layout is routed. Prints one line per check and exits 1
# if any fails.
source flow/settings.tcl

read_lefs
read_libs {slow fast}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die polygon and the core box must be those frozen with the RTL, to the
# database unit.
proc dbu_of {value} {
  global dbu
  expr {round($value * $dbu)}
}

set core_margin_x [expr {($die_width - $core_width) / 2.0}]
set core_margin_y [expr {($die_height - $core_height) / 2.0}]
set frozen_notch_x [expr {$die_width - $notch_width}]
set frozen_notch_y [expr {$die_height - $notch_height}]
set frozen_die [lmap value [list 0 0  0 $die_height  $frozen_notch_x $die_height  $frozen_notch_x $frozen_notch_y \
                                 $die_width $frozen_notch_y  $die_width 0] {
  dbu_of $value
}]
set frozen_core [lmap value [list $core_margin_x $core_margin_y \
                                  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] {
  dbu_of $value
}]

set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die [list [$point getX] [$point getY]]
}
set die [lsort -unique $die]
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set frozen_points [lsort -unique [lmap {x y} $frozen_die { list $x $y }]]
verdict frozen_outline [expr {$die eq $frozen_points && $core eq $frozen_core}] \
  [format "die corners %s, core box %s (dbu)" [join $die ,] [join $core ,]]

# The core is the L: its bounding box less the notch, whose corner the
# floorplan wrote down.
source $::env(BUILD_DIR)/outline.tcl
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set l_area [expr {$width * $height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]

set ratio [expr {$width / $height}]
verdict aspect [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "width / height %.3f" $ratio]

set share_x [expr {($core_x1 - $notch_x) / $width}]
set share_y [expr {($core_y1 - $notch_y) / $height}]
verdict notch [expr {abs($share_x - $notch_share_x) < 0.01 && abs($share_y - $notch_share_y) < 0.01}] \
  [format "%.3f of the width, %.3f of the height" $share_x $share_y]

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------
set used 0.0
set spare_used 0.0
set in_notch {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set used [expr {$used + $area}]
  if {[string match $spare_prefix* [$inst getName]]} {
    set spare_used [expr {$spare_used + $area}]
  }
  if {[microns [$box xMax]] > $notch_x && [microns [$box yMax]] > $notch_y} {
    lappend in_notch [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set used_share [expr {100.0 * $used / $l_area}]
verdict utilization [expr {abs($used_share - 100.0 * $utilization) <= 3.0}] \
  [format "%.2f %% of the L (cells, taps and macros, fillers left out), %.2f %% of it spare cells" \
     $used_share [expr {100.0 * $spare_used / $l_area}]]
verdict notch_empty [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances in the notch"

# No row may come nearer a macro than its halo.
set near {}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set gap_x [expr {max([$mbox xMin] - [$rbox xMax], [$rbox xMin] - [$mbox xMax])}]
    set gap_y [expr {max([$mbox yMin] - [$rbox yMax], [$rbox yMin] - [$mbox yMax])}]
    if {$gap_x < round($macro_halo * $dbu) - 1 && $gap_y < round($macro_halo * $dbu) - 1} {
      lappend near "[$row getName]/[$macro getName]"
    }
  }
}
verdict macro_halo [expr {[llength $near] == 0}] "[llength $near] rows within $macro_halo um of a macro"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  set core  [$block getCoreArea]
  set flush [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax] || [$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]}]
  set grid  [expr {[$box xMin] % [expr {round([[ord::get_db_tech] getManufacturingGrid])}] == 0}]
  if {[$macro getOrient] ni {R0 MY} || !$flush || !$grid} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
verdict macros [expr {[llength $macros] == 18 && [llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] not R0 or MY, off the grid or away from the core edge"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Request and return on the notch's horizontal edge (kept a spacing short
# of it), fill on the west edge, clocks, resets and scan on the south edge,
# all on M4 or M5.
proc side {bterm} {
  global die_notch_x die_notch_y notch_pin_gap
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M4 M5}} {
    return "layer $layer"
  }
  set top [microns [$box yMax]]
  if {$top <= $die_notch_y && $top >= $die_notch_y - $notch_pin_gap - 0.001 && $x > $die_notch_x} {
    return notch
  }
  if {$x == 0} {
    return west
  }
  if {$y == 0} {
    return south
  }
  return elsewhere
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    req_* - ret_* { set wanted notch }
    fill_*        { set wanted west }
    default       { set wanted south }
  }
  set found [side $bterm]
  if {$found ne $wanted} {
    lappend misplaced "$name ($found)"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Supply pins on M9 only
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq "M9"}] "supply pins on $supply_layers"

# ----------------------------------------------------------------------------
# Port boundary
# ----------------------------------------------------------------------------
# Every signal input loads one port buffer and nothing else, and every
# output is driven by one and drives nothing else. Pin capacitance is the
# larger of SS and FF, on extracted wires where a SPEF is given. A clock
# pin feeds the root buffer of its tree instead, so it is reported and not
# held.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires estimated
}

proc distance {bterm iterm} {
  set pin [$bterm getBBox]
  lassign [$iterm getAvgXY] - x y
  microns [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
}

proc pin_load {net} {
  set load 0.0
  foreach scene {slow fast} {
    set load [expr {max($load, [[sta::find_net [$net getName]] capacitance [sta::find_scene $scene] max] * 1e15)}]
  }
  return $load
}

set wrong_cells {}
set unread      {}
set clocks      {}
set worst_load  {0.0 -}
set worst_reach {0.0 -}
set groups      {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set group [regsub {\[[0-9]+\]$} $name ""]
  set net   [$bterm getNet]
  set iterms {}
  if {$net ne "NULL"} {
    set iterms [$net getITerms]
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 0} {
    lappend unread $name
    continue
  }
  set cells [lsort -unique [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]]
  set load  [pin_load $net]
  set reach [tcl::mathfunc::max 0.0 {*}[lmap iterm $iterms {distance $bterm $iterm}]]
  if {[string match clk_* $name]} {
    lappend clocks [format "%s %d x %s %.2f fF %.2f um" $name [llength $iterms] [join $cells /] $load $reach]
  } else {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
    if {[llength $iterms] != 1 || $cells ne $port_buffer || ![[lindex $iterms 0] $direction]} {
      lappend wrong_cells "$name ([llength $iterms] x [join $cells /])"
    }
    if {[$bterm getIoType] eq "INPUT" && $load > [lindex $worst_load 0]} {
      set worst_load [list $load $name]
    }
    if {$reach > [lindex $worst_reach 0]} {
      set worst_reach [list $reach $name]
    }
  }

  # Worst of each group, for the record
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0.0 0.0 {}]
  }
  lassign [dict get $groups $group] count group_load group_reach group_cells
  dict set groups $group [list [incr count] [expr {max($group_load, $load)}] [expr {max($group_reach, $reach)}] \
                            [lsort -unique [concat $group_cells $cells]]]
}

verdict port_cells [expr {[llength $wrong_cells] == 0}] \
  "[llength $wrong_cells] ports not on one $port_buffer [lrange $wrong_cells 0 4], [llength $unread] inputs unread"
verdict port_capacitance [expr {[lindex $worst_load 0] <= $port_load_max}] \
  [format "worst input %.2f fF at %s, limit %.2f fF, %s wires" {*}$worst_load $port_load_max $wires]
verdict port_distance [expr {[lindex $worst_reach 0] <= $port_distance}] \
  [format "worst %.2f um at %s, limit %.2f um" {*}$worst_reach $port_distance]
puts "      clock pins, not held: [join $clocks {, }]"
puts [format "      %-12s %5s  %-24s %8s %8s" group pins cells "max fF" "max um"]
dict for {group figures} $groups {
  lassign $figures count load reach cells
  puts [format "      %-12s %5d  %-24s %8.2f %8.2f" $group $count [join $cells /] $load $reach]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
verdict routing_layers [expr {$top_signal eq "M7" && $top_clock eq "M7"}] \
  "signals $signal_layers, clocks $clock_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through SI and QN to its scan
# output. All of a chain's flip-flops share one clock port.
# A clock tree puts thousands of flip-flops behind a few nets, so each
# net's answer is kept.
proc clock_port {net} {
  global clock_port_of
  if {![info exists clock_port_of($net)]} {
    set clock_port_of($net) [trace_clock_port $net]
  }
  return $clock_port_of($net)
}

proc trace_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set inputs [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# Repair may put buffers and inverters on a chain, which are passed. Sizing
# can pick the clock-class inverters (CKINVDC) for a scan link too.
proc is_buffer {inst} {
  regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]
}

# The flip-flop whose SI a net reaches
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[is_buffer $inst]} {
      set found [next_flop [[lindex [lmap out [$inst getITerms] { if {[$out isOutputSignal]} { set out } else continue }] 0] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The flip-flop that drives a net
proc driving_flop {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net [[lindex [lmap in [$driver getITerms] { if {[$in isInputSignal]} { set in } else continue }] 0] getNet]
  }
  return ""
}

set chained 0
set lengths {}
set instance_count [llength [$block getInsts]]
set chain_faults {}
for {set index 0} {$index < $core_chains + 1} {incr index} {
  set wanted [expr {$index < $core_chains ? "clk_core" : "clk_fill"}]
  set length 0
  set last   ""
  set flop   [next_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$flop ne "" && $length <= $instance_count} {
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $wanted} {
      lappend chain_faults "chain $index: [$flop getName] not on $wanted"
    }
    incr length
    set last $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {$last eq "" || [driving_flop [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $last} {
    lappend chain_faults "chain $index: does not end at scan_out\[$index\]"
  } else {
    # No chain ends on the first stage of a synchronizer.
    set source [driving_flop [[$last findITerm D] getNet]]
    if {$source ne "" && [clock_port [[$source findITerm CLK] getNet]] ne $wanted} {
      lappend chain_faults "chain $index: ends on synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
  incr chained $length
}

# Spare flip-flops stay off the chains and are counted apart.
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $chained == $scan_flops && $spread <= 1}] \
  "lengths $lengths, $chained of $scan_flops scan flip-flops, $spare_flops spare [lrange $chain_faults 0 2]"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
