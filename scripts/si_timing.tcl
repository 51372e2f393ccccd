# ============================================================================
# si_timing.tcl : crosstalk bound on setup and hold, one corner
# ============================================================================
# Arguments by environment: DEF, SPEF (every coupling capacitor kept),
# SPEF_LATE (the same with each coupling capacitor scaled by the late
# factor), SIGNOFF_SPEF (extracted as sign-off extracts), CORNER (SS or FF),
# CORE_PERIOD_PS, SIGNOFF_DIR (sign-off's run of the grade, for its
# reference registers), OUT (folder), REFINED_DIR (si_refine.tcl's folders,
# one a mode), and optionally SI_EARLY, the early factor (0), SPEF_EARLY (a
# scaled copy for the early side, read in its place) and SI_MODES (func
# shift). Writes the tables that check_si.py judges.
source flow/settings.tcl
source scripts/reference_pins.tcl
source scripts/si_windows.tcl

foreach name {DEF SPEF SPEF_LATE SIGNOFF_SPEF CORNER CORE_PERIOD_PS SIGNOFF_DIR OUT REFINED_DIR} {
  if {![info exists ::env($name)]} {
    error "si_timing: $name is not set"
  }
}
set corner $::env(CORNER)
set out    $::env(OUT)
set early  [expr {[info exists ::env(SI_EARLY)] ? $::env(SI_EARLY) : 0.0}]
file mkdir $out

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner a session, because with both corners' Liberty loaded the fast
# cells are matched to the slow ones by their arcs, and the kit's fast
# full adders and exclusive-or gates carry arcs that the slow ones lack.
suppress_message STA 1212
read_lefs
set libraries [corner_libraries $corner]
foreach library $libraries {
  read_liberty $library
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Parasitics at each coupling factor
# ----------------------------------------------------------------------------
# Each coupling capacitor is grounded on the net's own node at a factor: 1
# with the neighbours at rest, the late factor with them switching against
# the net and the early one with them switching with it. The reader scales
# by factors up to 1 only, so the late side comes from a scaled copy.
read_spef -name signoff_rc $::env(SIGNOFF_SPEF)
read_spef -name factor_1 $::env(SPEF)
read_spef -name factor_late $::env(SPEF_LATE)
if {[info exists ::env(SPEF_EARLY)] && $::env(SPEF_EARLY) ne ""} {
  read_spef -name factor_early $::env(SPEF_EARLY)
} else {
  read_spef -name factor_early -coupling_reduction_factor $early $::env(SPEF)
}

# The refined copies of each mode come from a session of its own
# (si_refine.tcl), with the faster neighbours' shifts.
set modes [expr {[info exists ::env(SI_MODES)] ? $::env(SI_MODES) : {func shift}}]
foreach mode $modes {
  read_spef -name refined_${mode}_late $::env(REFINED_DIR)/$mode/refined_late.spef
  read_spef -name refined_${mode}_early $::env(REFINED_DIR)/$mode/refined_early.spef
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# Scene MODE_so repeats sign-off on its own extraction, MODE_f1 takes every
# coupling capacitor at factor 1, MODE_xt is the bound, and MODE_f0 has the
# early factor on both sides, which gives the common-path credit that a
# setup check keeps (plan, section 10.4.4). MODE_rf is the bound refined by
# switching windows, and MODE_r0 its early side on both sides. Every scene
# exists before any delay is annotated, and each mode's constraints are read
# right after its scenes exist, with sign-off's reference registers.
set scenes {}
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_so -mode $mode -liberty $libraries -spef signoff_rc
  define_scene ${mode}_f1 -mode $mode -liberty $libraries -spef factor_1
  define_scene ${mode}_xt -mode $mode -liberty $libraries -spef_min factor_early -spef_max factor_late
  define_scene ${mode}_f0 -mode $mode -liberty $libraries -spef factor_early
  define_scene ${mode}_rf -mode $mode -liberty $libraries -spef_min refined_${mode}_early -spef_max refined_${mode}_late
  define_scene ${mode}_r0 -mode $mode -liberty $libraries -spef refined_${mode}_early
  lappend scenes ${mode}_so ${mode}_f1 ${mode}_xt ${mode}_f0 ${mode}_rf ${mode}_r0
  read_reference_pins $::env(SIGNOFF_DIR)/timing/$mode/$corner/effective.sdc
  read_sdc -mode $mode constraints/ntd_$mode.sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Faster neighbours
# ----------------------------------------------------------------------------
# The bound's worst slack and endpoints with factors 2 and 0 alone, before
# the faster neighbours' shifts, for the record of what each step adds or
# frees
set file [open $out/slack_factors.tsv w]
puts $file "scene\tsetup\thold"
foreach mode $modes {
  puts $file [format "%s\t%.4f\t%.4f" ${mode}_xt [sta::worst_slack -max -scene ${mode}_xt] [sta::worst_slack -min -scene ${mode}_xt]]
}
close $file
proc worst_endpoints {file_name kind} {
  global modes
  set file [open $file_name w]
  puts $file "scene\tdelay\tendpoint\tslack_ps"
  foreach mode $modes {
    foreach delay {max min} {
      foreach path_end [find_timing_paths -path_delay $delay -scenes ${mode}_$kind -group_path_count 500 \
                          -endpoint_path_count 1] {
        puts $file [format "%s\t%s\t%s\t%.4f" ${mode}_$kind $delay [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
      }
    }
  }
  close $file
}
worst_endpoints $out/endpoints_factors.tsv xt

# The bound takes the faster neighbours' shifts of the refining session's
# last pass, and the refined bound those of the neighbours that can still
# switch with their victims. Each scene is timed first, so that the shifts
# go onto the timer's own delays.
collect_nets
foreach mode $modes {
  foreach kind {xt rf} {
    sta::worst_slack -max -scene ${mode}_$kind
    annotate_shifts ${mode}_$kind $::env(REFINED_DIR)/$mode/shifts_$kind.tsv
  }
}

# ----------------------------------------------------------------------------
# Worst slack of each scene and path group
# ----------------------------------------------------------------------------
set file [open $out/slack.tsv w]
puts $file "scene\tsetup\thold"
foreach scene $scenes {
  puts $file [format "%s\t%.4f\t%.4f" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $file

foreach scene $scenes {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 4 \
      > $out/groups_${scene}_$delay.rpt
  }
}

# ----------------------------------------------------------------------------
# Capacitance read back
# ----------------------------------------------------------------------------
# The sum over every net on each side shows that each scene holds the
# factors it was given.
set file [open $out/capacitance.tsv w]
puts $file "scene\tlate_ff\tearly_ff\tnets"
foreach scene $scenes {
  set handle [sta::find_scene $scene]
  set total_late  0.0
  set total_early 0.0
  set count 0
  foreach net [get_nets *] {
    set total_late  [expr {$total_late  + [$net capacitance $handle max]}]
    set total_early [expr {$total_early + [$net capacitance $handle min]}]
    incr count
  }
  puts $file [format "%s\t%.4f\t%.4f\t%d" $scene [expr {$total_late * 1e15}] [expr {$total_early * 1e15}] $count]
}
close $file

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is walked from each clock port through buffers, inverters and
# clock gates. Each net is written with its depth, whether a gate lies above
# it and how many of its loads are sinks, and each pin on it with its late
# and early rising arrival in every scene.
proc pin_arrivals {pin {edges rise}} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach delay {max min} {
      foreach edge $edges {
        set iterator [$vertex path_iterator $edge $delay]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [$path tag]
          if {![string match "*(clock prop)*" $tag]} continue
          set key [lindex $tag 1],$delay
          set arrival [$path arrival]
          if {![dict exists $found $key]} {
            dict set found $key $arrival
          } elseif {$delay eq "max"} {
            dict set found $key [expr {max([dict get $found $key], $arrival)}]
          } else {
            dict set found $key [expr {min([dict get $found $key], $arrival)}]
          }
        }
        $iterator finish
      }
    }
  }
  return $found
}

set tree_masters {BUF* INV* ICG*}
set nets_file [open $out/clock_nets.tsv w]
set pins_file [open $out/clock_pins.tsv w]
puts $nets_file "net\tclock\tdriver\tcell\tdepth\tgated\tsinks\ttree_loads"
puts $pins_file "pin\tnet\trole\tscene\tlate_ps\tearly_ps"
set queue {}
foreach port {clk_core clk_fill} {
  lappend queue [list [get_nets $port] 0 0 $port]
}
set seen {}
set sink_pins {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth gated root
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  set driver ""
  set cell "port"
  set sinks 0
  set tree_loads 0
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      set cell $master
      lappend pins [list $pin driver]
      continue
    }
    set is_tree 0
    foreach pattern $tree_masters {
      if {[string match $pattern $master]} {
        set is_tree 1
      }
    }
    set port_name [lindex [split [get_full_name $pin] /] end]
    if {$port_name ni {A CLK}} {
      set is_tree 0
    }
    if {$is_tree} {
      incr tree_loads
      lappend pins [list $pin tree]
      foreach output [get_pins -of_objects $instance -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue [list $next [expr {$depth + 1}] [expr {$gated || [string match ICG* $master]}] $root]
        }
      }
    } else {
      incr sinks
      lappend pins [list $pin sink]
      lappend sink_pins $pin
    }
  }
  if {$driver eq ""} {
    set driver [get_full_name [get_ports -quiet $net_name]]
  }
  puts $nets_file [format "%s\t%s\t%s\t%s\t%d\t%d\t%d\t%d" $net_name $root $driver $cell $depth $gated $sinks $tree_loads]
  foreach entry $pins {
    lassign $entry pin role
    set arrivals [pin_arrivals $pin]
    foreach scene $scenes {
      if {![dict exists $arrivals $scene,max] || ![dict exists $arrivals $scene,min]} continue
      puts $pins_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [get_full_name $pin] $net_name $role $scene \
                         [expr {[dict get $arrivals $scene,max] * 1e12}] [expr {[dict get $arrivals $scene,min] * 1e12}]]
    }
  }
}
close $nets_file
close $pins_file

