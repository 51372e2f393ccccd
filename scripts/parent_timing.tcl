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
# Each request input is driven by one buffer and each return output drives
# at least one. The buffers stand for the texture filter unit's cells and
# give each pin its real input edge and load. They are the unit's side of
# the budgets, which are timed at the block's pins.
set request_pins   {}
set request_starts {}
set request_wires  {}
set return_pins    {}
set timed_pins     {}
dict for {group pins} $groups {
  foreach entry $pins {
    lassign $entry name net direction
    set pin [get_pins u_ntd/$name]
    if {$direction eq "INPUT"} {
      set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        fail "buffers $orient: u_ntd/$name has [llength $drivers] drivers"
      } else {
        set buffer_driver($name) $drivers
        lappend request_starts $drivers
        lappend request_wires $drivers $pin
      }
      lappend request_pins $pin
      if {$name ni $unread} {
        lappend timed_pins $pin
      }
    } else {
      set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      if {![llength $loads]} {
        fail "buffers $orient: u_ntd/$name drives no buffer"
      }
      lappend return_pins $pin
    }
  }
}
puts [format "buffers %s: %d drive the request inputs, %d return outputs drive buffers" \
        $orient [array size buffer_driver] [llength $return_pins]]

# ----------------------------------------------------------------------------
# Parent constraints
# ----------------------------------------------------------------------------
# Each grade's func parent constraints of this corner, as delivered. Lines
# on the clocks and [all_inputs] (here the clock ports alone) apply as
# written. The clk_core budgets of the request and return ports and a case
# analysis move to the block's pins. Lines on ports that this parent leaves
# open, and the budgets' loads, which the parent's wires and buffers
# replace, are skipped. Any other line fails.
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

# The block's own pin name of a pin of the macro in the parent
proc block_pin_name {pin} {
  string range [get_full_name $pin] [string length u_ntd/] end
}

