# ============================================================================
# si_windows.tcl : net windows and slews read, shifts annotated
# ============================================================================
# Sourced by si_timing.tcl. Nets are kept as objects under their full names,
# because many names hold brackets that a pattern would misread.

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Liberty files of one corner, macros last
proc corner_libraries {corner} {
  global lib_dir thresholds macros
  set libraries {}
  foreach vt $thresholds {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
  }
  return $libraries
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set net_objects {}
set net_pins {}
proc collect_nets {} {
  global net_objects net_pins
  set port_pins {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getNet] eq "NULL"} continue
    set port [get_ports -quiet [$term getName]]
    if {$port eq ""} continue
    dict lappend port_pins [[$term getNet] getName] [sta::get_port_pin_error pin $port] [$term getIoType]
  }
  foreach net [get_nets *] {
    set name [get_full_name $net]
    dict set net_objects $name $net
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[$pin is_driver]} {
        lappend drivers $pin
      } elseif {[$pin is_load]} {
        lappend loads $pin
      }
    }
    if {[dict exists $port_pins $name]} {
      foreach {pin direction} [dict get $port_pins $name] {
        if {$direction eq "INPUT"} {
          lappend drivers $pin
        } else {
          lappend loads $pin
        }
      }
    }
    dict set net_pins $name [list $drivers $loads]
  }
}

# ----------------------------------------------------------------------------
# Net table of one scene
# ----------------------------------------------------------------------------
# Each net gets its largest late slew, the fastest edge at its driver on
# the early side (factor 0, the fastest that it can switch), its latest and
# earliest arrival, and a window per clock edge from the earliest arrival at
# its driver less the slew to the latest arrival at its driver plus the most
# that any load arrives after the driver, plus the slew. Paths are read at
# the driver alone, which keeps the table to a minute. The mode's case
# analysis decides which nets are constant. The session holds one scene.
# Without windows, every net is written as one whose window was not read.
proc worst_arrival {pin delay} {
  set worst ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
      if {$path eq "NULL" || $path eq ""} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {abs($arrival) > 1e9} continue
      if {$worst eq "" || ($delay eq "max" && $arrival > $worst) || ($delay eq "min" && $arrival < $worst)} {
        set worst $arrival
      }
    }
  }
  return $worst
}