# ----------------------------------------------------------------------------
# Endpoints at the bound
# ----------------------------------------------------------------------------
# Hold keeps the timer's common-path credit, since launch and capture are one
# edge. A setup check's launch and capture edges are a cycle apart and can
# meet different neighbours, so the coupling on their common clock path earns
# no credit: the late arrival at the common pin at the bound less that with
# the early factor on both sides is taken off again. Paths launched from or
# captured at a port count from a reference register and earn no credit at
# all. Each endpoint's paths are searched until the rest cannot be worse.
set coupling_credit {}
proc coupling_credit {pin mode} {
  global coupling_credit bound_kind zero_kind
  set name [get_full_name $pin]
  set key $name,$mode,$bound_kind
  if {![dict exists $coupling_credit $key]} {
    set arrivals [pin_arrivals $pin {rise fall}]
    foreach scene [list ${mode}_$bound_kind ${mode}_$zero_kind] {
      if {![dict exists $arrivals $scene,max]} {
        error "si_timing: no clock arrival at $name in $scene"
      }
    }
    dict set coupling_credit $key [expr {([dict get $arrivals ${mode}_$bound_kind,max] - [dict get $arrivals ${mode}_$zero_kind,max]) * 1e12}]
  }
  dict get $coupling_credit $key
}

