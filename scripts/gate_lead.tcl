# ============================================================================
# gate_lead.tcl : clock lead and enable slack of the clock gates
# ============================================================================
# Run in openroad from the project's root with env DEF, LEFS (technology
# first), LIBS (slow corner), SPEF, SDC (func mode), CORE_PERIOD_PS, MEAN_PS
# (the mean clk_core arrival at the registers that sign-off gives) and
# REPORT. For each clock gate on clk_core it gives the capture clock arrival
# at the gate, its lead on MEAN_PS, the enable's setup and its worst slack.

proc fail {message} {
  puts "FAIL gate_lead: $message"
  exit 1
}

foreach name {DEF LEFS LIBS SPEF SDC CORE_PERIOD_PS MEAN_PS REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SPEF) $::env(SDC)]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
foreach lib $::env(LIBS) {
  set tail [file tail $lib]
  if {![string match fakeram* $tail] && ![string match *_SS_* $tail]} {
    fail "Liberty file $tail is not of corner SS"
  }
}

suppress_message STA 1212
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "SPEF $::env(SPEF) could not be read: $message"
}
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(CORE_PERIOD_PS)) > 0.01} {
  fail "clk_core has a period of $period ps, not $::env(CORE_PERIOD_PS)"
}

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------
set enables {}
foreach cell [get_cells -filter "ref_name=~ICG*" *] {
  lappend enables [get_pins -of_objects $cell -filter "lib_pin_name==ENA"]
}
if {[llength $enables] == 0} {
  fail "no clock gate found"
}

set rows {}
foreach path_end [find_timing_paths -path_delay max -to $enables -group_path_count [llength $enables] \
                    -endpoint_path_count 1 -sort_by_slack] {
  if {[get_name [get_property $path_end endpoint_clock]] ne "clk_core"} continue
  set arrival [sta::time_sta_ui [sta::PathEnd_target_clk_delay $path_end]]
  set setup   [sta::time_sta_ui [sta::PathEnd_margin $path_end]]
  lappend rows [list [get_property $path_end slack] $arrival [expr {$::env(MEAN_PS) - $arrival}] $setup \
                  [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
if {[llength $rows] == 0} {
  fail "no timed enable on clk_core"
}

set report [open $::env(REPORT) w]
puts $report "Clock gates on clk_core at SS, period [format %g $period] ps, mean register arrival $::env(MEAN_PS) ps"
set leads [lsort -real [lmap row $rows {lindex $row 2}]]
puts $report [format "%d gates, lead on the mean arrival: least %.1f, median %.1f, most %.1f ps" [llength $rows] \
                [lindex $leads 0] [lindex $leads [expr {[llength $leads] / 2}]] [lindex $leads end]]
puts $report ""
puts $report [format "%8s %8s %8s %8s  %s" slack arrival lead setup "start -> enable"]
foreach row [lrange $rows 0 9] {
  lassign $row slack arrival lead setup start end
  puts $report [format "%8.1f %8.1f %8.1f %8.1f  %s -> %s" $slack $arrival $lead $setup $start $end]
}
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
