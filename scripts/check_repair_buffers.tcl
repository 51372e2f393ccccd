# ============================================================================
# check_repair_buffers.tcl : repair buffers on stall, enable, broadcast nets
# ============================================================================
# Run in openroad with env DEF, LEFS (technology first), REFERENCE (the
# netlist before layout), REPAIR_MAX (fraction of cell area), SPARE_PREFIX
# (name prefix of spare cells) and optionally BROADCAST_REGISTERS (patterns
# of registers that drive broadcast nets).

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc stop {message} {
  puts "FAIL setup: $message"
  puts "0 passed, 1 failed"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set def_file   [required_env DEF]
set lef_list   [required_env LEFS]
set reference  [required_env REFERENCE]
set repair_max [required_env REPAIR_MAX]
set spare_prefix [required_env SPARE_PREFIX]
set broadcast_registers {}
if {[info exists ::env(BROADCAST_REGISTERS)]} {
  set broadcast_registers $::env(BROADCAST_REGISTERS)
}

foreach file [concat $lef_list [list $def_file $reference]] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
foreach lef $lef_list {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names compare without the escapes of DEF and Verilog
proc plain {name} {
  string map {\\ ""} $name
}

# Instances of the reference netlist, one a line as "CELL NAME ("
set synthesized [dict create]
set netlist [open $reference]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+[A-Za-z0-9_]+\s+\\?(\S+)\s+\(} $line -> name]} {
    dict set synthesized [plain $name] 1
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  stop "$reference holds no instances"
}

# ----------------------------------------------------------------------------
# Cell kinds and area
# ----------------------------------------------------------------------------
proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [signal_pins $master] == 2}
}

proc is_spare {inst} {
  string match $::spare_prefix* [$inst getName]
}

proc is_repair {inst} {
  expr {[is_buffer $inst] && ![is_spare $inst] && ![dict exists $::synthesized [plain [$inst getName]]]}
}

proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The function's standard-cell area, spare cells apart
set cell_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [signal_pins $master] == 0} continue
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

# ----------------------------------------------------------------------------
# Nets of each group
# ----------------------------------------------------------------------------
# Net names survive only where synthesis kept them, so a net also belongs
# to a group through its driver: a register named after the group, or for
# enables, the enable pin of a clock gate.
array set name_patterns {
  stall     {*stall* *stall*\[*\]}
  enable    {*_en *_en\[*\]}
  broadcast {*bcast* *bcast*\[*\]}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A register instance is named after its signal, with a cell tag after $
proc register_signal {name} {
  set signal [lindex [split [plain $name] "\$"] 0]
  lindex [split $signal .] end
}

foreach group {stall enable broadcast} {
  set seeds($group) [dict create]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach group {stall enable broadcast} {
    if {[matches [plain [$net getName]] $name_patterns($group)]} {
      dict set seeds($group) [$net getId] $net
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [plain [$inst getName]]
  if {[$master findMTerm ENA] ne "NULL" && [$master findMTerm GCLK] ne "NULL"} {
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} {
      dict set seeds(enable) [$net getId] $net
    }
    continue
  }
  if {![string match {*$*} $name] || [$master isBlock]} {
    continue
  }
  set signal [register_signal $name]
  set out    [pin_net $inst out]
  if {$out eq "NULL"} {
    continue
  }
  foreach group {stall broadcast} {
    if {[matches $signal $name_patterns($group)]} {
      dict set seeds($group) [$out getId] $out
    }
  }
  if {[matches [lindex [split $name "\$"] 0] $broadcast_registers]} {
    dict set seeds(broadcast) [$out getId] $out
  }
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
# From each net, back through repair buffers to the net that synthesis
# made, then forward through every buffer and inverter to the logic.
proc tree {net repairs synthesis} {
  upvar $repairs found
  upvar $synthesis own
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_repair $source] || [pin_net $source in] eq "NULL"} {
      break
    }
    dict set found [$source getId] $source
    set net [pin_net $source in]
  }

  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      if {[is_repair $inst]} {
        dict set found [$inst getId] $inst
      } else {
        dict set own [$inst getId] $inst
      }
      set out [pin_net $inst out]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
}

proc total_area {insts} {
  set sum 0.0
  dict for {id inst} $insts {
    set sum [expr {$sum + [area [$inst getMaster]]}]
  }
  return $sum
}

set all_repairs [dict create]
foreach group {stall enable broadcast} {
  set repairs   [dict create]
  set synthesis [dict create]
  dict for {id net} $seeds($group) {
    tree $net repairs synthesis
  }
  set all_repairs [dict merge $all_repairs $repairs]
  verdict repair/$group [expr {[dict size $seeds($group)] > 0}] \
    [format "%d nets, %d repair buffers of %.1f um2, %d synthesis buffers" \
       [dict size $seeds($group)] [dict size $repairs] [total_area $repairs] [dict size $synthesis]]
}

# ----------------------------------------------------------------------------
# Share of cell area
# ----------------------------------------------------------------------------
set repair_area [total_area $all_repairs]
set share       [expr {$cell_area > 0 ? $repair_area / $cell_area : 1.0}]
verdict repair/area [expr {$cell_area > 0 && $share < $repair_max}] \
  [format "%d repair buffers of %.1f um2, %.2f%% of %.1f um2 standard cell area, limit %.0f%%" \
     [dict size $all_repairs] $repair_area [expr {100.0 * $share}] $cell_area [expr {100.0 * $repair_max}]]

puts [format "spare cell area apart: %.1f um2" $spare_area]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
