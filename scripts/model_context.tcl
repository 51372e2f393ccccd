# ============================================================================
# model_context.tcl : timing models timed in a parent, both modes
# ============================================================================
# Arguments by environment: MODELS (SCENE=FILE for each of func_slow,
# func_fast, shift_slow and shift_fast), PARENT_SDC (SCENE=FILE, the parent
# constraints of one grade), LIBS_slow and LIBS_fast (the kit's views), LEFS
# and ABSTRACT, WORK (scratch folder). Writes WORK/ports_SCENE.tsv with each
# port's worst setup and hold slack in that scene.
foreach name {MODELS PARENT_SDC LIBS_slow LIBS_fast LEFS ABSTRACT WORK} {
  if {![info exists ::env($name)]} {
    error "model_context: $name is not set"
  }
}
set scenes {func_slow func_fast shift_slow shift_fast}
foreach {variable table} {MODELS model PARENT_SDC constraints} {
  foreach item $::env($variable) {
    lassign [split $item =] scene file
    set ${table}($scene) $file
  }
  foreach scene $scenes {
    if {![info exists ${table}($scene)] || ![file exists [set ${table}($scene)]]} {
      error "model_context: $variable gives no file for $scene"
    }
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEFS) [list $::env(ABSTRACT)]] {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}
foreach scene $scenes {
  read_liberty $model($scene)
}

# ----------------------------------------------------------------------------
# Parent netlist
# ----------------------------------------------------------------------------
# Every pin of the block is a port of the parent with the same name, so the
# parent constraints apply unchanged. The func model at SS gives the pins.
set cell [get_lib_cells ntd_func_slow/ntd]
set declarations {}
set connections  {}
set clocks       {}
foreach port [get_lib_pins ntd_func_slow/ntd/*] {
  if {[$port is_bus_bit]} continue
  set name      [get_name $port]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    regexp {\[(\d+):(\d+)\]} [$port bus_name] -> high low
    lappend declarations "  $direction \[$high:$low\] $name"
  } else {
    lappend declarations "  $direction $name"
  }
  lappend connections "    .$name\($name\)"
  if {[get_property $port is_clock]} {
    lappend clocks $name
  }
}

set verilog $::env(WORK)/parent.v
set file [open $verilog w]
puts $file "module ntd_parent ("
puts $file [join $declarations ",\n"]
puts $file ");"
puts $file "  ntd u_ntd ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $verilog
link_design ntd_parent

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# One mode for each mode and corner, because the parent constraints give the
# reference arrivals of one corner. Each scene takes its corner's kit views
# and its own model of the cell.
foreach scene $scenes {
  set corner [lindex [split $scene _] 1]
  set_mode $scene
  define_scene $scene -mode $scene -liberty [concat $::env(LIBS_$corner) [list $model($scene)]]
  read_sdc -mode $scene $constraints($scene)
  puts "scene $scene: $model($scene), $constraints($scene)"
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# The worst setup or recovery and hold or removal slack of the paths that
# start at an input or end at an output, in each scene
proc worst_slack {port direction scene delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $delay -scenes $scene \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach scene $scenes {
  set name $::env(WORK)/ports_$scene.tsv
  set out [open $name w]
  puts $out "port\tdirection\tsetup\thold"
  set timed 0
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in $clocks} continue
    set direction [get_property $port direction]
    set setup [worst_slack $port $direction $scene max]
    set hold  [worst_slack $port $direction $scene min]
    if {$setup ne "" || $hold ne ""} {
      incr timed
    }
    puts $out [format "%s\t%s\t%s\t%s" $port_name $direction \
                 [expr {$setup eq "" ? "-" : [format %.2f $setup]}] [expr {$hold eq "" ? "-" : [format %.2f $hold]}]]
  }
  close $out
  puts "scene $scene: $timed ports timed, $name"
}