proc read_parent_constraints {grade file period} {
  global clock_ports request_names return_names macro corner
  set handle [open $file]
  set text [read $handle]
  close $handle

  set applied {}
  set budgets {}
  set skipped 0
  # A port's crosstalk shift is taken back out of its budget, so that the
  # orientations are timed at factor 1: the shift is the block's own miss at
  # the crosstalk bound, which the block's analysis lists.
  set shift {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^# crosstalk shift (\S+): setup ([\d.]+), hold ([\d.]+) ps$} $line -> port setup hold]} {
      dict set shift $port [list $setup $hold]
    }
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
      # A port with a crosstalk shift has a budget line of its own.
      set kind [expr {$side eq "input" ? "request" : "return"}]
      set allowed [expr {$side eq "input" ? $request_names : $return_names}]
      foreach name $pins {
        if {$name ni $allowed} {
          fail "constraints $grade $corner: $side -$limit budget of $file names $name, not one of the $kind pins"
        } elseif {[dict exists $budgets $side,$limit,$name]} {
          fail "constraints $grade $corner: $side -$limit budget of $name given twice in $file"
        } else {
          if {[dict exists $shift $name]} {
            lassign [dict get $shift $name] setup hold
            set value [expr {$limit eq "max" ? $value - $setup : $value + $hold}]
          }
          dict set budgets $side,$limit,$name $value
        }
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
  set complete 1
  foreach key {input,max input,min output,max output,min} {
    foreach name [expr {[string match input* $key] ? $request_names : $return_names}] {
      if {![dict exists $budgets $key,$name]} {
        fail "constraints $grade $corner: no clk_core [string map {, " -"} $key] budget of $name in $file"
        set complete 0
      }
    }
  }
  puts [format "constraints %s %s: %s, %d lines applied, %d skipped, %d pin budgets, %d crosstalk shifts taken out" \
          $grade $corner $file [llength $applied] $skipped [dict size $budgets] [dict size $shift]]
  return [list $applied $budgets $complete]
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
# Wire delay by port group
# ----------------------------------------------------------------------------
# The parent's wire from a notch buffer to a block input, and from a block
# output to each buffer that it drives, without derates: the worst of the
# max rise and fall delay of each wire arc, and the worst slew at its load.
# They are read before the request wires' delays are annotated away.
proc wire_table {} {
  global groups orient corner wire_delay
  set rows {}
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
        set delay [expr {max([get_property $edges delay_max_rise], [get_property $edges delay_max_fall])}]
        lappend delays $delay
        lappend slews  [expr {max([get_property $to slew_max_rise], [get_property $to slew_max_fall])}]
        if {$direction eq "INPUT"} {
          set wire_delay($name) $delay
        }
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
    lappend rows $row
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Slack by port group
# ----------------------------------------------------------------------------
# Each port's slack is that of its check at the block's pin, where the
# budget is defined. A request input's path starts at the pin with the
# budget as its arrival. A return output's path ends at the pin, so the
# parent's wire and buffers act through the load that they give the model.
proc pin_path {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    return ""
  }
  return [lindex $paths 0]
}

proc pin_slews {pins} {
  set slews {}
  foreach pin $pins {
    lappend slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      format %.3f [get_property $pin $property]
    }]
  }
  return $slews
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
  lassign [read_parent_constraints $grade_name $parent_sdc($grade_name) $core_period] applied budgets complete
  if {!$complete} continue
  foreach line $applied {
    eval $line
  }

  # The timing tool checks no path at the pin where an input delay on that
  # pin starts it, so a budget set on a request pin itself is never timed.
  # Each request budget is therefore set on the output of the pin's buffer,
  # less the delay of the wire from there to the pin as timed with the
  # budget alone, for each edge and limit. The arrival at the pin is then
  # the budget, and the pin keeps the slew of its buffer and wire. The
  # slews of the request pins are read before the budgets are set and must
  # stay.
  unset_input_delay  -clock clk_core $request_starts
  unset_output_delay -clock clk_core $return_pins
  set slews_before [pin_slews $timed_pins]
  if {![info exists wire_rows]} {
    set wire_rows [wire_table]
  }

  foreach {start pin} $request_wires {
    set name [block_pin_name $pin]
    set_input_delay -clock clk_core -max [dict get $budgets input,max,$name] $start
    set_input_delay -clock clk_core -min [dict get $budgets input,min,$name] $start
  }
  foreach pin $return_pins {
    set name [block_pin_name $pin]
    set_output_delay -clock clk_core -max [dict get $budgets output,max,$name] $pin
    set_output_delay -clock clk_core -min [dict get $budgets output,min,$name] $pin
  }

  set offsets {}
  foreach {start pin} $request_wires {
    if {[get_full_name $pin] ni [lmap timed $timed_pins { get_full_name $timed }]} continue
    foreach limit {max min} {
      set budget [dict get $budgets input,$limit,[block_pin_name $pin]]
      foreach edge {rise fall} {
        set paths [find_timing_paths -from $start -${edge}_to $pin -path_delay $limit \
                     -group_path_count 1 -endpoint_path_count 1 -unconstrained]
        if {[llength $paths] != 1} {
          fail "arrival $orient $corner $grade_name: no $edge $limit path from [get_full_name $start] to [get_full_name $pin]"
          continue
        }
        set reached [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        lappend offsets [list $start $edge $limit [expr {$budget - ($reached - $budget)}]]
      }
    }
  }
  foreach offset $offsets {
    lassign $offset start edge limit value
    set_input_delay -clock clk_core -$edge -$limit $value $start
  }

  # The check parent feeds each return output back to a request input
  # through a buffer. A real parent has the unit's registers between them,
  # so that round trip is cut. Before the cut the request inputs that it
  # reaches are counted, after it there must be none. The cut of the grade
  # before is lifted first, so that each grade counts the loop afresh.
  unset_path_exceptions -through $return_pins -to $timed_pins
  set reached [llength [find_timing_paths -through $return_pins -to $timed_pins -path_delay max \
                          -group_path_count 1000 -endpoint_path_count 1]]
  set_false_path -through $return_pins -to $timed_pins
  set left [llength [find_timing_paths -through $return_pins -to $timed_pins -path_delay min_max \
                       -group_path_count 1000 -endpoint_path_count 1]]
  puts "loop $orient $corner $grade_name: $reached request inputs reached from the return outputs before the cut, $left after"
  if {$left} {
    fail "loop $orient $corner $grade_name: $left paths from a return output to a request input after the cut"
  }

  report_worst_slack -max
  report_worst_slack -min

  set changed 0
  foreach pin $timed_pins before $slews_before after [pin_slews $timed_pins] {
    if {$before ne $after} {
      fail "slew $orient $corner $grade_name: [get_full_name $pin] slews $before without its budget, $after with it"
      incr changed
    }
  }
  puts [format "slew %s %s %s: %d of %d request pins keep their slew under the budget" \
          $orient $corner $grade_name [expr {[llength $timed_pins] - $changed}] [llength $timed_pins]]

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
        set pin_name u_ntd/$name
        set path [pin_path [get_pins $pin_name] $delay]
        set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
          fail "slack $orient $corner $grade_name $check: $pin_name has no timed path"
          continue
        }
        set end [get_full_name [get_property $path endpoint]]
        if {$end ne $pin_name} {
          fail "slack $orient $corner $grade_name $check: $pin_name path ends at $end"
          continue
        }
        if {$direction eq "INPUT"} {
          # The path starts at the buffer's output and reaches the pin with
          # the budget alone.
          set start [get_full_name [get_property $path startpoint]]
          set budget [dict get $budgets input,$delay,$name]
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          set expected_start [expr {[info exists buffer_driver($name)] ? [get_full_name $buffer_driver($name)] : "none"}]
          if {$start ne $expected_start} {
            fail "slack $orient $corner $grade_name $check: $pin_name starts at $start, not at $expected_start"
            continue
          }
          if {abs($arrival - $budget) > 0.005} {
            fail [format "arrival %s %s %s %s: %s arrives at %.3f ps, not at its budget %.3f ps" \
                    $orient $corner $grade_name $check $pin_name $arrival $budget]
            continue
          }
          set arrival_at($name,$check) $arrival
        }
        set model [lindex [expr {[dict exists $model_ports($grade_name) $name] ? [dict get $model_ports($grade_name) $name] : {- -}}] $index]
        if {![string is double -strict $model]} {
          fail "slack $orient $corner $grade_name $check: $pin_name has no model-only slack"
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
      if {$timed != $expected} {
        fail "slack $orient $corner $grade_name $check: group $group timed on $timed of $expected pins"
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
      report_checks -to [get_pins u_ntd/$worst_pin] -path_delay $delay -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 2
    }
  }
  set timed_grade $grade_name
}

