# ============================================================================
# reference_arrival.tcl : clock arrival at the port budgets' reference
# ============================================================================
# Arguments by environment: DEF, SPEF, LIBS (one corner), SDC (func mode),
# OUT. Writes, for each clock, the register that the budgets count from and
# its early, late and mean clock arrival in ps, on the flat layout.
source flow/settings.tcl

foreach name {DEF SPEF LIBS SDC OUT} {
  if {![info exists ::env($name)]} {
    error "reference_arrival: $name is not set"
  }
}

suppress_message STA 1212
read_lefs
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "clock\treference\tearly\tlate\tmean"
foreach clock {clk_core clk_fill} {
  set pin   [lindex [at_mean_arrival $clock] end]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set mean  [mean_clock_arrival $clock]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f" $clock [get_full_name $pin] $early $late $mean]
  puts [format "reference %-9s %s early %.2f late %.2f mean of the registers %.2f ps" \
          $clock [get_full_name $pin] $early $late $mean]
}
close $out