proc path_pins {path} {
  lreverse [$path pins]
}

proc common_pin {path_end} {
  if {[$path_end is_output_delay] || [$path_end is_path_delay]} {
    return ""
  }
  set target [$path_end target_clk_path]
  if {$target eq "NULL"} {
    return ""
  }
  set common ""
  foreach launch [path_pins [$path_end path]] capture [path_pins $target] {
    if {$launch eq "" || $capture eq "" || [get_full_name $launch] ne [get_full_name $capture]} break
    set common $launch
  }
  return $common
}

# The bound and the refined bound are read alike, each with its own credit.
# The window of endpoints read is the largest credit that any sink's clock
# path can lose, so that no endpoint beyond it can fail after adjustment.
set search 20
set exact 100
set file [open $out/endpoints.tsv w]
puts $file "scene\tdelay\tendpoint\tslack_ps\tadjusted_ps\tcommon_pin\tcredit_ps\tcapture_pin\tcapture_credit_ps\tpaths\tstartpoint\tcheck\tclock"
foreach {bound_kind zero_kind} {xt f0 rf r0} {
  set window 0.0
  foreach pin $sink_pins {
    foreach mode $modes {
      set window [expr {max($window, [coupling_credit $pin $mode])}]
    }
  }
  set window [expr {ceil($window) + 5.0}]
  foreach mode $modes {
    foreach delay {max min} {
      # A search frees the paths of the one before, so each is read out first.
      set records {}
      foreach path_end [find_timing_paths -path_delay $delay -scenes ${mode}_$bound_kind -slack_max $window \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set target [$path_end target_clk_path]
        set capture_pin [expr {$target eq "NULL" ? "" : [$target pin]}]
        set common [common_pin $path_end]
        set credit [expr {$common eq "" ? 0.0 : [coupling_credit $common $mode]}]
        set slack [expr {[$path_end slack] * 1e12}]
        set bound 0.0
        if {$delay eq "max" && $capture_pin ne "" && ![$path_end is_output_delay] && ![$path_end is_path_delay]} {
          set bound [coupling_credit $capture_pin $mode]
        }
        lappend records [list [$path_end pin] $slack $capture_pin $common $credit $bound \
                           [get_full_name [get_property $path_end startpoint]] [$path_end check_role] \
                           [expr {[$path_end target_clk] eq "NULL" ? "-" : [get_name [$path_end target_clk]]}] \
                           [expr {$slack - $bound}]]
      }

      # Other paths to an endpoint are searched where one of them could be
      # worse: for the endpoints that could be worst, and where the worst path
      # meets but another could fail.
      set rank 0
      foreach record [lsort -real -index 9 $records] {
        lassign $record pin slack capture_pin common credit bound startpoint check clock floor
        set adjusted [expr {$delay eq "max" ? $slack - $credit : $slack}]
        set count 1
        incr rank
        if {$delay eq "max" && $floor < $adjusted && ($rank <= $exact || ($adjusted >= 0.0 && $floor < 0.0))} {
          set paths [find_timing_paths -path_delay max -scenes ${mode}_$bound_kind -to $pin \
                       -group_path_count $search -endpoint_path_count $search -unique_paths_to_endpoint]
          set count [llength $paths]
          set last_slack $slack
          foreach other $paths {
            set other_common [common_pin $other]
            set other_credit [expr {$other_common eq "" ? 0.0 : [coupling_credit $other_common $mode]}]
            set other_slack [expr {[$other slack] * 1e12}]
            set last_slack $other_slack
            if {$other_slack - $other_credit < $adjusted} {
              set adjusted [expr {$other_slack - $other_credit}]
              set common $other_common
              set credit $other_credit
            }
          }
          if {$count == $search} {
            set adjusted [expr {min($adjusted, $last_slack - $bound)}]
          }
        } elseif {$delay eq "max" && $floor < $adjusted && $adjusted >= 0.0} {
          set adjusted $floor
        }
        puts $file [format "%s\t%s\t%s\t%.4f\t%.4f\t%s\t%.3f\t%s\t%.3f\t%d\t%s\t%s\t%s" ${mode}_$bound_kind $delay \
                      [get_full_name $pin] $slack $adjusted [expr {$common eq "" ? "-" : [get_full_name $common]}] $credit \
                      [expr {$capture_pin eq "" ? "-" : [get_full_name $capture_pin]}] $bound $count $startpoint $check $clock]
      }
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The register at the far end of each port's worst path, for the skew of the
# port registers about the mean arrival
set file [open $out/port_registers.tsv w]
puts $file "port\tregister_clock_pin"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_fill}} continue
  set input [expr {[get_property $port direction] eq "input"}]
  set side [expr {$input ? "-from" : "-to"}]
  foreach path_end [find_timing_paths $side $port -path_delay max -scenes func_f1 -group_path_count 1000 -endpoint_path_count 1] {
    if {$input} {
      set target [$path_end target_clk_path]
      if {$target eq "NULL"} continue
      set register [get_full_name [$target pin]]
    } else {
      set register ""
      foreach pin [path_pins [$path_end path]] {
        if {[get_property $pin is_register_clock]} {
          set register [get_full_name $pin]
        }
      }
      if {$register eq ""} continue
    }
    puts $file "$name\t$register"
  }
}
close $file

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
# The worst setup and hold slack of the paths from each input and to each
# output, on sign-off's extraction and at the bound, whose difference the
# parent constraints carry. The paths that the timer keeps at the port's pin
# give them once every required time is known.
sta::find_requireds
proc port_slacks {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach delay {max min} {
      foreach edge {rise fall} {
        set iterator [$vertex path_iterator $edge $delay]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set slack [expr {[$path slack] * 1e12}]
          if {abs($slack) > 1e6} continue
          set key [lindex [$path tag] 1],$delay
          if {![dict exists $found $key] || $slack < [dict get $found $key]} {
            dict set found $key $slack
          }
        }
        $iterator finish
      }
    }
  }
  return $found
}

