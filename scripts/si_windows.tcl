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
# Wide windows take the worst arrivals alone (see wide_window below).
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

# Nets that an unclocked arrival reaches, by name. Its sources are the
# drivers with an arrival but no clock (in the shift mode the request,
# fill and reset ports, which carry no input delay there), and the cone
# is traced through every arc, disabled and constant ones included.
proc unclocked_nets {} {
  global net_pins
  set sources {}
  set found {}
  dict for {name ends} $net_pins {
    foreach pin [lindex $ends 0] {
      if {[worst_arrival $pin max] eq "" && [worst_arrival $pin min] eq ""} continue
      if {[llength [get_property $pin clock_domains]]} continue
      lappend sources $pin
      dict set found $name 1
    }
  }
  if {[llength $sources]} {
    foreach pin [get_fanout -from $sources -flat -trace_arcs all] {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        dict set found [get_full_name $net] 1
      }
    }
  }
  return $found
}

# Nets of more than one clock whose every path starts at one input port,
# by name. Such a port (scan_en in the shift mode) is given an input delay
# against each clock, and each delay bounds the same transition in that
# clock's own time, so the worst arrivals over all its clocks bound it in
# the time of any one of them. Ties and constants are traced as well.
proc single_event_nets {} {
  global net_pins
  set found {}
  dict for {name ends} $net_pins {
    foreach port [lindex $ends 0] {
      if {![$port is_top_level_port] || [llength [get_property $port clock_domains]] < 2} continue
      dict set found $name 1
      foreach pin [get_fanout -from $port -flat -trace_arcs all] {
        if {$pin eq $port || ![$pin is_driver] || [llength [get_property $pin clock_domains]] < 2} continue
        set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
        if {[llength $starts] == 1 && [lindex $starts 0] eq $port} {
          dict set found [get_full_name [$pin net]] 1
        }
      }
    }
  }
  return $found
}

# One wide window of a net without the path search: the worst late and
# early arrival over every tag at its drivers, as clocks, edges and
# exception states merge them, and the clocks of all its paths. The
# arrival of every path lies between the two, so the window holds each
# one that the path search gives. Returns the clocks, the latest and the
# earliest arrival, or nothing where the net has no arrival.
proc wide_window {drivers} {
  set clocks {}
  set late ""
  set early ""
  foreach pin $drivers {
    foreach clock [get_property $pin clock_domains] {
      lappend clocks [get_name $clock]
    }
    set arrival [worst_arrival $pin max]
    if {$arrival ne "" && ($late eq "" || $arrival > $late)} {
      set late $arrival
    }
    set arrival [worst_arrival $pin min]
    if {$arrival ne "" && ($early eq "" || $arrival < $early)} {
      set early $arrival
    }
  }
  if {$late eq "" || $early eq ""} {
    return {}
  }
  return [list [lsort -unique $clocks] $late $early]
}

# Method: paths (every path of each driver), wide (wide_window) or none
proc net_table {scene_name file_name {method paths}} {
  global net_pins single_event
  set scenes [sta::find_scenes_matching $scene_name]

  # Arrivals are searched on demand only. The clocks of a pin's paths are
  # read as they stand, so the search comes first.
  sta::worst_slack -max -scene $scene_name
  sta::worst_slack -min -scene $scene_name
  set unclocked [expr {$method eq "wide" ? [unclocked_nets] : {}}]
  set single_event [expr {$method eq "wide" ? [single_event_nets] : {}}]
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
    if {$method ne "paths"} {
      set drivers_read {}
      set read [expr {$method eq "wide"}]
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

    # Worst arrivals alone, one span a clock
    if {$method eq "wide"} {
      set found [wide_window $drivers]
      if {[llength $found]} {
        lassign $found domains driver_late early
        if {![llength $domains] || [dict exists $unclocked $name]} {
          set domains {}
          set read 0
        }

        # One transition in every clock's time, kept on the mode's first
        if {[llength $domains] > 1 && [dict exists $single_event $name]} {
          foreach clock $clocks {
            if {$clock in $domains} {
              set domains [list $clock]
              break
            }
          }
        }
        foreach clock $domains {
          dict set spans "$clock all" [dict create max $driver_late min $early]
        }
      }
    }

    # Latest arrival at a load past the driver's
    set spread 0.0
    set late $driver_late
    foreach pin [expr {$method ne "none" ? $loads : {}}] {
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

# Wide windows against the path search on a sample of about count nets,
# and on the nets named in also. A net of one transition in every clock's
# time (single_event_nets) holds the paths of all its clocks in its one
# window.
# Each path's transition at a driver, its arrival less and plus the net's
# largest slew, must lie inside the net's window of the path's clock, and
# at a load it must end inside it. A net whose window was not read holds
# any path. Returns the nets and paths compared, or fails.
proc check_wide_windows {scene_name file_name count {also {}}} {
  global net_pins single_event
  set handle [open $file_name]
  gets $handle
  set rows {}
  while {[gets $handle line] >= 0} {
    lappend rows [split $line \t]
  }
  close $handle
  set step [expr {max(1, [llength $rows] / $count)}]
  set nets 0
  set paths 0
  set outside {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] name drivers constant late_slew fast_slew late early windows read
    if {$index % $step && $name ni $also} continue
    if {$constant || !$read} continue
    incr nets
    set spans {}
    foreach {clock start end} $windows {
      dict set spans $clock [list $start $end]
    }
    lassign [dict get $net_pins $name] driver_pins load_pins
    foreach pin [concat $driver_pins $load_pins] {
      set at_driver [expr {$pin in $driver_pins}]
      foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
          foreach delay {max min} {
            set iterator [$vertex path_iterator $edge $delay]
            while {[$iterator has_next]} {
              set path [$iterator next]
              set tag [$path tag]
              if {[lindex $tag 1] ne $scene_name} continue
              set arrival [expr {[$path arrival] * 1e12}]
              if {abs($arrival) > 1e9} continue
              incr paths
              set clock [lindex $tag 3]
              if {[dict exists $single_event $name] && [dict size $spans] == 1} {
                set clock [lindex [dict keys $spans] 0]
              }
              if {![dict exists $spans $clock]} {
                lappend outside "$name has a path of $clock and windows of [dict keys $spans]"
                continue
              }
              lassign [dict get $spans $clock] start end
              if {$arrival + $late_slew > $end + 0.002 || ($at_driver && $arrival - $late_slew < $start - 0.002)} {
                lappend outside [format "%s switches at %.3f ps of %s, window %.3f to %.3f ps" \
                                   $name $arrival $clock $start $end]
              }
            }
            $iterator finish
          }
        }
      }
    }
  }
  if {[llength $outside]} {
    error "si_windows: [llength $outside] paths outside their wide window in $file_name, first [lindex $outside 0]"
  }
  return [list $nets $paths]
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
