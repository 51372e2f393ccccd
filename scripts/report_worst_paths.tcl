# ============================================================================
# report_worst_paths.tcl : worst paths of the final layout by group
# ============================================================================
# Run in openroad from the project's root, one session a corner, with env
# CORNER (SS for setup, FF for hold), DEF, LEFS (technology first), LIBS,
# SPEF, SDC and REPORT. REFERENCE_SDC, where given, is sign-off's effective
# SDC of the same corner, whose reference registers the port budgets then
# count from.

proc fail {message} {
  puts "FAIL worst_paths: $message"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

set corner   [required_env CORNER]
set def_file [required_env DEF]
set lef_list [required_env LEFS]
set lib_list [required_env LIBS]
set spef     [required_env SPEF]
set sdc      [required_env SDC]
set report   [required_env REPORT]

# Setup is judged at SS and hold at FF, as sign-off does.
switch -- $corner {
  SS      { set check setup; set path_delay max }
  FF      { set check hold;  set path_delay min }
  default { fail "corner $corner is neither SS nor FF" }
}

foreach file [concat $lef_list $lib_list [list $def_file $spef $sdc]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only. Every other Liberty file must name the
# corner, so that a slow file can never stand in for a fast one.
set corner_files 0
foreach lib $lib_list {
  set tail [file tail $lib]
  if {[string match fakeram* $tail]} continue
  if {![string match *_${corner}_* $tail]} {
    fail "Liberty file $tail is not of corner $corner"
  }
  incr corner_files
}
if {$corner_files == 0} {
  fail "no Liberty file of corner $corner"
}

suppress_message STA 1212
foreach lef $lef_list {
  read_lef $lef
}
foreach lib $lib_list {
  read_liberty $lib
}
read_def $def_file

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Sign-off picks its reference register on its own extraction, which can
# name another register than this session would, about 1.4 ps apart.
if {[info exists ::env(REFERENCE_SDC)] && $::env(REFERENCE_SDC) ne ""} {
  source scripts/reference_pins.tcl
  if {[catch {read_reference_pins $::env(REFERENCE_SDC)} message]} {
    fail $message
  }
  puts "reference registers from $::env(REFERENCE_SDC): $::reference_pins"
}

set ::clock_tree_built 1
read_sdc $sdc
if {[catch {read_spef $spef} message]} {
  fail "SPEF $spef could not be read: $message"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------
# The notch corner is the one vertex of the L outline that lies inside its
# bounding box.
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set notch_x ""
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  fail "the outline has no notch"
}

# Macros along the south edge form the codebook row, those along the north
# edge the index row. The weight SRAM stands against the notch's west edge.
set margin    10.0
set south_top {}
set north_bottom {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0 x1 y1
  if {abs($x1 - $notch_x) < 2 * $margin && $y1 > $notch_y} {
    set row "notch edge"
  } elseif {$y0 - $die_y0 < $margin} {
    set row "south codebook row"
    lappend south_top $y1
  } else {
    set row "north index row"
    lappend north_bottom $y0
  }
  lappend macro_boxes [list $x0 $y0 $x1 $y1 $row]
}
if {[llength $south_top] == 0 || [llength $north_bottom] == 0} {
  fail "no macro row along the south or north edge"
}
set south_top    [tcl::mathfunc::max {*}$south_top]
set north_bottom [tcl::mathfunc::min {*}$north_bottom]

# The fill crossing and the configuration decoder sit behind the fill pins
# on the west edge, within about 30 um of it.
set fill_depth 30.0

proc region {x y} {
  global margin macro_boxes south_top north_bottom notch_x notch_y die_x0 fill_depth
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1 row
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return $row
    }
  }
  if {$y < $south_top + $margin} {
    return "south codebook row"
  }
  if {$y > $north_bottom - $margin} {
    return "north index row"
  }
  if {$x > $notch_x - $margin && $y > $notch_y - $margin} {
    return "notch edge"
  }
  if {$x < $die_x0 + $fill_depth} {
    return "fill side"
  }
  if {$x > $notch_x} {
    return "east arm"
  }
  return "west arm"
}

# Centre of the pin's cell or port, in um
proc location {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------------
# Endpoint sets
# ----------------------------------------------------------------------------
set macros [get_cells -filter "ref_name=~fakeram*" *]
set lane_names {}
set other_from {}
set other_registers {}
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name=~ICG*" *]] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} continue
  set is_gate [string match ICG* $master]
  if {[regexp {^g_lane\[([0-9]+)\]\.} [get_full_name $cell] -> lane]} {
    if {$lane ni $lane_names} {
      lappend lane_names $lane
      set lane_from($lane) {}
      set lane_to($lane) {}
    }
    if {!$is_gate} {
      lappend lane_from($lane) $cell
    }
    lappend lane_to($lane) $cell
  } else {
    if {!$is_gate} {
      lappend other_from $cell
    }
    lappend other_registers $cell
  }
}
set lane_names [lsort -integer $lane_names]

