# ============================================================================
# si_stages.tcl : failing endpoints' paths at factor 1 and the bound
# ============================================================================
# Arguments by environment: DEF, SPEF, SPEF_LATE, CORNER, CORE_PERIOD_PS,
# SIGNOFF_DIR and SI_EARLY as for si_timing.tcl, ENDPOINTS (its
# endpoints.tsv for the same grade and corner) and OUT (folder).
source flow/settings.tcl
source scripts/reference_pins.tcl

foreach name {DEF SPEF SPEF_LATE CORNER CORE_PERIOD_PS SIGNOFF_DIR ENDPOINTS OUT} {
  if {![info exists ::env($name)]} {
    error "si_stages: $name is not set"
  }
}
set corner $::env(CORNER)
set out    $::env(OUT)
set early  [expr {[info exists ::env(SI_EARLY)] ? $::env(SI_EARLY) : 0.0}]
file mkdir $out

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
# Every row below zero after the setup adjustment, by scene and check
set handle [open $::env(ENDPOINTS)]
set header [split [gets $handle] \t]
foreach column {scene delay endpoint adjusted_ps} {
  if {$column ni $header} {
    error "si_stages: $::env(ENDPOINTS) has no column $column"
  }
}
set failing {}
while {[gets $handle line] >= 0} {
  set row {}
  foreach key $header value [split $line \t] {
    dict set row $key $value
  }
  if {[dict get $row adjusted_ps] < 0.0} {
    dict lappend failing [dict get $row scene],[dict get $row delay] [dict get $row endpoint]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
suppress_message STA 1212
read_lefs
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
foreach library $libraries {
  read_liberty $library
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Scenes at factor 1 and at the bound
# ----------------------------------------------------------------------------
read_spef -name factor_1 $::env(SPEF)
read_spef -name factor_late $::env(SPEF_LATE)
read_spef -name factor_early -coupling_reduction_factor $early $::env(SPEF)

set modes [expr {[info exists ::env(SI_MODES)] ? $::env(SI_MODES) : {func shift}}]
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_f1 -mode $mode -liberty $libraries -spef factor_1
  define_scene ${mode}_xt -mode $mode -liberty $libraries -spef_min factor_early -spef_max factor_late
  read_reference_pins $::env(SIGNOFF_DIR)/timing/$mode/$corner/effective.sdc
  read_sdc -mode $mode constraints/ntd_$mode.sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Worst path of each failing endpoint, in full
# ----------------------------------------------------------------------------
# The same endpoints in both scenes, so that each stage of a path at the
# bound can be set beside its delay at factor 1. The worst path at factor 1
# often takes other arcs, so factor 1 keeps a few paths an endpoint.
set count(f1) 4
set count(xt) 1
set file [open $out/stages.tsv w]
puts $file "mode\tdelay\tendpoints\tfound\treport_f1\treport_xt"
foreach mode $modes {
  foreach delay {max min} {
    set names [expr {[dict exists $failing ${mode}_xt,$delay] ? [dict get $failing ${mode}_xt,$delay] : {}}]
    set targets {}
    foreach name [lsort -unique $names] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "si_stages: endpoint $name is not in the layout"
      }
      lappend targets $pin
    }
    set reports {}
    foreach kind {f1 xt} {
      set report $out/stages_${mode}_${kind}_$delay.rpt
      if {[llength $targets]} {
        report_checks -path_delay $delay -scenes ${mode}_$kind -to $targets \
          -group_path_count [expr {$count($kind) * [llength $targets] + 1}] -endpoint_path_count $count($kind) \
          -unique_paths_to_endpoint -format full_clock_expanded -fields {slew cap input_pins net} -digits 3 > $report
      } else {
        close [open $report w]
      }
      lappend reports [file tail $report]
    }
    puts $file [format "%s\t%s\t%d\t%d\t%s\t%s" $mode $delay [llength $names] [llength $targets] {*}$reports]
  }
}
close $file
puts "si_stages: $corner done"
