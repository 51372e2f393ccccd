# ============================================================================
# reference_arrival.tcl : clock arrival at the port budgets' reference
# ============================================================================
# Arguments by environment: DEF, SPEF, LIBS (one corner), SDC (func mode),
# OUT. Writes, for each clock, the register that the budgets count from and
# its early, late and mean clock arrival in ps, on the flat layout. With
# REFERENCE_SDC (sign-off's effective SDC of the corner) and PORT_OUT it also
# writes each signal port's worst setup and hold slack on the flat layout,
# counted from sign-off's reference registers.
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

set port_out ""
if {[info exists ::env(PORT_OUT)] && $::env(PORT_OUT) ne ""} {
  if {![info exists ::env(REFERENCE_SDC)]} {
    error "reference_arrival: PORT_OUT needs REFERENCE_SDC"
  }
  set port_out $::env(PORT_OUT)
  source scripts/reference_pins.tcl
  read_reference_pins $::env(REFERENCE_SDC)
}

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

# ----------------------------------------------------------------------------
# Port slack on the flat layout
# ----------------------------------------------------------------------------
# Sign-off keeps the worst path into each register, so a port whose paths are
# never the worst at their registers has no slack of its own there.
proc port_slack {port side delay} {
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "-" : [format %.3f $worst]}
}

if {$port_out ne ""} {
  set ports [open $port_out w]
  puts $ports "port\tsetup\thold"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_fill}} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    puts $ports [format "%s\t%s\t%s" $name [port_slack $port $side max] [port_slack $port $side min]]
  }
  close $ports
}
