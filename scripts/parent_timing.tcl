# ============================================================================
# parent_timing.tcl : routed notch parent timed with the block models
# ============================================================================
# Arguments by environment: STEP (extract or time), ORIENT, ABSTRACT, DEF
# (routed parent of the orientation), SPEF, WORK. The time step also takes
# CORNER, MODEL, LIBS, GRADES (name:period in ps), PARENT_SDC (grade=file,
# the func parent constraints of the corner), MODEL_PORTS (grade=file, the
# model-only port slacks of the corner), UNREAD (request inputs that the
# block reads nowhere) and OUT.
source flow/settings.tcl

foreach name {STEP ORIENT ABSTRACT DEF SPEF WORK} {
  if {![info exists ::env($name)]} {
    error "parent_timing: $name is not set"
  }
}
set step   $::env(STEP)
set orient $::env(ORIENT)
if {$step ni {extract time}} {
  error "parent_timing: STEP is $step, not extract or time"
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The parent's wires are extracted as the hand-off SPEF is, with the kit's
# one set of rules and the platform's via resistances.
if {$step eq "extract"} {
  read_lefs
  read_lef $::env(ABSTRACT)
  read_def $::env(DEF)

  # The rules take their units from a Liberty file.
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)

  # Every net of the parent must come back with resistors and capacitance.
  # The SPEF names each net by an index of its name map.
  set handle [open $::env(SPEF)]
  set net     ""
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      set names(*$index) $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
      set net $names($key)
      set capacitance($net) $total
      set resistors($net) 0
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> found]} {
      set section $found
    } elseif {$section eq "RES" && [regexp {^\d+ \S+ \S+ \S+\s*$} $line]} {
      incr resistors($net)
    }
  }
  close $handle

  # The parent's supply grid is not timed, so its special nets are left out.
  set nets [lmap net [[ord::get_db_block] getNets] { expr {[$net isSpecial] ? [continue] : $net} }]
  set bare {}
  foreach net $nets {
    set name [$net getName]
    if {![info exists capacitance($name)] || $capacitance($name) <= 0 || $resistors($name) == 0} {
      lappend bare $name
    }
  }
  foreach name $bare {
    fail "parasitics $orient: net $name has no extracted wire"
  }
  puts [format "parasitics %s: %d nets extracted, %d without wire" $orient [llength $nets] [llength $bare]]
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Views and parasitics
# ----------------------------------------------------------------------------
foreach name {CORNER MODEL LIBS GRADES PARENT_SDC MODEL_PORTS UNREAD OUT} {
  if {![info exists ::env($name)]} {
    error "parent_timing: $name is not set"
  }
}
set corner $::env(CORNER)

read_lefs
read_lef $::env(ABSTRACT)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

puts "model: $::env(MODEL)"
read_liberty $::env(MODEL)

read_def $::env(DEF)

set block [ord::get_db_block]
set macro [$block findInst u_ntd]
if {$macro eq "NULL" || [[$macro getMaster] getName] ne "ntd"} {
  error "parent_timing: $::env(DEF) has no instance u_ntd of ntd"
}
set parent_nets [llength [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : $net} }]]

# The parent constraints name the clock ports of a parent that drives the
# block's clock pins straight from them. The routed parent has no clock
# ports, so this session adds them, each on a net to the block's pin.
set clock_ports {clk_core clk_fill}
foreach clock $clock_ports {
  set net [odb::dbNet_create $block $clock]
  set port [odb::dbBTerm_create $net $clock]
  $port setIoType INPUT
  $port setSigType CLOCK
  [$macro findITerm $clock] connect $net
}

read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Request and return pins of the block by group, each with its parent net.
# Every such pin must be on a net, one net per pin.
set groups {}
set unread $::env(UNREAD)
foreach iterm [$macro getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![regexp {^((req|ret)_\w+?)(\[\d+\])?$} $name -> group]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "nets $orient: u_ntd/$name is on no net"
    continue
  }
  dict lappend groups $group [list $name [$net getName] [$iterm getIoType]]
}
set pin_count [tcl::mathop::+ {*}[lmap {group pins} $groups { llength $pins }]]
if {$parent_nets != $pin_count} {
  fail "nets $orient: $parent_nets nets for $pin_count request and return pins"
}