proc net_table {scene_name file_name {with_windows 1}} {
  global net_pins
  set scenes [sta::find_scenes_matching $scene_name]

  # Arrivals are searched on demand only.
  sta::worst_slack -max -scene $scene_name
  sta::worst_slack -min -scene $scene_name
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set out [open $file_name w]
  puts $out "net\tdrivers\tconstant\tlate_slew_ps\tfast_slew_ps\tlate_ps\tearly_ps\twindows\tread"
  dict for {name ends} $net_pins {
    lassign $ends drivers loads
    set late_slew 0.0
    set fast_slew 1e9
    set spans {}
    set read 1
    set constant 0
    set driver [lindex $drivers 0]
    if {$driver ne "" && [sta::pin_sim_logic_value $driver] in {0 1}} {
      set constant 1
    } elseif {$driver eq "" && [llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
      set constant 1
    }
    foreach pin [concat $drivers $loads] {
      foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
          set late_slew [expr {max($late_slew, [$vertex slew_scenes_string $edge $scenes max 0 6])}]
          if {$pin in $drivers} {
            set fast_slew [expr {min($fast_slew, [$vertex slew_scenes_string $edge $scenes min 0 6])}]
          }
        }
      }
    }
    set driver_late -1e9
    set early 1e9
    if {!$with_windows} {
      set drivers_read {}
      set read 0
    } else {
      set drivers_read $drivers
    }
    foreach pin $drivers_read {
      foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
          foreach delay {max min} {
            set iterator [$vertex path_iterator $edge $delay]
            while {[$iterator has_next]} {
              set path [$iterator next]
              set tag [$path tag]
              if {[lindex $tag 1] ne $scene_name} continue
              set clock [lindex $tag 3]
              if {$clock ni $clocks} {
                set read 0
                continue
              }
              set arrival [expr {[$path arrival] * 1e12}]
              set key "$clock [lindex $tag 4]"
              if {$delay eq "max"} {
                set driver_late [expr {max($driver_late, $arrival)}]
                dict set spans $key max [expr {[dict exists $spans $key max] ? max([dict get $spans $key max], $arrival) : $arrival}]
              } else {
                set early [expr {min($early, $arrival)}]
                dict set spans $key min [expr {[dict exists $spans $key min] ? min([dict get $spans $key min], $arrival) : $arrival}]
              }
            }
            $iterator finish
          }
        }
      }
    }

    # Latest arrival at a load past the driver's
    set spread 0.0
    set late $driver_late
    foreach pin [expr {$with_windows ? $loads : {}}] {
      set arrival [worst_arrival $pin max]
      if {$arrival ne "" && $driver_late > -1e9} {
        set spread [expr {max($spread, $arrival - $driver_late)}]
        set late [expr {max($late, $arrival)}]
      }
    }
    if {$fast_slew > 1e8} {
      set fast_slew $late_slew
    }
    set windows {}
    dict for {key span} $spans {
      if {![dict exists $span max] || ![dict exists $span min]} {
        set read 0
        continue
      }
      lappend windows [lindex $key 0] [format %.3f [expr {[dict get $span min] - $late_slew}]] \
        [format %.3f [expr {[dict get $span max] + $spread + $late_slew}]]
    }
    if {![llength $windows]} {
      set read [expr {$constant}]
      set late 0.0
      set early 0.0
    }
    puts $out [format "%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%d" $name [llength $drivers] $constant \
                 $late_slew $fast_slew $late $early $windows $read]
  }
  close $out
}

# Clock periods of the present mode, as CLOCK=PS arguments
proc clock_periods {} {
  set found {}
  foreach clock [all_clocks] {
    lappend found --period [get_name $clock]=[format %.3f [expr {[get_property $clock period]}]]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Shifts on the victims' arcs
# ----------------------------------------------------------------------------
# Each victim's wire arcs from its driver to its loads take the late shift
# on the late side and lose the early shift on the early side. The slews
# stay, because the victim's last crossing carries its own tail. The
# timer's own figures are kept from the first annotation, so that a later
# pass replaces the shift rather than adding to it, and a net whose shift
# is unchanged since the pass before is left as it is. Returns the number
# of arcs annotated.
set base_delays {}
set annotated {}
proc annotate_shifts {scene_name file_name} {
  global net_pins base_delays annotated
  set scene [sta::find_scene $scene_name]
  set handle [open $file_name]
  gets $handle
  set count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name late early
    set key "$scene_name $name"
    if {[dict exists $annotated $key] && [dict get $annotated $key] eq [list $late $early]} continue
    dict set annotated $key [list $late $early]
    if {![dict exists $net_pins $name]} {
      error "si_windows: net $name of $file_name is not in the design"
    }
    lassign [dict get $net_pins $name] drivers loads
    foreach pin $drivers {
      foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set iterator [$vertex out_edge_iterator]
        while {[$iterator has_next]} {
          set edge [$iterator next]
          foreach arc [$edge timing_arcs] {
            set key "$scene_name $edge $arc"
            if {![dict exists $base_delays $key]} {
              dict set base_delays $key [list [$edge arc_delay $arc $scene max] [$edge arc_delay $arc $scene min]]
            }
            lassign [dict get $base_delays $key] late_delay early_delay
            sta::set_arc_delay $edge $arc $scene max [expr {$late_delay + $late * 1e-12}]
            sta::set_arc_delay $edge $arc $scene min [expr {$early_delay - $early * 1e-12}]
            incr count
          }
        }
        $iterator finish
      }
    }
  }
  close $handle
  return $count
}
