# ============================================================================
# vt_plan.tcl : SLVT registers and clock gates on late paths
# ============================================================================
# Sourced by the placement and clock tree stages. Repair may not touch
# registers or clock gates, so their threshold is chosen here, by slack.

# Same-footprint SLVT twin of an RVT register or clock gate, or nothing
proc slvt_twin {master} {
  if {![regexp {^(SDFHx[0-9]|ICGx[0-9])_ASAP7_75t_R$} $master -> base]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# Swap the register at each end of every path under the given slack, and
# the clock gate whose enable ends one. Returns the number of cells swapped.
proc slvt_on_late_paths {slack_limit} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      if {[slvt_twin [get_property $cell ref_name]] ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  dict for {name cell} $cells {
    replace_cell $cell [slvt_twin [get_property $cell ref_name]]
  }
  return [dict size $cells]
}

# Every clock gate, since each drives a subtree and its enable arrives late
proc slvt_clock_gates {} {
  set count 0
  foreach cell [get_cells -filter "ref_name=~ICGx*_R" *] {
    replace_cell $cell [slvt_twin [get_property $cell ref_name]]
    incr count
  }
  return $count
}

# SLVT share of registers by unit, for the stage report
proc slvt_register_share {report} {
  set units {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set unit [expr {[regexp {^(g_lane\[[0-9]+\]|u_[a-z_]+)} $name -> found] ? $found : "top"}]
    dict incr units $unit:all
    if {[string match *_SL [get_property $cell ref_name]]} {
      dict incr units $unit:slvt
    }
  }
  puts $report [format "%-20s %9s %9s %7s" unit registers SLVT share]
  foreach unit [lsort -unique [lmap key [dict keys $units] {lindex [split $key :] 0}]] {
    set all  [dict get $units $unit:all]
    set slvt [expr {[dict exists $units $unit:slvt] ? [dict get $units $unit:slvt] : 0}]
    puts $report [format "%-20s %9d %9d %6.1f%%" $unit $all $slvt [expr {100.0 * $slvt / $all}]]
  }
}