# Nets without parasitics, as the timing tool finds them. The clock nets of
# this session have no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s*(\w+)/(\S+)$} $line -> instance terminal]} continue
  set net [[[$block findInst $instance] findITerm $terminal] getNet]
  if {$net ne "NULL" && [$net getName] ni $clock_ports} {
    fail "parasitics $orient $corner: net [$net getName] of $instance/$terminal is not annotated"
    incr unannotated
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  fail "parasitics $orient $corner: no annotation report"
} elseif {$partial} {
  fail "parasitics $orient $corner: $partial drivers partially annotated"
}
puts [format "parasitics %s %s: %d nets, %d without parasitics" $orient $corner $parent_nets $unannotated]

# ----------------------------------------------------------------------------
# Notch buffers
# ----------------------------------------------------------------------------
# Each request input is driven by one buffer, which stands for the texture
# filter unit's last cell, so the input budget starts at that buffer's
# input. Each return output drives buffers that stand for the unit's first
# cells, so the output budget ends at their inputs. Note that the budget's
# driving cell already holds a buffer's delay at no load, which the timing
# tool leaves out of an input port's arrival. The buffer's whole delay
# counted here therefore reads that delay less setup slack and more hold
# slack than the budget gives.
proc buffer_input {driver} {
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "parent_timing: [get_full_name $driver] has [llength $inputs] inputs"
  }
  return $inputs
}

set request_pins {}
set return_pins  {}
set launch_pins  {}
set capture_pins {}
dict for {group pins} $groups {
  foreach entry $pins {
    lassign $entry name net direction
    set pin [get_pins u_ntd/$name]
    if {$direction eq "INPUT"} {
      set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        fail "buffers $orient: u_ntd/$name has [llength $drivers] drivers"
        continue
      }
      set launch($name) [buffer_input $drivers]
      lappend launch_pins $launch($name)
      if {$name ni $unread} {
        lappend request_pins $pin
      }
    } else {
      set capture($name) [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      if {![llength $capture($name)]} {
        fail "buffers $orient: u_ntd/$name drives no buffer"
      }
      lappend capture_pins {*}$capture($name)
      lappend return_pins $pin
    }
  }
}
puts [format "buffers %s: %d launch the request inputs, %d capture the return outputs" \
        $orient [llength $launch_pins] [llength $capture_pins]]

# ----------------------------------------------------------------------------
# Parent constraints
# ----------------------------------------------------------------------------
# Each grade's func parent constraints of this corner, as delivered. Lines
# on the clocks and [all_inputs] (here the clock ports alone) apply as
# written. The clk_core budgets of the request and return ports move to the
# notch buffers, and a case analysis moves to the block's pin. Lines on
# ports that this parent leaves open, and the budgets' loads, which the
# parent's wires and buffers replace, are skipped. Any other line fails.
proc port_names {line} {
  set names {}
  foreach {match braced bare} [regexp -all -inline {\[get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]} $line] {
    lappend names {*}$braced {*}$bare
  }
  return $names
}

proc matched_pins {patterns} {
  global macro
  set found {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort $found]
}

set request_names [lsort [lmap entry [concat {*}[dict values $groups]] {
  expr {[lindex $entry 2] eq "INPUT" ? [lindex $entry 0] : [continue]}
}]]
set return_names [lsort [lmap entry [concat {*}[dict values $groups]] {
  expr {[lindex $entry 2] eq "OUTPUT" ? [lindex $entry 0] : [continue]}
}]]

