# ============================================================================
# si_nets.tcl : victim nets and aggressor slews for the glitch screen
# ============================================================================
# Run in openroad from the project's root with env DEF (final layout), SPEF
# (every coupling capacitor kept), OUT (TSV written), CORE_PERIOD_PS and
# PLATFORM_DIR.
proc fail {message} {
  puts "FAIL si_nets: $message"
  exit 1
}

foreach name {DEF SPEF OUT CORE_PERIOD_PS PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
source flow/settings.tcl

set modes {func shift}
proc slew_file {mode} {
  return "[file rootname $::env(OUT)]_slews_$mode.tsv"
}

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------
# The fast corner alone, because the timing tool gives only the aggressors'
# fastest transitions. The screen takes every other figure from the kit.
suppress_message STA 1212
read_lefs
foreach vt $thresholds {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(DEF)

# The driving cell of every input port is noted on its way in, because it
# holds the port's net.
set port_drivers [dict create]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  global port_drivers
  uplevel 1 [list sdc_set_driving_cell {*}$args]
  set cell ""
  set pin  ""
  set objects {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -lib_cell { set cell [lindex $args [incr index]] }
      -pin      { set pin  [lindex $args [incr index]] }
      -library  -
      -from_pin -
      -input_transition_rise -
      -input_transition_fall { incr index }
      default {
        if {![string match -* $word]} {
          lappend objects $word
        }
      }
    }
  }
  foreach object $objects {
    foreach port [get_ports -quiet $object] {
      dict set port_drivers [get_full_name $port] [list $cell $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# Nets are kept as objects under their full names, because many names hold
# brackets and dollar signs that a pattern would misread.
set net_objects [dict create]
proc net_name {pin} {
  global net_objects
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set name [get_full_name $net]
  dict set net_objects $name $net
  return $name
}

# The timing tool gives no net for a port's own pin, so a port's net is
# found in the database.
proc port_net {port} {
  global net_objects
  set terminal [[ord::get_db_block] findBTerm $port]
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
    return ""
  }
  set name [[$terminal getNet] getName]
  set net [get_nets -quiet $name]
  if {[llength $net] != 1 || [get_full_name $net] ne $name} {
    fail "net $name of port $port is not found by the timing tool"
  }
  dict set net_objects $name $net
  return $name
}

proc lib_cell_of {instance} {
  return [get_lib_cells -of_objects $instance]
}

proc net_loads {net} {
  global net_objects
  return [get_pins -quiet -of_objects [dict get $net_objects $net] -filter "direction==input"]
}

# Driver of a net: an instance output, or an input port
proc net_driver {net} {
  global net_objects
  set drivers [get_pins -quiet -of_objects [dict get $net_objects $net] -filter "direction==output"]
  if {[llength $drivers] == 1} {
    return [list pin [lindex $drivers 0]]
  }
  if {[llength $drivers] > 1} {
    fail "net $net has [llength $drivers] drivers"
  }
  set db_net [[ord::get_db_block] findNet $net]
  if {$db_net ne "NULL"} {
    foreach terminal [$db_net getBTerms] {
      if {[$terminal getIoType] eq "INPUT"} {
        return [list port [$terminal getName]]
      }
    }
  }
  return {}
}

proc single_output {instance} {
  set outputs [get_pins -quiet -of_objects $instance -filter "direction==output"]
  if {[llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

proc is_repeater {instance} {
  set cell [lib_cell_of $instance]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc is_tie {cell} {
  return [expr {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction==input"]] == 0}]
}

proc flip {level} {
  return [expr {$level eq "high" ? "low" : "high"}]
}

# ----------------------------------------------------------------------------
# Aggressor slews of one mode
# ----------------------------------------------------------------------------
# Each mode is timed in a session of its own, which this script starts on
# itself with SLEW_MODE set. A scene per mode in one session left the func
# mode without constraints. The fastest 10-90% transition at each net's
# driver is written, rise or fall. A net that the mode holds constant
# (scan_en in the func mode) and a net driven by a tie cell never switch.
if {[info exists ::env(SLEW_MODE)]} {
  set mode $::env(SLEW_MODE)

  # A coupling factor of 0 takes every coupling capacitor off the
  # aggressor's load, which gives its driver the fastest transition.
  if {[catch {read_spef -coupling_reduction_factor 0 $::env(SPEF)} message]} {
    fail "SPEF $::env(SPEF) could not be read: $message"
  }
  set ::clock_tree_built 1
  read_sdc constraints/ntd_$mode.sdc
  set_propagated_clock [all_clocks]

  set out [open [slew_file $mode] w]
  set count 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    dict set net_objects $name $net
    set driver [net_driver $name]
    if {[llength $driver] == 0} {
      puts $out [join [list $name none none] "\t"]
      continue
    }
    if {[lindex $driver 0] eq "pin"} {
      set pin  [lindex $driver 1]
      set cell [lib_cell_of [get_cells -of_objects $pin]]
      set tie  [is_tie $cell]
      set cell [get_name $cell]
    } else {
      set port [lindex $driver 1]
      set pin  [sta::get_port_pin [get_ports $port]]
      set cell "port:[lindex [dict get $port_drivers $port] 0]"
      set tie  0
    }
    if {$tie || [sta::pin_sim_logic_value $pin] in {0 1}} {
      set fastest constant
    } else {
      set fastest ""
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set value [$vertex slew_scenes_string $edge [sta::scenes] min 0 4]
          if {![string is double -strict $value]} {
            fail "slew at [get_full_name $pin] is not a number: $value"
          }
          if {$fastest eq "" || $value < $fastest} {
            set fastest $value
          }
        }
      }
    }
    puts $out [join [list $name $cell $fastest] "\t"]
    incr count
  }
  close $out
  puts "SLEWS $mode $count"
  exit 0
}

# ----------------------------------------------------------------------------
# Sessions by mode
# ----------------------------------------------------------------------------
set sessions {}
foreach mode $modes {
  file delete [slew_file $mode]
  set ::env(SLEW_MODE) $mode
  lappend sessions $mode [open "|openroad -no_splash -threads 1 -exit [info script] 2>@1" r]
}
unset ::env(SLEW_MODE)

# Clocks and port drivers of the func mode
set ::clock_tree_built 1
read_sdc constraints/ntd_func.sdc

# Victims as (net, class) keys, each with a list of {mode level} pairs
set victims [dict create]
proc add_victim {net class mode level} {
  global victims
  set key [list $net $class]
  set pairs {}
  if {[dict exists $victims $key]} {
    set pairs [dict get $victims $key]
  }
  if {[list $mode $level] ni $pairs} {
    lappend pairs [list $mode $level]
  }
  dict set victims $key $pairs
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Forward from every clock source through buffers, inverters and clock
# gates. Every level is held between edges in both modes. A gate output and
# the branch behind it are also held while the gate is off in the func
# mode, at low on the gate output, because every clock gate of the kit is
# a positive-edge AND gate. The screen checks that against the Liberty.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [port_net [get_full_name $source]]
    if {$net eq ""} {
      fail "clock source [get_full_name $source] has no net"
    }
    lappend queue [list $net ""]
  }
}

set clock_nets 0
set gate_count 0
set clock_other 0
set seen [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net gate_level
  set queue [lrange $queue 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  incr clock_nets
  foreach mode [concat $modes mode_change] {
    add_victim $net clock $mode high
    add_victim $net clock $mode low
  }
  if {$gate_level ne ""} {
    add_victim $net gated func $gate_level
    add_victim $net gated mode_change $gate_level
  }
  foreach load [net_loads $net] {
    set name [get_full_name $load]
    if {[dict exists $register_clock_pins $name]} continue
    set instance [get_cells -of_objects $load]
    set output   [single_output $instance]
    if {[is_repeater $instance] && $output ne ""} {
      set next_level $gate_level
      if {$gate_level ne "" && [get_property [lib_cell_of $instance] is_inverter]} {
        set next_level [flip $gate_level]
      }
      lappend queue [list [net_name $output] $next_level]
      continue
    }
    if {[get_property [$load liberty_port] is_clock] && $output ne ""} {
      incr gate_count
      lappend queue [list [net_name $output] low]
      continue
    }
    incr clock_other
    puts "WARNING si_nets: clock net $net reaches $name, neither a register clock nor a tree cell"
  }
}
puts "clock network: $clock_nets nets, $gate_count clock gates, $clock_other other loads"

# ----------------------------------------------------------------------------
# Asynchronous set and reset
# ----------------------------------------------------------------------------
# Back from every asynchronous pin through buffers and inverters. The pin
# is held inactive in both modes, high for an active-low pin of the kit
# (SETN, RESETN), which the screen checks against the Liberty.
set reset_pins 0
foreach pin [all_registers -async_pins] {
  incr reset_pins
  set level [expr {[string match -nocase *N [get_property $pin lib_pin_name]] ? "high" : "low"}]
  set net [net_name $pin]
  while {$net ne ""} {
    foreach mode [concat $modes mode_change] {
      add_victim $net reset $mode $level
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} break
    set instance [get_cells -of_objects [lindex $driver 1]]
    if {![is_repeater $instance]} break
    if {[get_property [lib_cell_of $instance] is_inverter]} {
      set level [flip $level]
    }
    set inputs [get_pins -of_objects $instance -filter "direction==input"]
    set net [net_name [lindex $inputs 0]]
  }
}
puts "asynchronous pins: $reset_pins"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Forward from the port through buffers and inverters. The port is 0 in the
# func mode and 1 while the chains shift.
set enable_port scan_en
set enable_net [port_net $enable_port]
if {$enable_net eq ""} {
  fail "no net on port $enable_port"
}
set queue [list [list $enable_net low]]
set enable_pins [dict create]
set enable_other 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net func_level
  set queue [lrange $queue 1 end]
  add_victim $net scan_en func  $func_level
  add_victim $net scan_en shift [flip $func_level]
  foreach load [net_loads $net] {
    set instance [get_cells -of_objects $load]
    set output   [single_output $instance]
    if {[is_repeater $instance] && $output ne ""} {
      set next_level $func_level
      if {[get_property [lib_cell_of $instance] is_inverter]} {
        set next_level [flip $func_level]
      }
      lappend queue [list [net_name $output] $next_level]
      continue
    }
    if {[get_property $load lib_pin_name] eq "SE"} {
      dict set enable_pins [get_full_name $load] 1
    } else {
      incr enable_other
      puts "WARNING si_nets: scan_en reaches [get_full_name $load], not an SE pin"
    }
  }
}

# Every SE pin of a scan flip-flop and clock gate must be reached, but for
# those of the spare cells, which are tied.
set missing 0
set tied 0
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {[dict exists $enable_pins [get_full_name $pin]]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] == 1 && [is_tie [lib_cell_of [get_cells -of_objects $driver]]]} {
    incr tied
    continue
  }
  incr missing
  if {$missing <= 5} {
    puts "ERROR si_nets: [get_full_name $pin] is not reached from $enable_port"
  }
}
if {$missing > 0} {
  fail "$missing SE pins are not in the scan_en tree"
}
puts "scan_en tree: [dict size $enable_pins] SE pins, $enable_other other loads, $tied SE pins tied"

# ----------------------------------------------------------------------------
# Slews from the mode sessions
# ----------------------------------------------------------------------------
foreach {mode channel} $sessions {
  set log [read $channel]
  if {[catch {close $channel} message] || ![regexp "SLEWS $mode \\d+" $log]} {
    puts [join [lrange [split $log "\n"] end-10 end] "\n"]
    fail "the $mode session ended without its slews"
  }
  set input [open [slew_file $mode] r]
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] net cell value
    dict set slews $net driver $cell
    dict set slews $net $mode $value
  }
  close $input
}

# ----------------------------------------------------------------------------
# Screen input
# ----------------------------------------------------------------------------
# One victim line per net, class, mode and level, with its holding driver
# and its receivers as pin=cell, then one slew line per net.
set out [open $::env(OUT) w]
puts $out [join {record net class mode level driver_instance driver_cell driver_pin receivers} "\t"]

set written 0
dict for {key pairs} $victims {
  lassign $key net class
  set driver [net_driver $net]
  switch -- [lindex $driver 0] {
    pin {
      set pin [lindex $driver 1]
      set instance [get_full_name [get_cells -of_objects $pin]]
      set cell [get_name [lib_cell_of [get_cells -of_objects $pin]]]
      set driver_pin [get_property $pin lib_pin_name]
    }
    port {
      set port [lindex $driver 1]
      if {![dict exists $port_drivers $port]} {
        fail "input port $port has no driving cell in the SDC"
      }
      set instance "port:$port"
      lassign [dict get $port_drivers $port] cell driver_pin
    }
    default {
      fail "net $net has no driver"
    }
  }

  set receivers {}
  foreach load [net_loads $net] {
    lappend receivers "[get_full_name $load]=[get_name [lib_cell_of [get_cells -of_objects $load]]]"
  }
  if {[llength $receivers] == 0} {
    fail "victim net $net has no receiver"
  }
  foreach pair $pairs {
    lassign $pair mode level
    puts $out [join [list victim $net $class $mode $level $instance $cell $driver_pin [join $receivers ,]] "\t"]
    incr written
  }
}

# The mode change switches the scan_en tree and the reset nets alone, with
# the clocks held, each at the fastest edge of either mode. A tied reset
# stays constant.
set switching [dict create]
dict for {key pairs} $victims {
  lassign $key net class
  if {$class in {scan_en reset}} {
    dict set switching $net 1
  }
}

puts $out [join [concat {record net driver_cell} [lmap mode [concat $modes mode_change] {string cat ${mode}_slew_ps}]] "\t"]
dict for {net entry} $slews {
  set values {}
  set fastest constant
  foreach mode $modes {
    if {![dict exists $entry $mode]} {
      fail "net $net has no slew in the $mode session"
    }
    set value [dict get $entry $mode]
    lappend values $value
    if {[string is double -strict $value] && ($fastest eq "constant" || $value < $fastest)} {
      set fastest $value
    }
  }
  if {[dict exists $switching $net]} {
    lappend values $fastest
  } elseif {[lindex $values 0] eq "none"} {
    lappend values none
  } else {
    lappend values constant
  }
  puts $out [join [concat [list slew $net [dict get $entry driver]] $values] "\t"]
}
close $out
puts "victim lines: $written, slew lines: [dict size $slews], written to $::env(OUT)"
