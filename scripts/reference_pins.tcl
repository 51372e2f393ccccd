# ============================================================================
# reference_pins.tcl : sign-off's reference registers from its SDC
# ============================================================================
# Sets ::reference_pins from the effective SDC that sign-off wrote for one
# mode and corner, so that the constraints count the port budgets from the
# same registers. Sourced before the SDC.
proc read_reference_pins {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set handle [open $file]
  set ::reference_pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set ::reference_pins $clock $pin
    }
  }
  close $handle
  foreach clock {clk_core clk_fill} {
    if {![dict exists $::reference_pins $clock]} {
      error "$file names no reference register of $clock"
    }
  }
}
