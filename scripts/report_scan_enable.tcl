# ============================================================================
# report_scan_enable.tcl : scan-enable tree delay, slew and slack
# ============================================================================
# Run in openroad from the project's root with env DEF, LEFS (technology
# first), SDC (the shift mode's), CORNERS (names), LIBS_<corner> (Liberty
# files), REPORT (file written), and SPEF for an extracted layout, else
# RC_SCRIPT for wires estimated from placement.

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

set enable_port scan_en

# Each corner is timed in a session of its own, which this script starts
# on itself with ENABLE_CORNER set.
if {[info exists ::env(ENABLE_CORNER)]} {
  set corner $::env(ENABLE_CORNER)

  # --------------------------------------------------------------------------
  # Layout, views and constraints
  # --------------------------------------------------------------------------
  foreach lef [required_env LEFS] {
    read_lef $lef
  }
  read_def [required_env DEF]
  foreach lib [required_env LIBS_$corner] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc [required_env SDC]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "WIRES extracted"
  } else {
    source [required_env RC_SCRIPT]
    estimate_parasitics -placement
    puts "WIRES estimated"
  }
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Tree from the port
  # --------------------------------------------------------------------------
  set port [get_ports -quiet $enable_port]
  if {[llength $port] == 0} {
    puts "ERROR no port $enable_port"
    exit 1
  }
  set terminal [[ord::get_db_block] findBTerm $enable_port]
  set root {}
  if {$terminal ne "NULL" && [$terminal getNet] ne "NULL"} {
    set root [get_nets -quiet [[$terminal getNet] getName]]
  }
  if {[llength $root] == 0} {
    puts "ERROR no net on port $enable_port"
    exit 1
  }

  set flop_pins {}
  set gate_pins {}
  set other_pins {}
  set tree_cells 0
  set tree_pins {}
  set levels 0
  set nets $root
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set name   [get_property $pin lib_pin_name]
        if {[string match SDF* $master] && $name eq "SE"} {
          lappend flop_pins $pin
        } elseif {[string match ICG* $master] && $name eq "SE"} {
          lappend gate_pins $pin
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          incr tree_cells
          lappend tree_pins $pin
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend tree_pins $output
            lappend next [get_nets -of_objects $output]
          }
        } else {
          lappend other_pins $pin
        }
      }
    }
    if {[llength $next] > 0} {
      incr levels
    }
    set nets $next
  }

  # --------------------------------------------------------------------------
  # Delay from the port pin, slew and slack
  # --------------------------------------------------------------------------
  # Arrivals carry the SDC's input delay, so the port's own arrival is taken
  # off, and the delay counts the driver that the SDC puts on the port. The
  # latest edge is compared with the latest, the earliest with the earliest.
  proc latest {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  }
  proc earliest {pin} {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
  }
  proc highest_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
  }

  # Arrivals at endpoints are read only once the whole graph is timed.
  sta::worst_slack -max
  sta::worst_slack -min
  set port_pin   [sta::get_port_pin $port]
  set port_late  [latest $port_pin]
  set port_early [earliest $port_pin]

  foreach {kind pins} [list flop $flop_pins gate $gate_pins] {
    set count [llength $pins]
    if {$count == 0} {
      puts [list LOADS $kind 0]
      continue
    }
    set late -1e9
    set early 1e9
    set sum 0.0
    set setup 1e9
    set hold 1e9
    set setup_pin ""
    set hold_pin ""
    foreach pin $pins {
      set arrival [latest $pin]
      set late  [expr {max($late, $arrival)}]
      set early [expr {min($early, [earliest $pin])}]
      set sum   [expr {$sum + $arrival}]
      set slack [get_property $pin slack_max]
      if {$slack < $setup} {
        set setup $slack
        set setup_pin $pin
      }
      set slack [get_property $pin slack_min]
      if {$slack < $hold} {
        set hold $slack
        set hold_pin $pin
      }
    }
    puts [list LOADS $kind $count \
            [expr {$early - $port_early}] [expr {$sum / $count - $port_late}] [expr {$late - $port_late}] \
            $setup [get_full_name $setup_pin] $hold [get_full_name $hold_pin]]
    lappend worst_paths $setup_pin $hold_pin
  }

  set slew 0.0
  set slew_pin ""
  foreach pin [concat $tree_pins $flop_pins $gate_pins] {
    set value [highest_slew $pin]
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
  puts [list TREE $tree_cells $levels $slew $slew_pin [llength $other_pins]]
  foreach pin $other_pins {
    puts [list OTHER [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
  }

  # Worst paths as the timer gives them
  if {[info exists worst_paths]} {
    foreach {setup_pin hold_pin} $worst_paths {
      puts "PATH begin"
      report_checks -from $port -to $setup_pin -path_delay max -format full -digits 1
      report_checks -from $port -to $hold_pin  -path_delay min -format full -digits 1
      puts "PATH end"
    }
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Sessions by corner
# ----------------------------------------------------------------------------
set report_file [required_env REPORT]
set corners     [required_env CORNERS]
foreach file [concat [required_env LEFS] [list [required_env DEF] [required_env SDC]]] {
  if {![file exists $file]} {
    puts "FAIL setup: $file is missing"
    exit 1
  }
}

set failed 0
set report [open $report_file w]
puts $report [format "%-6s %-5s %6s %10s %10s %10s %10s %10s" \
                corner pins count "early ps" "mean ps" "late ps" "setup ps" "hold ps"]
set paths {}
set trees {}

foreach corner $corners {
  set ::env(ENABLE_CORNER) $corner
  set status [catch {exec openroad -no_splash -threads 1 -exit [info script] 2>@1} output]
  set sections {}
  set in_path 0
  foreach line [split $output "\n"] {
    if {$in_path} {
      if {$line eq "PATH end"} {
        set in_path 0
      } else {
        lappend paths "$corner  $line"
      }
      continue
    }
    switch -glob -- $line {
      "WIRES *" {
        dict set sections wires [lindex $line 1]
      }
      "LOADS *" {
        dict set sections [lindex $line 1] [lrange $line 2 end]
      }
      "TREE *" {
        dict set sections tree [lrange $line 1 end]
      }
      "OTHER *" {
        dict lappend sections other [lrange $line 1 end]
      }
      "PATH begin" {
        set in_path 1
        dict set sections path 1
      }
      "ERROR *" {
        puts "FAIL scan_enable/$corner: $line"
      }
    }
  }

  # A session that ends early, or leaves a section out, fails the report.
  set missing {}
  foreach section {wires flop gate tree path} {
    if {![dict exists $sections $section]} {
      lappend missing $section
    }
  }
  if {$status != 0 || [llength $missing] > 0} {
    incr failed
    puts "FAIL scan_enable/$corner: session status $status, missing sections: $missing"
    puts [join [lrange [split $output "\n"] end-5 end] "\n"]
    continue
  }

  foreach kind {flop gate} {
    set loads [dict get $sections $kind]
    if {[lindex $loads 0] == 0} {
      incr failed
      puts "FAIL scan_enable/$corner: no $kind SE pin on the $enable_port tree"
      continue
    }
    lassign $loads count early mean late setup setup_pin hold hold_pin
    puts $report [format "%-6s %-5s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" \
                    $corner $kind $count $early $mean $late $setup $hold]
    puts [format "scan_enable/%s/%s: %d SE pins, insertion %.1f to %.1f ps, setup %.1f ps at %s, hold %.1f ps at %s" \
            $corner $kind $count $early $late $setup $setup_pin $hold $hold_pin]
  }
  lassign [dict get $sections tree] cells levels slew slew_pin others
  lappend trees [format "%-6s %6d buffers and inverters, %2d levels, worst slew %.1f ps at %s, wires %s, %d other loads" \
                   $corner $cells $levels $slew $slew_pin [dict get $sections wires] $others]
  if {[dict exists $sections other]} {
    foreach other [dict get $sections other] {
      lappend trees "$corner   other load [join $other { }]"
    }
  }
}

puts $report ""
puts $report [join $trees "\n"]
puts $report ""
puts $report [join $paths "\n"]
close $report

puts [join $trees "\n"]
puts "report in $report_file"
exit [expr {$failed > 0 ? 1 : 0}]
