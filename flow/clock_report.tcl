# ============================================================================
# clock_report.tcl : tree latency, skew and port-register spread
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

proc clock_report {channel} {
  set port_cells [port_register_cells]
  set sram_pins  [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]

  puts $channel [format "%-9s %-6s %7s %8s %8s %8s %8s %9s %9s" \
                   clock corner sinks "mean ps" "min ps" "max ps" "skew ps" "port ps" "SRAM ps"]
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

      puts $channel [format "%-9s %-6s %7d %8.1f %8.1f %8.1f %8.1f %9.1f %9s" \
                       $clock $corner [llength $times] $mean $low $high [expr {$high - $low}] $port_gap $sram_gap]
    }
  }

  # Worst slew over the clock network's pins, at the slow corner
  set worst 0.0
  set where ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts $channel ""
  puts $channel [format "worst clock-network slew %.1f ps at %s" $worst $where]
}
