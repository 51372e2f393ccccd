# ============================================================================
# scan_stitch.tcl : scan chains stitched by clock gate and location
# ============================================================================
# Sourced by place.tcl after global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------
# The clock pin's net is followed back through buffers, inverters and clock
# gates to the port that drives it.
proc clock_port {net} {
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
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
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

set core_flops {}
set fill_flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict set domain $inst $port
  switch $port {
    clk_core { lappend core_flops $inst }
    clk_fill { lappend fill_flops $inst }
    default  { utl::error FLW 20 "[$inst getName] is clocked from '$port', not from clk_core or clk_fill." }
  }
}

# ----------------------------------------------------------------------------
# Order by clock gate, then by location
# ----------------------------------------------------------------------------
# Columns of scan_band um are walked south to north and north to south in
# turn, from west to east, so that neighbours in a chain are neighbours on
# the die and each chain takes a strip of columns.
proc serpentine {insts} {
  global scan_band dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($scan_band * $dbu))}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The clock gate whose output clocks a flip-flop, or the port where no
# gate stands between them
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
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
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc manhattan {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Flip-flops behind different clock gates sit on different branches of the
# tree, and a chain link between them had a hold miss at FF in four cases
# of ten, against one in several thousand inside a branch. So each gate's
# flip-flops stay together in the chain, and the gates are walked in the
# serpentine order of a member near their middle.
proc scan_order {insts} {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [clock_gate $inst] $inst
  }

  set leaders {}
  set group_of [dict create]
  dict for {gate group} $members {
    set ordered [serpentine $group]
    set leader  [lindex $ordered [expr {[llength $ordered] / 2}]]
    lappend leaders $leader
    dict set group_of $leader $ordered
  }

  set chain {}
  foreach leader [serpentine $leaders] {
    set group [dict get $group_of $leader]
    if {[llength $chain] > 0} {
      set last [lindex $chain end]
      if {[manhattan $last [lindex $group end]] < [manhattan $last [lindex $group 0]]} {
        set group [lreverse $group]
      }
    }
    lappend chain {*}$group
  }
  return $chain
}

# A chain runs from the end nearer its scan input pin.
proc distance {inst port} {
  lassign [$inst getLocation] x y
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

proc orient {chain index} {
  if {[distance [lindex $chain end] "scan_in\[$index\]"] < [distance [lindex $chain 0] "scan_in\[$index\]"]} {
    return [lreverse $chain]
  }
  return $chain
}

# A chain must not end on the first stage of a synchronizer, whose data
# comes from a flip-flop of the other clock domain (through buffers at most),
# so the last flip-flop that is no such stage moves to the end.
proc first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $domain $driver]} {
      return [expr {[dict get $domain $driver] ne [dict get $domain $inst]}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} break
  }
  set last [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $last]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains 0 to 6 share the core domain, balanced by length. Chain 7 holds
# the fill domain.
set chains {}
set ordered [scan_order $core_flops]
set total   [llength $ordered]
set start   0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  lappend chains [settle_end [orient [lrange $ordered $start [expr {$end - 1}]] $chain]]
  set start $end
}
lappend chains [settle_end [orient [scan_order $fill_flops] $core_chains]]

# The QN net of a flip-flop, made if nothing reads it yet
proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  $pin getNet
}

# The RTL ties each scan output low. The tie goes, and the port joins the
# last flip-flop's output.
proc join_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old   [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $port]
  }
  $bterm getNet
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first / last"]

set index 0
foreach chain $chains {
  set source [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }
  join_output "scan_out\[$index\]" $source

  set first [lindex $chain 0]
  set last  [lindex $chain end]
  puts $report [format "%-6d %-9s %7d  %s / %s" $index [dict get $domain $first] [llength $chain] \
                  [$first getName] [$last getName]]
  incr index
}
close $report
