# ============================================================================
# check_vt_share.tcl : share of SLVT cells in a layout
# ============================================================================
# Run in openroad with env DEF, LEFS (technology first), SLVT_MAX (fraction)
# and SPARE_PREFIX (name prefix of spare cells).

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

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: environment variable $name is not set"
    puts "0 passed, 1 failed"
    exit 1
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set def_file  [required_env DEF]
set lef_list  [required_env LEFS]
set slvt_max  [required_env SLVT_MAX]
set spare_prefix [required_env SPARE_PREFIX]

foreach file [concat $lef_list [list $def_file]] {
  if {![file exists $file]} {
    puts "FAIL setup: $file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}
foreach lef $lef_list {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------
# Cells without signal pins (taps, fill, decap) and macros are not counted,
# and spare cells are counted apart. The threshold is the suffix of the
# master's name (_R, _L or _SL).
array set count {R 0 L 0 SL 0}
array set spare {R 0 L 0 SL 0}
set unknown {}
set cells   0
set spares  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  set known [regexp {_(R|L|SL)$} [$master getName] -> flavour]
  if {!$known} {
    lappend unknown [$master getName]
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    incr spare($flavour)
    continue
  } else {
    incr count($flavour)
  }
  incr cells
}

proc share {part} {
  global cells
  expr {$cells > 0 ? 100.0 * $part / $cells : 0.0}
}

verdict vt/known [expr {$cells > 0 && [llength $unknown] == 0}] \
  [string trim "$cells cells, [llength $unknown] of no known threshold [lrange [lsort -unique $unknown] 0 4]"]

verdict vt/slvt [expr {$cells > 0 && $count(SL) <= $slvt_max * $cells}] \
  [format "%.2f%% SLVT (%d cells), %.2f%% LVT, %.2f%% RVT, limit %.0f%%" \
     [share $count(SL)] $count(SL) [share $count(L)] [share $count(R)] [expr {100.0 * $slvt_max}]]

puts [format "spare cells apart: %d, %d RVT, %d LVT, %d SLVT" $spares $spare(R) $spare(L) $spare(SL)]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
