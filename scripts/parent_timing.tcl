# ============================================================================
# parent_timing.tcl : routed notch parent timed with the block models
# ============================================================================
# Arguments by environment: STEP (extract or time), ORIENT, ABSTRACT, DEF
# (routed parent of the orientation), SPEF, WORK. The time step also takes
# CORNER, MODEL, LIBS, GRADES (name:period in ps), CLOCK_SLEWS (clock and
# slew in ps at its pin), UNREAD (request inputs that the block reads
# nowhere) and OUT.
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

  set nets [[ord::get_db_block] getNets]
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
foreach name {CORNER MODEL LIBS GRADES CLOCK_SLEWS UNREAD OUT} {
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
read_spef $::env(SPEF)

set block [ord::get_db_block]
set macro [$block findInst u_ntd]
if {$macro eq "NULL" || [[$macro getMaster] getName] ne "ntd"} {
  error "parent_timing: $::env(DEF) has no instance u_ntd of ntd"
}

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
set net_count [llength [$block getNets]]
if {$net_count != $pin_count} {
  fail "nets $orient: $net_count nets for $pin_count request and return pins"
}

# Nets without parasitics, as the timing tool finds them
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s*(\w+)/(\S+)$} $line -> instance terminal]} continue
  set net [[[$block findInst $instance] findITerm $terminal] getNet]
  if {$net ne "NULL"} {
    fail "parasitics $orient $corner: net [$net getName] of $instance/$terminal is not annotated"
    incr unannotated
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  fail "parasitics $orient $corner: no annotation report"
} elseif {$partial} {
  fail "parasitics $orient $corner: $partial drivers partially annotated"
}
puts [format "parasitics %s %s: %d nets, %d without parasitics" $orient $corner $net_count $unannotated]

# ----------------------------------------------------------------------------
# Block constraints
# ----------------------------------------------------------------------------
# Derates, uncertainties and the fill period are read from the block's own
# func constraints, so that the parent follows them.
proc constraint_value {file pattern what} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line $pattern $text]
  if {[llength $found] != 2} {
    error "parent_timing: $file gives $what [expr {[llength $found] / 2}] times, not once"
  }
  return [lindex $found 1]
}
set common constraints/ntd_common.tcl
set func   constraints/ntd_func.sdc
set derate_early [constraint_value $common {^set_timing_derate -early ([\d.]+) -cell_delay -net_delay$} "the early derate"]
set derate_late  [constraint_value $common {^set_timing_derate -late +([\d.]+) -cell_delay -net_delay$} "the late derate"]
set fill_period  [constraint_value $func {^create_clock -name clk_fill -period (\d+) } "the clk_fill period"]
set setup_uncertainty(clk_core) [constraint_value $func {^set_clock_uncertainty -setup (\d+) \[get_clocks clk_core\]$} "the clk_core setup uncertainty"]
set setup_uncertainty(clk_fill) [constraint_value $func {^set_clock_uncertainty -setup (\d+) \[get_clocks clk_fill\]$} "the clk_fill setup uncertainty"]
set hold_uncertainty [constraint_value $func {^set_clock_uncertainty -hold +(\d+) +\[get_clocks \{clk_core clk_fill\}\]$} "the hold uncertainty"]
puts "constraints: derate early $derate_early late $derate_late, uncertainty setup $setup_uncertainty(clk_core) and\
      $setup_uncertainty(clk_fill) ps, hold $hold_uncertainty ps, clk_fill $fill_period ps"

# The model's clock-to-output arcs hold the block's delays without the
# derates and its check arcs hold them with, as the flat layout shows. The
# derates therefore apply to every delay of the parent, the model's arcs
# included, and to no check.
set_timing_derate -early $derate_early -cell_delay -net_delay
set_timing_derate -late  $derate_late  -cell_delay -net_delay

# The parent drives each clock pin, and the model's arcs depend on the slew
# there. The clocks start at the pins, so the slew is assigned.
dict for {clock slew} $::env(CLOCK_SLEWS) {
  set_assigned_transition -rise -fall $slew [get_pins u_ntd/$clock]
}

# Clocks are propagated: the model's arcs already hold the block's tree, and
# an ideal clock would count it out at launch and capture by different
# amounts.
proc make_clocks {core_period} {
  global fill_period setup_uncertainty hold_uncertainty
  create_clock -name clk_core -period $core_period [get_pins u_ntd/clk_core]
  create_clock -name clk_fill -period $fill_period [get_pins u_ntd/clk_fill]
  set_clock_groups -asynchronous -group clk_core -group clk_fill
  set_propagated_clock [all_clocks]
  foreach clock {clk_core clk_fill} {
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  }
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_core clk_fill}]
}

# ----------------------------------------------------------------------------
# Slack by port group
# ----------------------------------------------------------------------------
# An input's slack is that of its check at the block pin. An output's is the
# worst of the paths that it launches, through the notch buffers back into
# the block.
set out [open $::env(OUT) w]
puts $out "orient\tcorner\tgrade\tcheck\tgroup\tpins\ttimed\tworst\tpin"
foreach grade $::env(GRADES) {
  lassign [split $grade :] grade_name core_period
  make_clocks $core_period
  report_worst_slack -max
  report_worst_slack -min

  dict for {group pins} $groups {
    foreach {check property} {setup slack_max hold slack_min} {
      set timed 0
      set worst ""
      set worst_pin ""
      set expected 0
      foreach entry $pins {
        lassign $entry name net direction
        if {$name in $unread} continue
        incr expected
        set slack [get_property [get_pins u_ntd/$name] $property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
          fail "slack $orient $corner $grade_name $check: u_ntd/$name has no timed path"
          continue
        }
        incr timed
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin $name
        }
      }
      if {$worst eq ""} {
        fail "slack $orient $corner $grade_name $check: group $group has no timed path"
        puts $out [join [list $orient $corner $grade_name $check $group $expected 0 none none] \t]
        continue
      }
      if {$worst < 0} {
        fail [format "slack %s %s %s %s: %s %.2f ps at %s" $orient $corner $grade_name $check $group $worst $worst_pin]
      }
      puts [format "slack %s %s %s %s %-10s %3d of %3d pins, worst %7.2f ps at %s" \
              $orient $corner $grade_name $check $group $timed $expected $worst $worst_pin]
      puts $out [join [list $orient $corner $grade_name $check $group $expected $timed [format %.2f $worst] $worst_pin] \t]
    }
  }
}

# Worst path of each check at the last grade, for the record
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins net} -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins net} -digits 2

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
