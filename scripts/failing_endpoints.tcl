# ============================================================================
# failing_endpoints.tcl : setup misses of a layout by endpoint group
# ============================================================================
# Run in openroad from the project's root with env DEF, LEFS (technology
# first), LIBS (slow corner), SPEF, SDC (func mode), CORE_PERIOD_PS, REPORT
# and TABLE. Every endpoint whose worst path misses setup at SS is listed
# in TABLE, and REPORT gives count, worst and total negative slack a group.

proc fail {message} {
  puts "FAIL failing_endpoints: $message"
  exit 1
}

foreach name {DEF LEFS LIBS SPEF SDC CORE_PERIOD_PS REPORT TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SPEF) $::env(SDC)]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
foreach lib $::env(LIBS) {
  set tail [file tail $lib]
  if {![string match fakeram* $tail] && ![string match *_SS_* $tail]} {
    fail "Liberty file $tail is not of corner SS"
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
if {abs($period - $::env(CORE_PERIOD_PS)) > 0.01} {
  fail "clk_core has a period of $period ps, not $::env(CORE_PERIOD_PS)"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# First match wins: crossings and ports by their clocks and pins, then SRAM
# pins, clock-gate enables, and the unit of the endpoint.
set groups {
  crossing  "fill and core crossing"
  port      "request, return, fill and scan ports"
  sram_read "SRAM read"
  sram_in   "SRAM address and write data"
  gate      "clock-gate enables"
  lane      "lane"
  fetch     "arbitration and fetch"
  address   "address unit"
  front     "scheduler, weights, return and control"
  fill      "fill and configuration"
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc group_of {path_end start end launch capture} {
  if {$launch eq "" || $capture eq "" || $launch ne $capture} {
    return crossing
  }
  set start_cell [instance_of $start]
  set end_cell   [instance_of $end]
  if {$start_cell eq "" || $end_cell eq ""} {
    return port
  }
  set start_master [get_property $start_cell ref_name]
  set end_master   [get_property $end_cell ref_name]
  set end_name     [get_full_name $end_cell]
  if {[string match fakeram* $start_master]} {
    return sram_read
  }
  if {[string match fakeram* $end_master]} {
    return sram_in
  }
  if {[string match ICG* $end_master]} {
    return gate
  }
  foreach {pattern group} {
    g_lane*        lane
    u_bank_arb.*   fetch
    u_cb_fetch.*   fetch
    u_index_fetch.* fetch
    u_addr.*       address
    u_fill_cdc.*   fill
    u_cfg.*        fill
  } {
    if {[string match $pattern $end_name]} {
      return $group
    }
  }
  return front
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set table [open $::env(TABLE) w]
puts $table [join {group slack_ps launch_latency_ps capture_latency_ps skew_ps stages start end} "\t"]
foreach {key title} $groups {
  set count($key) 0
  set worst($key) 0.0
  set total($key) 0.0
}

set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0 -sort_by_slack]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack >= 0} continue
  set start   [get_property $path_end startpoint]
  set end     [get_property $path_end endpoint]
  set launch  [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  set launch  [expr {$launch eq "" || $launch eq "NULL" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "" || $capture eq "NULL" ? "" : [get_name $capture]}]
  set group   [group_of $path_end $start $end $launch $capture]
  set source  [sta::PathEnd_source_clk_latency $path_end]
  set target  [sta::PathEnd_target_clk_delay $path_end]
  set skew    [sta::PathEnd_clk_skew $path_end]
  set stages  [expr {[llength [[sta::PathEnd_path $path_end] pins]] / 2}]
  incr count($group)
  set worst($group) [expr {min($worst($group), $slack)}]
  set total($group) [expr {$total($group) + $slack}]
  puts $table [join [list $group [format %.1f $slack] [format %.1f [sta::time_sta_ui $source]] \
                       [format %.1f [sta::time_sta_ui $target]] [format %.1f [sta::time_sta_ui $skew]] \
                       $stages [get_full_name $start] [get_full_name $end]] "\t"]
}
close $table

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report "Setup at SS, clk_core at [format %g $period] ps, on [file tail $::env(DEF)] with [file tail $::env(SPEF)]"
puts $report ""
puts $report [format "%-40s %9s %10s %12s" group endpoints "WNS ps" "TNS ps"]
set all 0
set all_total 0.0
foreach {key title} $groups {
  puts $report [format "%-40s %9d %10.1f %12.1f" $title $count($key) $worst($key) $total($key)]
  incr all $count($key)
  set all_total [expr {$all_total + $total($key)}]
}
puts $report [format "%-40s %9d %10.1f %12.1f" total $all [sta::worst_slack -max] $all_total]
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