# ----------------------------------------------------------------------------
# Edge and load at each pin
# ----------------------------------------------------------------------------
# Each timed pin's setup slack at the last grade beside its model-only
# slack, with the edge that its buffer and wire give a request pin, and the
# load that its wire and buffers give a return pin. For a request pin the
# distance from its buffer's output (Manhattan, between centres, in um) and
# the arrival at the pin are also given.
set micron [$block getDbUnitsPerMicron]
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {![info exists timed_grade]} {
  fail "pins $orient $corner: no grade was timed"
}
puts $out [join {orient corner grade pin direction buffer distance wire load slew arrival slack model difference} \t]
dict for {group pins} $groups {
  foreach entry $pins {
    lassign $entry name net direction
    if {$name in $unread || ![info exists timed_grade] || ![info exists model_slack($name)]} continue
    set pin [get_pins u_ntd/$name]
    set path [pin_path $pin max]
    if {$path eq ""} {
      fail "pins $orient $corner: no setup path at u_ntd/$name"
      continue
    }
    set slack [get_property $path slack]
    set model [lindex [dict get $model_ports($timed_grade) $name] 0]
    set load [expr {[[get_nets $net] capacitance [sta::cmd_scene] max] * 1e15}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set buffer -
    set distance -
    set wire -
    set arrival -
    if {$direction eq "INPUT"} {
      set arrival [format %.2f $arrival_at($name,setup)]
      if {[info exists buffer_driver($name)]} {
        set buffer [get_full_name [get_cells -of_objects $buffer_driver($name)]]
        lassign [centre [[$block findInst $buffer] findITerm Y]] buffer_x buffer_y
        lassign [centre [$macro findITerm $name]] pin_x pin_y
        set distance [format %.1f [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / $micron}]]
      }
      if {[info exists wire_delay($name)]} {
        set wire [format %.2f $wire_delay($name)]
      }
    }
    set row [list $orient $corner $timed_grade $name [string tolower $direction] $buffer $distance $wire \
               [format %.2f $load] [format %.2f $slew] $arrival [format %.2f $slack] [format %.2f $model] \
               [format %.2f [expr {$model - $slack}]]]
    puts $out [join $row \t]
    puts [format "pin %s %s %s %-13s %-6s %-11s %5s um, wire %5s ps, load %5.2f fF, slew %5.2f ps, arrival %6s ps, slack %7.2f ps, model-only %7.2f ps, difference %6.2f ps" {*}$row]
  }
}

# ----------------------------------------------------------------------------
# Wire delay by port group
# ----------------------------------------------------------------------------
puts $out "orient\tcorner\twire\tgroup\twires\tdelay_min\tdelay_mean\tdelay_max\tslew_min\tslew_mean\tslew_max"
if {![info exists wire_rows]} {
  fail "wire $orient $corner: no grade was timed"
  set wire_rows {}
}
foreach row $wire_rows {
  puts $out [join $row \t]
  puts [format "wire %s %s %-15s %-10s %3d wires, delay %5.2f %5.2f %5.2f ps, slew %5.2f %5.2f %5.2f ps" {*}$row]
}
close $out

puts [format "parent timing %s %s: %d failures" $orient $corner $failures]
if {$failures} {
  exit 1
}