set file [open $out/ports.tsv w]
puts $file "mode\tport\tdirection\tso_setup\tso_hold\txt_setup\txt_hold\trf_setup\trf_hold"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_fill}} continue
  set slacks [port_slacks [sta::get_port_pin_error pin $port]]
  foreach mode $modes {
    set row [list $mode $name [get_property $port direction]]
    foreach scene [list ${mode}_so ${mode}_xt ${mode}_rf] {
      foreach delay {max min} {
        lappend row [expr {[dict exists $slacks $scene,$delay] ? [format %.3f [dict get $slacks $scene,$delay]] : "-"}]
      }
    }
    puts $file [join $row \t]
  }
}
close $file

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Late slew at every sink of the tree, at factor 1 and at the bound
set file [open $out/clock_slew.tsv w]
puts $file "pin\tscene\tslew_ps"
foreach pin [lsort -unique $sink_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach scene $scenes {
    set worst 0.0
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes_matching $scene] max 0 3])}]
    }
    puts $file [format "%s\t%s\t%.3f" [get_full_name $pin] $scene $worst]
  }
}
close $file

# ----------------------------------------------------------------------------
# Worst paths in full
# ----------------------------------------------------------------------------
# The same endpoints at factor 1 and at the bound, stage by stage, for the
# victims table.
foreach mode $modes {
  foreach delay {max min} {
    foreach kind {f1 xt rf} {
      report_checks -path_delay $delay -scenes ${mode}_$kind -group_path_count 200 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap net} -digits 3 > $out/paths_${mode}_${kind}_$delay.rpt
    }
  }
}
puts "si_timing: $corner done"
