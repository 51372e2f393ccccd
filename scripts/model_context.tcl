# ============================================================================
# model_context.tcl : block timing model timed inside a parent
# ============================================================================
# Arguments by environment: MODEL (Liberty of one corner), ABSTRACT (its
# LEF), LEFS and LIBS (the kit's views at that corner), SDC (the block's func
# constraints), REFERENCE (clock arrival at the budgets' reference on the
# flat layout), SIGNOFF (sign-off sta.tsv of the corner), CORNER, WORK
# (scratch folder), OUT (port slacks).
foreach name {MODEL ABSTRACT LEFS LIBS SDC REFERENCE SIGNOFF CORNER WORK OUT} {
  if {![info exists ::env($name)]} {
    error "model_context: $name is not set"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The block is read as its abstract, so that the sign-off helper treats it
# as a macro and takes no clock sink inside it.
foreach lef [concat $::env(LEFS) [list $::env(ABSTRACT)]] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL)

set model [lindex [get_lib_cells */ntd] end]
if {$model eq ""} {
  error "model_context: $::env(MODEL) has no cell ntd"
}
set model_library [get_name [$model liberty_library]]

# ----------------------------------------------------------------------------
# Parent netlist
# ----------------------------------------------------------------------------
# Every port of the block is a port of the parent with the same name, so the
# block's own constraints apply unchanged. Each clock also reaches one
# register of the texture filter unit through a buffer, whose delay is set
# below to the arrival at the block's own reference register. That register
# is the parent's reference for the port budgets.
set reference_cells {BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set declarations {}
set connections  {}
set clocks       {}
foreach port [get_lib_pins $model_library/ntd/*] {
  if {[$port is_bus_bit]} continue
  set name      [get_name $port]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    regexp {\[(\d+):(\d+)\]} [$port bus_name] -> high low
    lappend declarations "  $direction \[$high:$low\] $name"
  } else {
    lappend declarations "  $direction $name"
  }
  lappend connections "    .$name\($name\)"
  if {[get_property $port is_clock]} {
    lappend clocks $name
  }
}

set verilog $::env(WORK)/parent_$::env(CORNER).v
set file [open $verilog w]
puts $file "module ntd_parent ("
puts $file [join $declarations ",\n"]
puts $file ");"
foreach clock $clocks {
  puts $file "  wire ${clock}_filter;"
  puts $file "  [lindex $reference_cells 0] u_${clock}_tree (.A($clock), .Y(${clock}_filter));"
  puts $file "  [lindex $reference_cells 1] u_${clock}_reference (.CLK(${clock}_filter));"
}
puts $file "  ntd u_ntd ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $verilog
link_design ntd_parent

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Sign-off counts an input budget from the late clock arrival at its
# reference register and an output budget from the early one. The filter
# unit's register gets both, as measured on the flat layout, through a min
# and a max delay on its buffer. The block's func constraints are then read
# as sign-off reads them, after the clock tree, so that every budget counts
# from this register.
set handle [open $::env(REFERENCE)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] clock pin early late mean
  set target($clock) [list $early $late]
  set flat($clock)   [list $pin $mean]
}
close $handle

# The flat figures must be those of the sign-off run that is compared.
set handle [open $::env(SIGNOFF)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    set signoff([lindex $fields 1]) [list [lindex $fields 2] [expr {[lindex $fields 3] * 1000.0}]]
  }
}
close $handle

foreach clock $clocks {
  foreach table {target signoff} {
    if {![info exists ${table}($clock)]} {
      error "model_context: no reference of $clock in the [expr {$table eq "target" ? $::env(REFERENCE) : $::env(SIGNOFF)}]"
    }
  }
  lassign $flat($clock) pin mean
  lassign $signoff($clock) signoff_pin signoff_mean
  if {$pin ne $signoff_pin || abs($mean - $signoff_mean) > 0.5} {
    error "model_context: $clock counts from $pin at a mean of $mean ps on the flat layout, sign-off from $signoff_pin at $signoff_mean ps"
  }
  lassign $target($clock) delay_min($clock) delay_max($clock)
  set_assigned_delay -cell -min -from u_${clock}_tree/A -to u_${clock}_tree/Y $delay_min($clock)
  set_assigned_delay -cell -max -from u_${clock}_tree/A -to u_${clock}_tree/Y $delay_max($clock)
}

set ::clock_tree_built 1
source $::env(SDC)

# The assigned delays are derated like the block's tree, and the port
# driver comes on top of them, so each is trimmed until the register's
# arrival equals the flat one.
foreach clock $clocks {
  lassign $target($clock) early late
  set reference [get_pins u_${clock}_reference/CLK]
  for {set pass 0} {$pass < 4} {incr pass} {
    set delay_min($clock) [expr {$delay_min($clock) + $early - [get_property $reference arrival_min_rise]}]
    set delay_max($clock) [expr {$delay_max($clock) + $late - [get_property $reference arrival_max_rise]}]
    set_assigned_delay -cell -min -from u_${clock}_tree/A -to u_${clock}_tree/Y $delay_min($clock)
    set_assigned_delay -cell -max -from u_${clock}_tree/A -to u_${clock}_tree/Y $delay_max($clock)
  }
  set measured_early [get_property $reference arrival_min_rise]
  set measured_late  [get_property $reference arrival_max_rise]
  if {abs($measured_early - $early) > 0.05 || abs($measured_late - $late) > 0.05} {
    error "model_context: $clock reaches the reference at $measured_early to $measured_late ps, not $early to $late"
  }
  puts [format "reference %s early %.2f late %.2f ps" $clock $measured_early $measured_late]
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# An input's worst setup slack is read at the model's pin, an output's at
# the parent port, together with the slew and the arrival there.
set out [open $::env(OUT) w]
puts $out "port\tdirection\tslack\tslew\tarrival"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  set direction [get_property $port direction]
  set pin [get_pins u_ntd/$name]
  set slack [get_property [expr {$direction eq "input" ? $pin : $port}] slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name $direction $slack $slew $arrival]
}
close $out
puts "port slacks: $::env(OUT)"