set request_inputs [get_ports {req_valid req_data[*] ret_ready}]
set return_outputs [get_ports {req_ready ret_valid ret_data[*]}]
set fill_inputs    [get_ports {fill_tvalid fill_tlast fill_tdata[*]}]
set fill_outputs   [get_ports fill_tready]

# ----------------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------------
# A search frees the paths of the one before, so each path is kept as a
# record of its names, clocks, locations and report. Each search keeps the
# worst path of each endpoint, and a group keeps its five worst endpoints.
set path_count 5

proc path_text {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  sta::redirect_string_end
}

proc query {args} {
  global path_delay path_count
  set records {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set start   [get_property $path_end startpoint]
    set end     [get_property $path_end endpoint]
    set launch  [get_property $path_end startpoint_clock]
    set capture [$path_end target_clk]
    set same    [expr {$launch ne "NULL" && $capture ne "NULL" && [get_name $launch] eq [get_name $capture]}]
    lappend records [dict create slack [get_property $path_end slack] same_clock $same \
                       start [get_full_name $start] end [get_full_name $end] \
                       start_at [location $start] end_at [location $end] text [path_text $path_end]]
  }
  return $records
}

proc worst_of {records} {
  global path_count
  set ranked {}
  foreach record $records {
    lappend ranked [list [dict get $record slack] $record]
  }
  set kept {}
  set seen {}
  foreach entry [lsort -real -index 0 $ranked] {
    set record [lindex $entry 1]
    if {[dict get $record end] in $seen} continue
    lappend seen [dict get $record end]
    lappend kept $record
    if {[llength $kept] == $path_count} break
  }
  return $kept
}

set groups {}
if {$check eq "setup"} {
  # Register groups by the endpoint's unit, as the failing-endpoint list
  # gives them
  set gates [get_cells -filter "ref_name=~ICG*" *]
  set unit_groups {
    "arbitration and fetch" {u_bank_arb.* u_cb_fetch.* u_index_fetch.*}
    "address unit"          {u_addr.*}
  }
  set unit_to {}
  set front_to {}
  foreach cell $other_registers {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set name  [get_full_name $cell]
    set found 0
    foreach {title patterns} $unit_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict lappend unit_to $title $cell
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {!$found} {
      lappend front_to $cell
    }
  }

  proc same_clock_only {records} {
    set kept {}
    foreach record $records {
      if {[dict get $record same_clock]} {
        lappend kept $record
      }
    }
    return $kept
  }

  set lane_registers {}
  foreach lane $lane_names {
    foreach cell $lane_to($lane) {
      if {![string match ICG* [get_property $cell ref_name]]} {
        lappend lane_registers $cell
      }
    }
  }
  lappend groups "lane" [worst_of [same_clock_only [query -to $lane_registers]]]
  lappend groups "SRAM read" [worst_of [query -from $macros]]
  lappend groups "SRAM address and write data" [worst_of [query -to $macros]]
  foreach {title patterns} $unit_groups {
    lappend groups $title [worst_of [same_clock_only [query -to [dict get $unit_to $title]]]]
  }
  lappend groups "clock-gate enables" [worst_of [same_clock_only [query -to $gates]]]
  lappend groups "request and return ports" \
    [worst_of [concat [query -from $request_inputs] [query -to $return_outputs]]]
  lappend groups "fill port" [worst_of [concat [query -from $fill_inputs] [query -to $fill_outputs]]]
  lappend groups "fill and core crossing" \
    [worst_of [concat [query -from [get_clocks clk_fill] -to [get_clocks clk_core]] \
                      [query -from [get_clocks clk_core] -to [get_clocks clk_fill]]]]
  lappend groups "scheduler, weights, return, control and fill" \
    [worst_of [same_clock_only [query -to $front_to]]]
} else {
  lappend groups "all hold checks" [worst_of [query]]
}

