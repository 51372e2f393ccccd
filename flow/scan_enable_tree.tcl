# ============================================================================
# scan_enable_tree.tcl : buffer tree of scan_en by sink clusters
# ============================================================================
# Sourced by place.tcl after global placement, with the port buffers and the
# spares in place. The tree is built here so that its drivers and branch
# lengths are chosen for noise, which the electrical repair does not weigh.
# The levels above the leaves are kept from repair, which sized their
# drivers down to the smallest that met the slew limit. The leaves stay with
# repair, which mends a long leaf's slew at the SE pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sink position as the centre of its cell
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Split a list of sink points at the median of the longer side until each
# part has at most max_sinks points and a half perimeter of at most span
proc cluster_sinks {points max_sinks span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_sinks && $dx + $dy <= $span} {
    return [list $points]
  }
  set axis   [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  concat [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $span] \
         [cluster_sinks [lrange $sorted $half end] $max_sinks $span]
}

# ----------------------------------------------------------------------------
# Enable net behind the port buffer
# ----------------------------------------------------------------------------
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer_inst {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer_inst [$iterm getInst]
  }
}
if {$port_buffer_inst eq ""} {
  utl::error FLW 60 "scan_en has no port buffer."
}
set enable_net {}
foreach iterm [$port_buffer_inst getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_net [$iterm getNet]
  }
}

# ----------------------------------------------------------------------------
# Buffering left by timing-driven placement
# ----------------------------------------------------------------------------
# Global placement buffers the net on its own. Its buffers and inverters are
# taken out, and every sink goes back onto the enable net, which it may only
# if an even number of inverters stood in front of it.
set sinks   {}
set removed {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master] && ![string match $spare_prefix* [$inst getName]]} {
      lappend removed $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
        }
      }
    } else {
      if {$parity} {
        utl::error FLW 61 "[$inst getName] takes scan_en through an odd number of inverters."
      }
      lappend sinks [sink_point $iterm]
    }
  }
}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $enable_net || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        $sink disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach sink $sinks {
  [lindex $sink 2] disconnect
  [lindex $sink 2] connect $enable_net
}

# ----------------------------------------------------------------------------
# Levels from the sinks up
# ----------------------------------------------------------------------------
# Each level takes the next entry of the settings, the last one over again
# at the top, and drops the span where it would join no two points. The
# last level has one cluster, whose buffer is the root behind the port
# buffer.
set level 0
set points $sinks
set tree   {}
while {1} {
  set settings [lindex $scan_enable_levels [expr {min($level, [llength $scan_enable_levels] - 1)}]]
  lassign $settings max_sinks span cell
  set master   [[ord::get_db] findMaster $cell]
  set clusters [cluster_sinks $points $max_sinks [expr {round($span * $dbu)}]]
  if {[llength $clusters] == [llength $points]} {
    set clusters [cluster_sinks $points $max_sinks [expr {1 << 40}]]
  }
  set next {}
  set index 0
  foreach cluster $clusters {
    set buffer [odb::dbInst_create $block $master scan_enable_${level}_$index]
    set net    [odb::dbNet_create $block scan_enable_net_${level}_$index]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    if {$level > 0} {
      lappend tree $buffer $net
    }
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  incr level
  set points $next
  if {[llength $points] == 1} break
}
[lindex $points 0 2] connect $enable_net
foreach object $tree {
  $object setDoNotTouch 1
}

puts [format "scan_en tree: %d sinks, %d levels, %d placement buffers taken out" [llength $sinks] $level [llength $removed]]
