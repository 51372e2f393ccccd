# ============================================================================
# check_clock_slew.tcl : clock-tree slew against the SDC's clock-path limit
# ============================================================================
# Run in openroad from the project's root with env DEF, LEFS (technology
# first), MODES (NAME=SDC ...), CORNERS (names), LIBS_<corner> (Liberty
# files), and SPEF or SPEF_<corner> for an extracted layout, else RC_SCRIPT
# for wires estimated from placement.

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: environment variable $name is not set"
    puts "0 passed, 1 failed"
    exit 1
  }
  return $::env($name)
}

set def_file [required_env DEF]
set lef_list [required_env LEFS]
set modes    [required_env MODES]
set corners  [required_env CORNERS]

foreach file [concat $lef_list [list $def_file]] {
  if {![file exists $file]} {
    puts "FAIL setup: $file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}

# Each mode and corner is timed in a session of its own, which this script
# starts on itself with SLEW_SCENE set to "MODE CORNER".
if {[info exists ::env(SLEW_SCENE)]} {
  lassign $::env(SLEW_SCENE) mode corner

  # --------------------------------------------------------------------------
  # Layout and views
  # --------------------------------------------------------------------------
  foreach lef $lef_list {
    read_lef $lef
  }
  read_def $def_file
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }

  # Every clock-path limit that the SDC sets is noted on its way in.
  set limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    global limits
    set edges {}
    set values {}
    set clock_path 0
    foreach word $args {
      switch -- $word {
        -clock_path { set clock_path 1 }
        -data_path  {}
        -rise       { lappend edges rise }
        -fall       { lappend edges fall }
        default     { lappend values $word }
      }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
    if {$clock_path} {
      if {[llength $edges] == 0} {
        set edges {rise fall}
      }
      lassign $values slew objects
      set clocks {}
      foreach object $objects {
        if {[regexp {_p_Clock$} $object]} {
          lappend clocks [get_name $object]
        } else {
          set clocks *
        }
      }
      lappend limits [list $slew $edges $clocks]
    }
  }
  set sdc [dict get [string map {= " "} $modes] $mode]
  read_sdc $sdc

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  if {[info exists ::env(SPEF_$corner)]} {
    read_spef $::env(SPEF_$corner)
    puts "WIRES extracted"
  } elseif {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "WIRES extracted"
  } else {
    source [required_env RC_SCRIPT]
    estimate_parasitics -placement
    puts "WIRES estimated"
  }
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Slew at every pin of each clock's network
  # --------------------------------------------------------------------------
  # Tree cells' inputs and outputs, clock gates and the clock pins of
  # registers and macros all lie in the network.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit ""
    foreach entry $limits {
      lassign $entry slew edges clocks
      if {($clocks eq "*" || $name in $clocks) && ($limit eq "" || $slew < [lindex $limit 0])} {
        set limit [list $slew $edges]
      }
    }
    set count($name) 0
    set over($name)  0
    set worst($name) 0.0
    set where($name) none
    set bound($name) $limit
  }

  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      incr count($name)
      set edges {rise fall}
      if {$bound($name) ne ""} {
        set edges [lindex $bound($name) 1]
      }
      set highest 0.0
      foreach edge $edges {
        set highest [expr {max($highest, [get_property $pin slew_max_$edge])}]
      }
      if {$highest > $worst($name)} {
        set worst($name) $highest
        set where($name) [get_full_name $pin]
      }
      if {$bound($name) ne "" && $highest > [lindex $bound($name) 0]} {
        incr over($name)
      }
    }
  }

  foreach name [lsort [array names count]] {
    set limit [expr {$bound($name) eq "" ? "none" : [lindex $bound($name) 0]}]
    puts [list CLOCK $name $limit $count($name) $over($name) $worst($name) $where($name)]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Sessions by mode and corner
# ----------------------------------------------------------------------------
set passed 0
set failed 0

foreach {mode sdc} [string map {= " "} $modes] {
  foreach corner $corners {
    set ::env(SLEW_SCENE) [list $mode $corner]
    set status [catch {exec openroad -no_splash -threads 1 -exit [info script] 2>@1} output]
    set wires unknown
    set clocks {}
    foreach line [split $output "\n"] {
      if {[string match "WIRES *" $line]} {
        set wires [lindex $line 1]
      } elseif {[string match "CLOCK *" $line]} {
        lappend clocks [lrange $line 1 end]
      }
    }
    if {$status != 0 || [llength $clocks] == 0} {
      incr failed
      puts "FAIL clock_slew/$mode/$corner: session ended without a result"
      puts [join [lrange [split $output "\n"] end-5 end] "\n"]
      continue
    }
    foreach clock $clocks {
      lassign $clock name limit count over worst where
      set figure [format "%d clock-tree pins, worst %.1f ps at %s, wires %s" $count $worst $where $wires]
      if {$limit eq "none"} {
        puts "SKIP clock_slew/$mode/$corner/$name: no clock-path limit in the SDC, $figure"
      } elseif {$count > 0 && $over == 0} {
        incr passed
        puts "PASS clock_slew/$mode/$corner/$name: limit $limit ps, $figure"
      } else {
        incr failed
        puts "FAIL clock_slew/$mode/$corner/$name: limit $limit ps, $over pins over it, $figure"
      }
    }
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
