# ============================================================================
# si_refine.tcl : faster neighbours' shifts and windows, one mode
# ============================================================================
# Arguments by environment: DEF, SPEF (every coupling capacitor kept),
# SPEF_LATE (each coupling capacitor doubled), CORNER, CORE_PERIOD_PS,
# GRADE, MODE, SIGNOFF_DIR (sign-off's run of the grade, for its reference
# registers), OUT (folder), and optionally SI_EARLY (0), SI_PASSES (6),
# SI_WINDOW_MODES (the modes whose windows are read, func shift:wide) and
# SI_WIDE_CUT (NET:PS, a test that cuts one net's wide window).
# Writes the shifts of the bound and of the refined bound, the refined
# copies of the extraction and the mode's windows, which si_timing.tcl
# reads. The session holds the bound's scene alone, because the timer reads
# each net's windows from every scene's paths at once.
source flow/settings.tcl
source scripts/reference_pins.tcl
source scripts/si_windows.tcl

foreach name {DEF SPEF SPEF_LATE CORNER CORE_PERIOD_PS GRADE MODE SIGNOFF_DIR OUT} {
  if {![info exists ::env($name)]} {
    error "si_refine: $name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(OUT)
set early  [expr {[info exists ::env(SI_EARLY)] ? $::env(SI_EARLY) : 0.0}]
set passes [expr {[info exists ::env(SI_PASSES)] ? $::env(SI_PASSES) : 6}]

# Held noise of every net, which ends a victim's shift once its edge has
# crossed it (plan, section 10.4.2)
set held [expr {[info exists ::env(SI_HELD)] && $::env(SI_HELD) ne "" ? [list --held $::env(SI_HELD)] : {}}]

# The shift mode's exceptions from every register make the path search
# there about fifty times slower than in the func mode, so a mode given
# as MODE:wide takes one wide window a net from the worst arrivals instead.
# A mode not listed reads no windows.
set window_modes [expr {[info exists ::env(SI_WINDOW_MODES)] ? $::env(SI_WINDOW_MODES) : {func shift:wide}}]
set method none
if {$mode in $window_modes} {
  set method paths
} elseif {"$mode:wide" in $window_modes} {
  set method wide
}
file mkdir $out

# ----------------------------------------------------------------------------
# Views and the bound
# ----------------------------------------------------------------------------
suppress_message STA 1212
read_lefs
set libraries [corner_libraries $corner]
foreach library $libraries {
  read_liberty $library
}
read_def $::env(DEF)
read_spef -name factor_late $::env(SPEF_LATE)
read_spef -name factor_early -coupling_reduction_factor $early $::env(SPEF)
set ::clock_tree_built 1
set_mode $mode
define_scene ${mode}_xt -mode $mode -liberty $libraries -spef_min factor_early -spef_max factor_late
read_reference_pins $::env(SIGNOFF_DIR)/timing/$mode/$corner/effective.sdc
read_sdc -mode $mode constraints/ntd_$mode.sdc
set_propagated_clock [all_clocks]
set periods [clock_periods]
set file [open $out/clocks.tsv w]
puts $file "mode\tclock\tperiod_ps"
foreach {option clock} $periods {
  puts $file "$mode\t[string map {= \t} $clock]"
}
close $file

# ----------------------------------------------------------------------------
# Faster neighbours
# ----------------------------------------------------------------------------
# A neighbour whose fastest edge is faster than its victim's slowest can move
# the victim further than factors 2 and 0 do. Every window is taken to
# overlap, and the shifts go onto the victims' arcs. A victim that its
# neighbours can hold past its own edge takes a shift from their windows,
# which the shifts themselves move, so the passes repeat until no shift
# grows. A victim that still grows on the last pass takes one period of its
# clock, as one without a bound does, so every path through it fails.
collect_nets
set table $out/nets_xt.tsv
set shifts $out/shifts_xt.tsv
set settled 0
set arcs 0
file delete -force $shifts
for {set pass 1} {$pass <= $passes && !$settled} {incr pass} {
  net_table ${mode}_xt $table $method
  set previous [expr {[file exists $shifts] ? [list --previous $shifts] : {}}]
  if {$pass == $passes && [llength $previous]} {
    lappend previous --last
  }
  set status [catch {exec python3 scripts/si_windows.py shifts --spef $::env(SPEF) --cache $out/pairs.pickle {*}$held \
                       --nets $table {*}$periods --out $shifts.next {*}$previous} message options]
  puts $message
  if {$status == 0} {
    set settled 1
  } elseif {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || [lindex [dict get $options -errorcode] 2] != 3} {
    error "si_refine: shifts of ${mode}_xt failed"
  }
  file rename -force $shifts.next $shifts
  incr arcs [annotate_shifts ${mode}_xt $shifts]
}
if {!$settled} {
  net_table ${mode}_xt $table $method
}
set file [open $out/passes.tsv w]
puts $file "mode\tpasses\tsettled\tarcs"
puts $file [format "%s\t%d\t%d\t%d" $mode [expr {$pass - 1}] $settled $arcs]
close $file

# Wide windows against the path search
if {$method eq "wide"} {
  if {[info exists ::env(SI_WIDE_CUT)] && $::env(SI_WIDE_CUT) ne ""} {
    lassign [split $::env(SI_WIDE_CUT) :] cut_net cut_ps
    set cut_file [open $table]
    set cut_rows [split [string trimright [read $cut_file] \n] \n]
    close $cut_file
    set cut_found 0
    set cut_file [open $table w]
    foreach cut_row $cut_rows {
      set fields [split $cut_row \t]
      if {[lindex $fields 0] eq $cut_net && [llength [lindex $fields 7]] == 3} {
        lassign [lindex $fields 7] clock start end
        lset fields 7 [list $clock $start [format %.3f [expr {$end - $cut_ps}]]]
        set cut_found 1
      }
      puts $cut_file [join $fields \t]
    }
    close $cut_file
    if {!$cut_found} {
      error "si_refine: SI_WIDE_CUT names $cut_net, which has no single wide window"
    }
    puts "si_refine: wide window of $cut_net cut by $cut_ps ps"
  }
  set also [expr {[info exists cut_net] ? [list $cut_net] : {}}]
  set index 0
  foreach name [dict keys $single_event] {
    if {[incr index] % 10 == 1} {
      lappend also $name
    }
  }
  lassign [check_wide_windows ${mode}_xt $table 200 $also] nets paths
  puts "si_refine: wide windows of $nets nets hold their $paths paths"
}

# ----------------------------------------------------------------------------
# Switching windows
# ----------------------------------------------------------------------------
# The bound's windows contain the true ones. Each coupling capacitor whose
# two nets cannot switch together in the mode goes back to factor 1 on both
# sides, in copies of the extraction, and the faster neighbours that can
# still switch with their victims give the refined shifts.
set status [catch {exec python3 scripts/si_windows.py refine --spef $::env(SPEF) --cache $out/pairs.pickle {*}$held \
                     --nets $table {*}$periods --out $out/shifts_rf.tsv --bound $shifts \
                     --late $out/refined_late.spef --early $out/refined_early.spef \
                     --windows $out/windows.tsv --summary $out/refined.tsv \
                     --label "$::env(GRADE)\t$mode\t$corner"} message]
puts $message
if {$status} {
  error "si_refine: refinement of $mode failed"
}
puts "si_refine: $mode $corner done"