# ----------------------------------------------------------------------------
# Path summaries
# ----------------------------------------------------------------------------
# The path's own report gives the clock arrivals, the margins and each
# stage's delay, wire included.
proc summary {record} {
  global check
  set text       [dict get $record text]
  set start_name [dict get $record start]
  set end_name   [dict get $record end]

  set network {}
  set stages {}
  set figures [dict create uncertainty 0.0 pessimism 0.0 margin 0.0 external 0.0]
  set in_data 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
      lappend network $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set figures uncertainty [expr {abs($delay)}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set figures pessimism [expr {abs($delay)}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $line -> delay]} {
      dict set figures margin [expr {abs($delay)}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $line -> delay]} {
      dict set figures external [expr {abs($delay)}]
    } elseif {[regexp {data arrival time} $line]} {
      set in_data 0
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay pin cell]} {
      if {$pin eq $start_name} {
        set in_data 1
      }
      if {$in_data && $pin ne $end_name} {
        lappend stages [list $delay $pin $cell]
      }
    }
  }
  if {[llength $stages] == 0} {
    fail "no stage could be read from the path to $end_name"
  }

  lassign [dict get $record start_at] start_x start_y
  lassign [dict get $record end_at] end_x end_y
  # Skew counts net of the common clock path's pessimism, so it is what the
  # check really loses or gains.
  set pessimism [dict get $figures pessimism]
  if {[llength $network] == 2} {
    lassign $network launch capture
    set skew  [expr {$check eq "setup" ? $capture - $launch + $pessimism : $capture - $launch - $pessimism}]
    set clock [format "clock %.1f launch, %.1f capture, %+.1f net skew" $launch $capture $skew]
  } else {
    set skew  0.0
    set clock "clock latency ignored"
  }

  set deciding {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lassign $stage delay pin cell
    set where [expr {[string first / $pin] < 0 ? $pin : [file dirname $pin]}]
    lappend deciding [format "%s %s %.1f" $cell $where $delay]
  }

  # What limits the path, from its largest contribution
  set largest [lindex [lsort -real -decreasing -index 0 $stages] 0]
  set data [expr {[tcl::mathop::+ {*}[lmap stage $stages {lindex $stage 0}]]}]
  if {$check eq "setup"} {
    if {[dict get $figures external] > 0} {
      set limit [format "external delay %.0f ps" [dict get $figures external]]
    } elseif {[string match fakeram* [lindex $largest 2]]} {
      set limit [format "SRAM clock to output %.1f ps" [lindex $largest 0]]
    } elseif {$skew < -40} {
      set limit [format "capture clock %.1f ps early" [expr {-$skew}]]
    } elseif {[lindex $largest 0] > 0.25 * $data} {
      set limit [format "one stage, %s %.1f ps" [lindex $largest 2] [lindex $largest 0]]
    } else {
      set limit [format "logic depth, %d stages" [llength $stages]]
    }
  } else {
    if {$skew > [dict get $figures margin]} {
      set limit [format "capture clock %.1f ps late" $skew]
    } else {
      set limit [format "hold time %.1f ps" [dict get $figures margin]]
    }
  }

  set lines {}
  lappend lines [format "  %+7.1f ps  %s -> %s" [dict get $record slack] $start_name $end_name]
  lappend lines [format "             %s (%.1f, %.1f) -> %s (%.1f, %.1f), %.1f um apart" \
                   [region $start_x $start_y] $start_x $start_y [region $end_x $end_y] $end_x $end_y \
                   [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
  lappend lines [format "             %s, uncertainty %.1f, pessimism %.1f, %s %.1f" \
                   $clock [dict get $figures uncertainty] $pessimism $check [dict get $figures margin]]
  lappend lines [format "             data %.1f ps in %d stages, largest: %s" $data [llength $stages] [join $deciding ", "]]
  lappend lines "             limit: $limit"
  join $lines "\n"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set output [open $report w]
proc emit {line} {
  global output
  puts $line
  puts $output $line
}

set worst [sta::worst_slack -$path_delay]
emit [format "%s at %s, func mode, %s" $check $corner [file tail $spef]]
emit [format "worst slack %.2f ps over every endpoint" $worst]
emit [format "notch corner (%.2f, %.2f), codebook row top %.2f, index row bottom %.2f, in um" \
        $notch_x $notch_y $south_top $north_bottom]
emit ""

set empty {}
set full {}
foreach {name records} $groups {
  if {[llength $records] == 0} {
    lappend empty $name
    emit "$name: no path"
    emit ""
    continue
  }
  emit [format "%s: %d paths, worst %+.1f ps" $name [llength $records] \
          [dict get [lindex $records 0] slack]]
  foreach record $records {
    emit [summary $record]
    lappend full [dict get $record text]
  }
  emit ""
}

puts $output [string repeat = 78]
puts $output "Full reports of the paths above"
puts $output [string repeat = 78]
puts $output [join $full "\n"]
close $output

if {[llength $empty] > 0} {
  fail "no $check path in: [join $empty {, }]"
}
puts "PASS worst_paths/$check/$corner: [expr {[llength $groups] / 2}] groups, worst [format %.2f $worst] ps, report $report"
exit 0