proc read_parent_constraints {grade file period} {
  global clock_ports request_names return_names macro corner
  set handle [open $file]
  set text [read $handle]
  close $handle

  set applied {}
  set budgets {}
  set skipped 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue

    # Block pins that the line names, beside the clock ports
    set names [lmap name [port_names $line] { expr {$name in $clock_ports ? [continue] : $name} }]
    set pins  [matched_pins $names]
    set open  [lmap name $pins { expr {[[$macro findITerm $name] getNet] eq "NULL" ? $name : [continue]} }]
    foreach name $names {
      if {![llength [matched_pins [list $name]]]} {
        fail "constraints $grade $corner: $name of $file matches no pin of the block"
      }
    }

    if {[regexp {^create_clock -name clk_core -period (\S+) } $line -> clock_period] && $clock_period != $period} {
      fail "constraints $grade $corner: clk_core period $clock_period in $file, not $period"
    }
    if {[regexp {^set_(input|output)_delay +-clock clk_core -(max|min) (-?[\d.]+) \[get_ports } $line -> side limit value]} {
      set kind [expr {$side eq "input" ? "request" : "return"}]
      if {$pins ne [expr {$side eq "input" ? $request_names : $return_names}]} {
        fail "constraints $grade $corner: $side -$limit budget of $file names other ports than the $kind pins"
      } elseif {[dict exists $budgets $side,$limit]} {
        fail "constraints $grade $corner: $side -$limit budget given twice in $file"
      } else {
        dict set budgets $side,$limit $value
      }
    } elseif {[regexp {^set_case_analysis (\d) \[get_ports (\w+)\]$} $line -> value name] && $name in $open} {
      lappend applied "set_case_analysis $value \[get_pins u_ntd/$name\]"
    } elseif {[regexp {^set_load } $line] && [llength $names]} {
      incr skipped
    } elseif {[llength $names] && [llength $open] == [llength $pins]} {
      incr skipped
    } elseif {![llength $names]} {
      lappend applied $line
    } else {
      fail "constraints $grade $corner: line of $file not applied: $line"
    }
  }
  foreach key {input,max input,min output,max output,min} {
    if {![dict exists $budgets $key]} {
      fail "constraints $grade $corner: no clk_core [string map {, " -"} $key] budget in $file"
    }
  }
  puts [format "constraints %s %s: %s, %d lines applied, %d skipped, budgets %s" \
          $grade $corner $file [llength $applied] $skipped $budgets]
  return [list $applied $budgets]
}

# ----------------------------------------------------------------------------
# Model-only slack
# ----------------------------------------------------------------------------
# The slack of each port in a parent whose ports are the block's pins, as
# make check-models times it with the same model and constraints
proc read_model_ports {file} {
  set handle [open $file]
  gets $handle header
  if {$header ne "port\tdirection\tsetup\thold"} {
    error "parent_timing: $file has no port table"
  }
  set table {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] port direction setup hold
    dict set table $port [list $setup $hold]
  }
  close $handle
  return $table
}

foreach item $::env(MODEL_PORTS) {
  lassign [split $item =] grade file
  set model_ports($grade) [read_model_ports $file]
}
foreach item $::env(PARENT_SDC) {
  lassign [split $item =] grade file
  set parent_sdc($grade) $file
}

