# ============================================================================
# clock_paths.tcl : shared and divergent clock latency of worst paths
# ============================================================================
# Run in openroad from the project's root with env DEF, LEFS (technology
# first), LIBS (slow corner), SPEF, SDC (func mode), CORE_PERIOD_PS, COUNT
# and REPORT. For the COUNT worst setup paths at SS it gives the launch and
# capture latency, the part of the tree that both share, the divergent
# parts, the pessimism removed, and the skew with the derates taken off.

proc fail {message} {
  puts "FAIL clock_paths: $message"
  exit 1
}

foreach name {DEF LEFS LIBS SPEF SDC CORE_PERIOD_PS COUNT REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SPEF) $::env(SDC)]] {
  if {![file exists $file]} {
    fail "$file is missing"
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

# ----------------------------------------------------------------------------
# Path text
# ----------------------------------------------------------------------------
# The expanded report gives each clock pin with its arrival. The launch
# section runs from the first clock edge to the startpoint's clock pin, the
# capture section from the second edge to the endpoint's.
sta::set_report_path_format full_clock_expanded

proc path_text {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  sta::redirect_string_end
}

proc clock_sections {text} {
  set sections {}
  set current {}
  set inside 0
  set pessimism 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+clock \S+ \(rise edge\)} $line]} {
      set inside 1
      set current {}
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    }
    if {!$inside} continue
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> time pin]} {
      lappend current [list $pin $time]
      if {[regexp {/(CLK|CK|clk)$} $pin]} {
        lappend sections $current
        set inside 0
      }
    }
  }
  if {[llength $sections] != 2} {
    return {}
  }
  return [list {*}$sections $pessimism]
}

proc latencies {path_end} {
  global period
  set found [clock_sections [path_text $path_end]]
  if {$found eq ""} {
    return {}
  }
  lassign $found launch capture pessimism
  set common_late  0.0
  set common_early 0.0
  set shared 0
  foreach one $launch other $capture {
    if {$one eq "" || $other eq "" || [lindex $one 0] ne [lindex $other 0]} break
    set common_late  [lindex $one 1]
    set common_early [expr {[lindex $other 1] - $period}]
    incr shared
  }
  set launch_latency  [lindex $launch end 1]
  set capture_latency [expr {[lindex $capture end 1] - $period}]
  dict create launch $launch_latency capture $capture_latency common_late $common_late \
    common_early $common_early shared $shared launch_levels [llength $launch] \
    capture_levels [llength $capture] pessimism $pessimism
}

# ----------------------------------------------------------------------------
# Worst paths, with and without derates
# ----------------------------------------------------------------------------
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 \
                    -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $end]] < 0} continue
  set figures [latencies $path_end]
  if {$figures eq ""} continue
  lappend rows [list $start $end [get_property $path_end slack] $figures]
}
if {[llength $rows] == 0} {
  fail "no register to register path could be read"
}

set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.0 -cell_delay -cell_check [get_lib_cells */fakeram*]

set report [open $::env(REPORT) w]
puts $report "Worst $::env(COUNT) setup paths at SS, clk_core at [format %g $period] ps, [file tail $::env(DEF)] with [file tail $::env(SPEF)]"
puts $report "Latencies in ps. Common is the late arrival at the last shared pin, divergent the rest of each"
puts $report "branch, CRPR the pessimism removed, nominal the launch minus capture latency without derates."
puts $report ""
puts $report [format "%7s %7s %7s %7s %7s %7s %6s %8s %8s  %s" slack launch capture common div_l div_c CRPR "skew" nominal path]
set sums [dict create launch 0 capture 0 common 0 div_l 0 div_c 0 pessimism 0 skew 0 nominal 0]
foreach row $rows {
  lassign $row start end slack figures
  set nominal_path [lindex [find_timing_paths -path_delay max -through $start -to $end] 0]
  set nominal [latencies $nominal_path]
  if {$nominal eq ""} {
    fail "path [get_full_name $start] to [get_full_name $end] could not be read without derates"
  }
  set launch   [dict get $figures launch]
  set capture  [dict get $figures capture]
  set common   [dict get $figures common_late]
  set div_l    [expr {$launch - $common}]
  set div_c    [expr {$capture - [dict get $figures common_early]}]
  set crpr     [dict get $figures pessimism]
  set skew     [expr {$launch - $capture - $crpr}]
  set no_derate [expr {[dict get $nominal launch] - [dict get $nominal capture]}]
  puts $report [format "%7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %8.1f %8.1f  %s -> %s" \
                  $slack $launch $capture $common $div_l $div_c $crpr $skew $no_derate \
                  [get_full_name $start] [get_full_name $end]]
  foreach {key value} [list launch $launch capture $capture common $common div_l $div_l div_c $div_c \
                         pessimism $crpr skew $skew nominal $no_derate] {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  }
}
set count [llength $rows]
puts $report ""
puts $report [format "mean of %d paths: launch %.1f, capture %.1f, common %.1f, divergent %.1f and %.1f, CRPR %.1f, skew %.1f, without derates %.1f" \
                $count [expr {[dict get $sums launch] / $count}] [expr {[dict get $sums capture] / $count}] \
                [expr {[dict get $sums common] / $count}] [expr {[dict get $sums div_l] / $count}] \
                [expr {[dict get $sums div_c] / $count}] [expr {[dict get $sums pessimism] / $count}] \
                [expr {[dict get $sums skew] / $count}] [expr {[dict get $sums nominal] / $count}]]
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
