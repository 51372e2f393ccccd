# ============================================================================
# parent_constraints.tcl : parent constraints for the timing models
# ============================================================================
# CORNER (slow or fast) names the session. It writes, for each speed grade
# and mode, the constraints that a parent reads with that corner's model,
# every budget counted from the clock edge at the parent's clock port.
# SHIFTS, where given, is the crosstalk analysis's table of what the bound
# takes from each port's setup and hold slack.
source flow/settings.tcl

set build  $::env(BUILD_DIR)
set views  $build/views
set corner $::env(CORNER)
set pvt    [dict get $corner_files $corner]
set grades [list ntd $::env(PERIOD_ntd) ntd_1g6 $::env(PERIOD_ntd_1g6)]

suppress_message STA 1212
read_lefs
read_libs $corner
read_def $build/final.def
read_spef $views/ntd.spef

# The block's func constraints as sign-off reads them, driver included, so
# that the reference registers and their arrivals are sign-off's.
set ::clock_tree_built 1
source constraints/ntd_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------
foreach clock {clk_core clk_fill} {
  set pin [lindex [at_mean_arrival $clock] end]
  set reference($clock) [get_full_name $pin]
  set early($clock) [get_property $pin arrival_min_rise]
  set late($clock)  [get_property $pin arrival_max_rise]
  puts [format "reference %s %s early %.2f late %.2f ps" $clock $reference($clock) $early($clock) $late($clock)]
}

# ----------------------------------------------------------------------------
# Latency-free bounds
# ----------------------------------------------------------------------------
# A model check counts to the block's clock pin, ahead of the tree, so a
# bound that ignores clock latency reads the capture register's early
# arrival as slack. Each such bound is cut by the latest early arrival
# among the registers of each clock that the port reaches.
foreach clock {clk_core clk_fill} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set register_clock([get_full_name [get_cells -of_objects $pin]]) [list $clock $pin]
  }
}

proc reached_arrival {port clock} {
  global register_clock
  set latest ""
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $end]]
    if {![info exists register_clock($cell)]} continue
    lassign $register_clock($cell) register_clock_name clock_pin
    if {$register_clock_name ne $clock} continue
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set reset_ports {rst_core_n rst_fill_n}
foreach port $reset_ports {
  foreach clock {clk_core clk_fill} {
    set arrival [reached_arrival [get_ports $port] $clock]
    if {$arrival eq ""} {
      error "parent_constraints: $port reaches no register of $clock"
    }
    set reset_arrival($port,$clock) $arrival
    puts [format "reset %s to %s: latest early arrival %.2f ps" $port $clock $arrival]
  }
}

# ----------------------------------------------------------------------------
# Crosstalk shifts
# ----------------------------------------------------------------------------
# The models keep one clock-to-output delay per corner, so a port's setup
# and hold shift at the crosstalk bound go into its budget instead.
set shifts {}
if {[info exists ::env(SHIFTS)] && $::env(SHIFTS) ne ""} {
  set handle [open $::env(SHIFTS)]
  gets $handle header
  if {$header ne "grade\tmode\tcorner\tport\tdirection\tsetup_ps\thold_ps"} {
    error "parent_constraints: $::env(SHIFTS) is not a table of port shifts"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] grade mode row_corner port direction setup hold
    if {$row_corner eq $pvt && ($setup > 0.0 || $hold > 0.0)} {
      dict set shifts $grade,$mode,$port [list $setup $hold]
    }
  }
  close $handle
  if {![dict size $shifts]} {
    error "parent_constraints: $::env(SHIFTS) gives no shift at $pvt"
  }
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
proc ps {value} {
  format %.1f $value
}

# Ports of a list that carry a shift in the grade and mode being written,
# each with its setup and hold shift, and the rest
proc split_shifted {patterns} {
  global shifts grade mode
  set shifted {}
  set plain {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[dict exists $shifts $grade,$mode,$name]} {
      lappend shifted $name {*}[dict get $shifts $grade,$mode,$name]
    } else {
      lappend plain $name
    }
  }
  if {$shifted eq ""} {
    set plain $patterns
  }
  list $shifted [join $plain " "]
}

proc clock_lines {file core_period fill_period} {
  puts $file "create_clock -name clk_core -period $core_period \[get_ports clk_core\]"
  puts $file "create_clock -name clk_fill -period $fill_period \[get_ports clk_fill\]"
  puts $file "set_propagated_clock \[all_clocks\]"
  puts $file ""
  puts $file "set_clock_uncertainty -setup 20 \[get_clocks clk_core\]"
  puts $file "set_clock_uncertainty -setup 38 \[get_clocks clk_fill\]"
  puts $file "set_clock_uncertainty -hold  8  \[get_clocks {clk_core clk_fill}\]"
  puts $file ""
  puts $file "set_timing_derate -early 0.95 -cell_delay -net_delay"
  puts $file "set_timing_derate -late  1.05 -cell_delay -net_delay"
  puts $file ""
  puts $file "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]"
  puts $file "set_load 2 \[get_ports {req_ready ret_valid ret_data\[*\]}\]"
  puts $file "set_load 4 \[get_ports fill_tready\]"
  puts $file "set_load 2 \[get_ports {scan_out\[*\]}\]"
}