# ----------------------------------------------------------------------------
# Slack by port group
# ----------------------------------------------------------------------------
# A request input's slack is that of its check at the block pin, on the
# path from its buffer's input. A return output's is the worst of its
# paths to the buffers that it drives.
proc path_slack {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

set out [open $::env(OUT) w]
puts $out [join {orient corner grade check group pins timed worst pin model model_worst model_pin} \t]
foreach grade $::env(GRADES) {
  lassign [split $grade :] grade_name core_period
  foreach name {model_ports parent_sdc} {
    if {![info exists ${name}($grade_name)]} {
      error "parent_timing: no [string toupper $name] for $grade_name"
    }
  }
  lassign [read_parent_constraints $grade_name $parent_sdc($grade_name) $core_period] applied budgets
  if {[dict size $budgets] != 4} continue
  foreach line $applied {
    eval $line
  }
  set_input_delay  -clock clk_core -max [dict get $budgets input,max]  $launch_pins
  set_input_delay  -clock clk_core -min [dict get $budgets input,min]  $launch_pins
  set_output_delay -clock clk_core -max [dict get $budgets output,max] $capture_pins
  set_output_delay -clock clk_core -min [dict get $budgets output,min] $capture_pins

  # The check parent feeds each return output back to a request input
  # through a buffer. A real parent has the unit's registers between them,
  # so that round trip is cut. Before the cut the request inputs that it
  # reaches are counted, after it there must be none. The cut of the grade
  # before is lifted first, so that each grade counts the loop afresh.
  unset_path_exceptions -through $return_pins -to $request_pins
  set reached [llength [find_timing_paths -through $return_pins -to $request_pins -path_delay max \
                          -group_path_count 1000 -endpoint_path_count 1]]
  set_false_path -through $return_pins -to $request_pins
  set left [llength [find_timing_paths -through $return_pins -to $request_pins -path_delay min_max \
                       -group_path_count 1000 -endpoint_path_count 1]]
  puts "loop $orient $corner $grade_name: $reached request inputs reached from the return outputs before the cut, $left after"
  if {$left} {
    fail "loop $orient $corner $grade_name: $left paths from a return output to a request input after the cut"
  }

  report_worst_slack -max
  report_worst_slack -min

  dict for {group pins} $groups {
    foreach {check delay index} {setup max 0 hold min 1} {
      set timed 0
      set expected 0
      set worst ""
      set worst_pin ""
      set model_worst ""
      set model_worst_pin ""
      foreach entry $pins {
        lassign $entry name net direction
        if {$name in $unread} continue
        incr expected
        if {$direction eq "INPUT" && ![info exists launch($name)]} continue
        set slack ""
        if {$direction eq "INPUT"} {
          lassign [path_slack [list -to [get_pins u_ntd/$name] -path_delay $delay]] slack start
          set launch_name [get_full_name $launch($name)]
          if {$slack ne "" && $start ne $launch_name} {
            fail "slack $orient $corner $grade_name $check: u_ntd/$name starts at $start, not $launch_name"
            continue
          }
        } else {
          foreach load $capture($name) {
            lassign [path_slack [list -through [get_pins u_ntd/$name] -to $load -path_delay $delay]] load_slack
            if {$load_slack eq ""} {
              set slack ""
              break
            }
            if {$slack eq "" || $load_slack < $slack} {
              set slack $load_slack
            }
          }
        }
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
          fail "slack $orient $corner $grade_name $check: u_ntd/$name has no timed path"
          continue
        }
        set model [lindex [expr {[dict exists $model_ports($grade_name) $name] ? [dict get $model_ports($grade_name) $name] : {- -}}] $index]
        if {![string is double -strict $model]} {
          fail "slack $orient $corner $grade_name $check: u_ntd/$name has no model-only slack"
          continue
        }
        set model_slack($name) $model
        incr timed
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin $name
        }
        if {$model_worst eq "" || $model < $model_worst} {
          set model_worst $model
          set model_worst_pin $name
        }
      }
      if {$worst eq ""} {
        fail "slack $orient $corner $grade_name $check: group $group has no timed path"
        puts $out [join [list $orient $corner $grade_name $check $group $expected 0 none none none none none] \t]
        continue
      }
      if {$worst < 0} {
        fail [format "slack %s %s %s %s: %s %.2f ps at %s" $orient $corner $grade_name $check $group $worst $worst_pin]
      }
      puts [format "slack %s %s %s %s %-10s %3d of %3d pins, worst %7.2f ps at %s, model-only %7.2f ps there, %7.2f ps at %s" \
              $orient $corner $grade_name $check $group $timed $expected $worst $worst_pin \
              $model_slack($worst_pin) $model_worst $model_worst_pin]
      puts $out [join [list $orient $corner $grade_name $check $group $expected $timed [format %.2f $worst] $worst_pin \
                         [format %.2f $model_slack($worst_pin)] [format %.2f $model_worst] $model_worst_pin] \t]

      # Worst path of the group, for the record
      set worst_pin_object [get_pins u_ntd/$worst_pin]
      set ends [expr {[lindex $pins 0 2] eq "INPUT" ? [list -to $worst_pin_object] : [list -through $worst_pin_object]}]
      report_checks {*}$ends -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins} -digits 2
    }
  }
  set timed_grade $grade_name
}

