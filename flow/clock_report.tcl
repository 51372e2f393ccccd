# ============================================================================
# clock_report.tcl : tree latency, skew, port spread and clock slew
# ============================================================================
# Sourced by the stages after the clock tree. The SDC must have been read
# with clock_tree_built set, so that the arrival helpers are defined.

# Registers that take an input port's data or drive an output port, which
# sign-off holds to the mean arrival. Some builds of the timer name the SDC
# commands all_fanout and all_fanin get_fanout and get_fanin.
proc port_register_cells {} {
  set fanout [expr {[info commands all_fanout] ne "" ? "all_fanout" : "get_fanout"}]
  set fanin  [expr {[info commands all_fanin]  ne "" ? "all_fanin"  : "get_fanin"}]
  set ports_in  [get_ports {req_valid req_data[*] ret_ready fill_tvalid fill_tlast fill_tdata[*]}]
  set ports_out [get_ports {req_ready ret_valid ret_data[*] fill_tready}]
  set cells {}
  foreach pin [$fanout -from $ports_in -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [$fanin -to $ports_out -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  lsort -unique $cells
}

# Latency at a pin of one corner, midway between early and late
proc pin_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Largest slew at one pin and corner, over both edges and early and late
proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
  if {[llength $values] == 0} {
    error "no slew reported at [get_full_name $pin] for $corner"
  }
  tcl::mathfunc::max {*}$values
}

# Worst slew over every pin of each clock's network (tree cells, clock
# gates, register and macro clock pins), as {clock {corner {slew pin}}}
proc clock_network_slews {corners} {
  set worst {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach corner $corners {
      set slew [pin_slew $pin $corner]
      foreach clock $clocks {
        if {![dict exists $worst $clock $corner] || $slew > [lindex [dict get $worst $clock $corner] 0]} {
          dict set worst $clock $corner [list $slew [get_full_name $pin]]
        }
      }
    }
  }
  return $worst
}

# The tree's buffers by clock, found from each clock port through buffers,
# inverters and clock gates
proc tree_buffer_counts {} {
  set counts {}
  foreach clock {clk_core clk_fill} {
    set count 0
    set nets [list [get_nets -of_objects [get_ports $clock]]]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        set master [get_property $cell ref_name]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} continue
        dict set seen $name 1
        if {![string match ICG* $master]} {
          incr count
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $out]
        }
      }
    }
    dict set counts $clock $count
  }
  return $counts
}

# Buffers that hold repair has added, which it names hold<N>
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# The caller's scan_en state is given back after the shift measurement:
# 0 as in the functional constraints, or free as in the repair stages.
proc clock_report {channel {scan_enable 0}} {
  set port_cells [port_register_cells]
  set sram_pins  [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
  set corners    [lmap scene [sta::scenes] {$scene name}]

  # --------------------------------------------------------------------------
  # Arrivals at the registers
  # --------------------------------------------------------------------------
  puts $channel [format "%-9s %-6s %7s %12s %8s %8s %8s %9s %9s" \
                   clock corner sinks "insertion ps" "min ps" "max ps" "skew ps" "port ps" "SRAM ps"]
  foreach clock {clk_core clk_fill} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean  [::clock_arrival::mean $pins]
      set low   [tcl::mathfunc::min {*}$times]
      set high  [tcl::mathfunc::max {*}$times]

      # Largest distance from the mean among port registers
      set port_gap 0.0
      dict for {pin time} $pins {
        if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} {
          set port_gap [expr {max($port_gap, abs($time - $mean))}]
        }
      }

      # Largest distance from the mean among SRAM clock pins
      set sram_gap "-"
      if {$clock eq "clk_core"} {
        set sram_gap 0.0
        foreach pin $sram_pins {
          set time [pin_latency $pin $clock $corner]
          if {$time ne ""} {
            set sram_gap [expr {max($sram_gap, abs($time - $mean))}]
          }
        }
        set sram_gap [format %.1f $sram_gap]
      }

      puts $channel [format "%-9s %-6s %7d %12.1f %8.1f %8.1f %8.1f %9.1f %9s" \
                       $clock $corner [llength $times] $mean $low $high [expr {$high - $low}] $port_gap $sram_gap]
    }
  }

  # --------------------------------------------------------------------------
  # Clock-network slew by mode and corner
  # --------------------------------------------------------------------------
  # The modes differ on the clock network only in scan_en, which the shift
  # constraints hold at 1, so the shift row is measured in this session with
  # that case set. Clock periods do not change a slew.
  set slews [dict create func [clock_network_slews $corners]]
  set_case_analysis 1 [get_ports scan_en]
  dict set slews shift [clock_network_slews $corners]
  unset_case_analysis [get_ports scan_en]
  if {$scan_enable ne "free"} {
    set_case_analysis $scan_enable [get_ports scan_en]
  }

  puts $channel ""
  puts $channel [format "%-6s %-9s %-6s %8s  %s" mode clock corner "slew ps" "worst pin"]
  dict for {mode by_clock} $slews {
    foreach clock {clk_core clk_fill} {
      foreach corner $corners {
        lassign [dict get $by_clock $clock $corner] slew pin
        puts $channel [format "%-6s %-9s %-6s %8.1f  %s" $mode $clock $corner $slew $pin]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Cell counts
  # --------------------------------------------------------------------------
  puts $channel ""
  dict for {clock count} [tree_buffer_counts] {
    puts $channel [format "%-22s %6d" "tree buffers $clock" $count]
  }
  puts $channel [format "%-22s %6d" "hold buffers" [hold_buffer_count]]
}
