# ============================================================================
# check_vt_share.tcl : share of SLVT cells in a layout
# ============================================================================
# Run in openroad with env DEF, LEFS (technology first) and SLVT_MAX (fraction).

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
# Cells without signal pins (taps, fill, decap) and macros are not counted.
# The threshold is the suffix of the master's name (_R, _L or _SL).
array set count {R 0 L 0 SL 0}
set unknown {}
set cells   0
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
  incr cells
  if {[regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown [$master getName]
  }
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

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