# ----------------------------------------------------------------------------
# Notch buffer of each request input
# ----------------------------------------------------------------------------
# The cost of each buffer and its wire on the worst setup path of its input
# at the last grade, beside the buffer's distance from the block's pin (from
# the centre of its output pin, in um) and the load that it drives. The cost
# is the model-only setup slack less the parent's.
set micron [$block getDbUnitsPerMicron]
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {![info exists timed_grade]} {
  fail "buffer $orient $corner: no grade was timed"
}
puts $out [join {orient corner grade pin buffer distance load buffer_slew buffer_delay wire_delay pin_slew slack model cost} \t]
dict for {group pins} $groups {
  foreach entry $pins {
    lassign $entry name net direction
    if {$direction ne "INPUT" || $name in $unread || ![info exists launch($name)] || ![info exists timed_grade]} continue
    set paths [find_timing_paths -to [get_pins u_ntd/$name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      fail "buffer $orient $corner: no setup path to u_ntd/$name"
      continue
    }
    set path [lindex $paths 0]
    # The path starts at the buffer's input, which has the budget, and the
    # buffer alone drives the pin, so its points are input, output and pin.
    lassign [lmap point [get_property $path points] { get_property $point arrival }] start driven reached
    set buffer [get_full_name [get_cells -of_objects $launch($name)]]
    set odb_buffer [$block findInst $buffer]
    lassign [centre [$odb_buffer findITerm Y]] buffer_x buffer_y
    lassign [centre [$macro findITerm $name]] pin_x pin_y
    set distance [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / $micron}]
    set load [expr {[[get_nets $net] capacitance [sta::cmd_scene] max] * 1e15}]
    set slack [get_property $path slack]
    set model [expr {[dict exists $model_ports($timed_grade) $name] ? [lindex [dict get $model_ports($timed_grade) $name] 0] : "-"}]
    if {![string is double -strict $model]} {
      fail "buffer $orient $corner: u_ntd/$name has no model-only setup slack"
      continue
    }
    set slews {}
    foreach pin [list $launch($name) [get_pins u_ntd/$name]] {
      lappend slews [format %.2f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
    set row [list $orient $corner $timed_grade $name $buffer [format %.1f $distance] [format %.2f $load] [lindex $slews 0] \
               [format %.2f [expr {$driven - $start}]] [format %.2f [expr {$reached - $driven}]] [lindex $slews 1] \
               [format %.2f $slack] [format %.2f $model] [format %.2f [expr {$model - $slack}]]]
    puts $out [join $row \t]
    puts [format "buffer %s %s %s %-13s %-11s %5.1f um, load %5.2f fF, slew %5.2f ps, delay %5.2f ps, wire %4.2f ps, slew at pin %5.2f ps, slack %7.2f ps, model-only %7.2f ps, cost %5.2f ps" {*}$row]
  }
}

# ----------------------------------------------------------------------------
# Wire delay by port group
# ----------------------------------------------------------------------------
# The parent's wire from a notch buffer to a block input, and from a block
# output to each buffer that it drives, without derates: the worst of the
# max rise and fall delay of each wire arc, and the worst slew at its load.
puts $out "orient\tcorner\twire\tgroup\twires\tdelay_min\tdelay_mean\tdelay_max\tslew_min\tslew_mean\tslew_max"
dict for {group pins} $groups {
  set delays {}
  set slews  {}
  foreach entry $pins {
    lassign $entry name net direction
    set pin [get_pins u_ntd/$name]
    if {$direction eq "INPUT"} {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set arcs [list $driver $pin]
    } else {
      set arcs {}
      foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lappend arcs $pin $load
      }
    }
    foreach {from to} $arcs {
      set edges [get_timing_edges -from $from -to $to]
      if {[llength $edges] != 1} {
        fail "wire $orient $corner: [get_full_name $from] to [get_full_name $to] has [llength $edges] wire arcs"
        continue
      }
      lappend delays [expr {max([get_property $edges delay_max_rise], [get_property $edges delay_max_fall])}]
      lappend slews  [expr {max([get_property $to slew_max_rise], [get_property $to slew_max_fall])}]
    }
  }
  if {![llength $delays]} {
    fail "wire $orient $corner: group $group has no wire"
    continue
  }
  set kind [expr {[lindex $pins 0 2] eq "INPUT" ? "buffer_to_block" : "block_to_buffer"}]
  set row [list $orient $corner $kind $group [llength $delays]]
  foreach values [list $delays $slews] {
    lappend row [format %.2f [tcl::mathfunc::min {*}$values]] \
      [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
      [format %.2f [tcl::mathfunc::max {*}$values]]
  }
  puts $out [join $row \t]
  puts [format "wire %s %s %-15s %-10s %3d wires, delay %5.2f %5.2f %5.2f ps, slew %5.2f %5.2f %5.2f ps" {*}$row]
}
close $out

puts [format "parent timing %s %s: %d failures" $orient $corner $failures]
if {$failures} {
  exit 1
}