# Sign-off counts every setup budget from the late arrival at the reference
# register and every hold budget from the early one.
# A port with a crosstalk shift gets budgets of its own, tighter by the
# setup shift on the late side and by the hold shift on the early side.
proc budget_lines {file clock ports_in ports_out max_in max_out {add ""}} {
  global early late reference
  puts $file "# $clock budgets, reference $reference($clock) at [ps $early($clock)] to [ps $late($clock)] ps"
  if {$ports_in ne ""} {
    lassign [split_shifted $ports_in] shifted plain
    if {$plain ne ""} {
      puts $file "set_input_delay  -clock $clock -max [ps [expr {$max_in + $late($clock)}]]$add \[get_ports {$plain}\]"
      puts $file "set_input_delay  -clock $clock -min [ps $early($clock)]$add \[get_ports {$plain}\]"
    }
    foreach {port setup hold} $shifted {
      puts $file "# crosstalk shift $port: setup $setup, hold $hold ps"
      puts $file "set_input_delay  -clock $clock -max [ps [expr {$max_in + $late($clock) + $setup}]]$add \[get_ports {$port}\]"
      puts $file "set_input_delay  -clock $clock -min [ps [expr {$early($clock) - $hold}]]$add \[get_ports {$port}\]"
    }
  }
  if {$ports_out ne ""} {
    lassign [split_shifted $ports_out] shifted plain
    if {$plain ne ""} {
      puts $file "set_output_delay -clock $clock -max [ps [expr {$max_out - $late($clock)}]] \[get_ports {$plain}\]"
      puts $file "set_output_delay -clock $clock -min [ps [expr {-$early($clock)}]] \[get_ports {$plain}\]"
    }
    foreach {port setup hold} $shifted {
      puts $file "# crosstalk shift $port: setup $setup, hold $hold ps"
      puts $file "set_output_delay -clock $clock -max [ps [expr {$max_out - $late($clock) + $setup}]] \[get_ports {$port}\]"
      puts $file "set_output_delay -clock $clock -min [ps [expr {-$early($clock) - $hold}]] \[get_ports {$port}\]"
    }
  }
}

# A reset with a crosstalk shift has its bound cut by the setup shift too.
proc reset_lines {file core_period} {
  global reset_ports reset_arrival shifts grade mode
  puts $file "# Resets, one core period to each synchronizer less its early clock arrival"
  foreach port $reset_ports {
    set shift 0.0
    if {[dict exists $shifts $grade,$mode,$port]} {
      set shift [lindex [dict get $shifts $grade,$mode,$port] 0]
    }
    foreach clock {clk_core clk_fill} {
      set arrival $reset_arrival($port,$clock)
      if {$shift > 0.0} {
        set bound [expr {$core_period - [ps $arrival] - [ps $shift]}]
        puts $file "# bound $port $clock: $core_period - [ps $arrival] - [ps $shift]"
      } else {
        set bound [expr {$core_period - [ps $arrival]}]
        puts $file "# bound $port $clock: $core_period - [ps $arrival]"
      }
      puts $file "set_max_delay -ignore_clock_latency -from \[get_ports $port\] -to \[get_clocks $clock\] [ps $bound]"
    }
  }
  puts $file "set_false_path -hold -from \[get_ports {$reset_ports}\]"
}

set request_in  {req_valid req_data[*] ret_ready}
set return_out  {req_ready ret_valid ret_data[*]}
set fill_in     {fill_tvalid fill_tlast fill_tdata[*]}
set fill_out    {fill_tready}
set core_scan_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

foreach {grade core_period} $grades {
  # Func mode
  set mode func
  set name $views/${grade}_parent_func_$corner.sdc
  set file [open $name w]
  puts $file "# ntd parent constraints, func mode, $pvt corner, core period $core_period ps"
  clock_lines $file $core_period 1250
  puts $file ""
  puts $file "set_case_analysis 0 \[get_ports scan_en\]"
  puts $file ""
  budget_lines $file clk_core $request_in $return_out 270 270
  puts $file ""
  budget_lines $file clk_fill $fill_in $fill_out 625 625
  puts $file ""
  reset_lines $file $core_period
  puts $file ""
  puts $file "# Fill crossing"
  puts $file "set_max_delay -ignore_clock_latency -from \[get_clocks clk_fill\] -to \[get_clocks clk_core\] $core_period"
  puts $file "set_max_delay -ignore_clock_latency -from \[get_clocks clk_core\] -to \[get_clocks clk_fill\] $core_period"
  puts $file "set_false_path -hold -from \[get_clocks clk_fill\] -to \[get_clocks clk_core\]"
  puts $file "set_false_path -hold -from \[get_clocks clk_core\] -to \[get_clocks clk_fill\]"
  puts $file ""
  puts $file "# Scan ports, static in this mode"
  puts $file "set_false_path -from \[get_ports {scan_in\[*\]}\]"
  puts $file "set_false_path -to   \[get_ports {scan_out\[*\]}\]"
  close $file
  puts "written $name"

  # Shift mode
  set mode shift
  set name $views/${grade}_parent_shift_$corner.sdc
  set file [open $name w]
  puts $file "# ntd parent constraints, shift mode, $pvt corner, core period $core_period ps"
  clock_lines $file 5000 5000
  puts $file ""
  budget_lines $file clk_core [concat $core_scan_in scan_en] $core_scan_out 2000 2000
  puts $file ""
  budget_lines $file clk_fill {scan_in[7]} {scan_out[7]} 2000 2000
  budget_lines $file clk_fill scan_en {} 2000 2000 " -add_delay"
  puts $file ""
  reset_lines $file $core_period
  puts $file ""
  puts $file "# Clock crossing, hold cut as in the block"
  puts $file "set_false_path -hold -from \[get_clocks clk_fill\] -to \[get_clocks clk_core\]"
  puts $file "set_false_path -hold -from \[get_clocks clk_core\] -to \[get_clocks clk_fill\]"
  puts $file ""
  puts $file "# Functional ports, still while the chains shift"
  puts $file "set_false_path -from \[get_ports {$request_in $fill_in}\]"
  puts $file "set_false_path -to   \[get_ports {$return_out $fill_out}\]"
  close $file
  puts "written $name"
}
