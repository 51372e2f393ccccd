# ============================================================================
# recover.tcl : threshold recovery on the routed layout
# ============================================================================
# Cells that repair made LVT or SLVT go back one threshold step at a time
# wherever the setup slack at SS keeps the recovery margin. The flavours of
# a cell share its footprint and pins, so the wires stay as routed. A slower
# cell only adds hold slack, and the clock network is left alone.
source flow/settings.tcl
source flow/scene_check.tcl

set build $::env(BUILD_DIR)
file mkdir $build/reports
file delete $build/reports/recover.rpt

proc cell_libraries {pvt} {
  global lib_dir thresholds
  set files {}
  foreach vt $thresholds {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  return $files
}
set macro_libraries [lmap macro $macros {string cat $lib_dir/$macro.lib}]
foreach file [concat [cell_libraries SS] $macro_libraries [cell_libraries FF]] {
  read_liberty $file
}

read_db $build/eco.odb

# ----------------------------------------------------------------------------
# Scenes and parasitics
# ----------------------------------------------------------------------------
# The wires are the ECO stage's, on the extraction with sign-off's rules that
# it wrote. Each mode's SDC is read right after its own scenes and their
# parasitics exist, since its port budgets take the mean clock arrival of
# those scenes. Read after every scene existed, the func mode's SDC was left
# unapplied in openroad.
set ::clock_tree_built 1
set modes  {func shift}
set scenes {}
foreach mode $modes {
  set_mode $mode
  dict for {corner pvt} $corner_files {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [cell_libraries $pvt] $macro_libraries]
    read_spef -corner ${mode}_$corner $build/eco.spef
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode constraints/ntd_$mode.sdc
  set_propagated_clock [all_clocks]
}

check_scene_endpoints $scenes $build/reports/recover.rpt

proc worst_setup {} {
  global scenes
  tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack -max -scene $scene}]
}
proc worst_hold {} {
  global scenes
  tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack -min -scene $scene}]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Clock-network cells, the port buffers (dont_touch) and the spares keep
# their threshold: the tree's balance, the port budgets and the spare
# inventory rest on them.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets  [lmap port {clk_core clk_fill} {[$block findBTerm $port] getNet}]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}

set next_flavour {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set block [ord::get_db_block]
set db    [ord::get_db]
set clock_cells [clock_network_cells]

proc candidates {} {
  global block db clock_cells next_flavour spare_prefix
  set found {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name]} continue
    if {[string match $spare_prefix* $name] || [$inst isDoNotTouch]} continue
    if {![has_output $inst]} continue
    foreach {from to} $next_flavour {
      if {[string match *$from $master]} {
        set target [$db findMaster [string range $master 0 end-[string length $from]]$to]
        if {$target ne "NULL"} {
          lappend found [list $inst $target]
        }
        break
      }
    }
  }
  return $found
}

# Fillers and taps have no output and follow their neighbours' implant.
proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Cells that load the nets of the paths under the margin, since a swap
# also changes the load of the net that feeds the cell
proc cells_on_late_paths {} {
  global floor
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $floor \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    set capture [sta::PathEnd_target_clk_path $path_end]
    if {$capture ne "NULL" && $capture ne ""} {
      lappend pins {*}[$capture pins]
    }
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set cells [string map {\\ {}} [get_full_name [get_cells -of_objects $load]]] 1
      }
    }
  }
  return $cells
}

# Worst setup slack through a cell, at its output pins
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
# Each round takes every candidate whose slack is over a step.
# Function cells by threshold, fillers and taps apart
proc flavour_counts {} {
  global block
  set counts {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    if {![has_output $inst]} continue
    if {[regexp {_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

set setup_before   [worst_setup]

# A layout that comes in under the margin keeps its own worst slack.
set floor [expr {min($recover_margin, $setup_before)}]
set hold_before    [worst_hold]
set flavour_before [flavour_counts]
set swapped  0
set returned 0

# A round takes its cells in chunks, most slack first, so that a chunk
# that has to be taken back whole costs little.
proc round_chunks {step} {
  global recover_chunk
  set ranked {}
  foreach entry [candidates] {
    lassign $entry inst target
    set slack [cell_slack $inst]
    if {$slack > $step} {
      lappend ranked [list $slack $inst [$inst getMaster] $target]
    }
  }
  set chunks {}
  set chunk  {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lappend chunk [lrange $entry 1 end]
    if {[llength $chunk] == $recover_chunk} {
      lappend chunks $chunk
      set chunk {}
    }
  }
  if {[llength $chunk]} {
    lappend chunks $chunk
  }
  return $chunks
}

# One chunk: swap every cell, then take back the swaps on paths that fell
# under the margin until none is left. A path that fell through none of the
# chunk's cells takes the whole chunk back. Returns the swaps kept.
proc apply_chunk {batch} {
  global floor recover_tolerance returned
  foreach entry $batch {
    lassign $entry inst old new
    replace_cell [$inst getName] [$new getName]
  }
  while {[llength $batch] && [worst_setup] < $floor - $recover_tolerance} {
    set late  [cells_on_late_paths]
    set still {}
    foreach entry $batch {
      lassign $entry inst old new
      if {[dict exists $late [string map {\\ {}} [$inst getName]]] || [cell_slack $inst] < $floor} {
        replace_cell [$inst getName] [$old getName]
        incr returned
      } else {
        lappend still $entry
      }
    }
    if {[llength $still] == [llength $batch]} {
      foreach entry $still {
        lassign $entry inst old new
        replace_cell [$inst getName] [$old getName]
        incr returned
      }
      set still {}
    }
    set batch $still
  }
  return [llength $batch]
}

foreach step $recover_slack_steps {
  foreach round {1 2} {
    set kept 0
    foreach batch [round_chunks $step] {
      incr kept [apply_chunk $batch]
    }
    incr swapped $kept
    puts [format "recover: step %5.1f ps round %d, %6d cells one threshold up, WNS %6.1f ps" \
            $step $round $kept [worst_setup]]
  }
}

set setup_after [worst_setup]
set hold_after  [worst_hold]
if {$setup_after < $floor - $recover_tolerance} {
  utl::error FLW 60 [format "Recovery left setup at %.1f ps, under its floor of %.1f ps." $setup_after $floor]
}
if {$hold_after < min($hold_before, $routed_hold_margin)} {
  utl::error FLW 61 [format "Recovery left hold at %.1f ps, from %.1f ps." $hold_after $hold_before]
}

# ----------------------------------------------------------------------------
# Layout and report
# ----------------------------------------------------------------------------
write_db  $build/recover.odb
write_def $build/recover.def

set flavour_after [flavour_counts]
set report [open $build/reports/recover.rpt a]
puts $report [format "Threshold recovery on extracted wires, floor %.1f ps" $floor]
puts $report [format "%-26s %10s %10s" figure before after]
puts $report [format "%-26s %10.1f %10.1f" "setup WNS ps" $setup_before $setup_after]
puts $report [format "%-26s %10.1f %10.1f" "hold WNS ps" $hold_before $hold_after]
foreach flavour {R L SL} {
  puts $report [format "%-26s %10d %10d" "$flavour function cells" \
                  [dict get $flavour_before $flavour] [dict get $flavour_after $flavour]]
}
puts $report [format "%-26s %10d" "threshold steps kept" $swapped]
puts $report [format "%-26s %10d" "steps taken back" $returned]
close $report
