# ============================================================================
# scene_check.tcl : constrained endpoints of every timed scene
# ============================================================================

# Endpoints with a constrained path in one scene, setup or hold
proc constrained_endpoints {scene delay} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [get_property $path_end endpoint]] 1
  }
  dict size $found
}

# Writes the setup and hold endpoint counts of each scene to the stage's
# report and stops the stage on a scene without either. A mode whose
# constraints did not apply times nothing, and its slack would read as met.
proc check_scene_endpoints {scenes report_file {label ""}} {
  set counts {}
  foreach scene $scenes {
    dict set counts $scene [list [constrained_endpoints $scene max] [constrained_endpoints $scene min]]
  }

  set report [open $report_file a]
  puts $report [string trim "Constrained endpoints $label"]
  puts $report [format "%-16s %10s %10s" scene setup hold]
  dict for {scene pair} $counts {
    puts $report [format "%-16s %10d %10d" $scene {*}$pair]
  }
  puts $report ""
  close $report

  set empty {}
  dict for {scene pair} $counts {
    lassign $pair setup hold
    puts [format "scene check: %-16s %8d setup %8d hold endpoints" $scene $setup $hold]
    if {$setup == 0 || $hold == 0} {
      lappend empty $scene
    }
  }
  if {[llength $empty]} {
    utl::error FLW 70 "Scenes without a constrained setup or hold endpoint: [join $empty {, }]."
  }
  return $counts
}
