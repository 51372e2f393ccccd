# ============================================================================
# cts.tcl : clock trees, port budgets, setup and hold repair
# ============================================================================
source flow/settings.tcl
source flow/scene_check.tcl

set build $::env(BUILD_DIR)

read_libs {slow fast}
read_db $build/place.odb
read_sdc constraints/ntd_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The flow times the scan paths too, so that hold repair covers the chains
# while they shift. Of the sign-off modes, only func holds scan_en at 0 by
# case analysis. The shift mode times it as data into every SE pin.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}
free_scan_enable

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Every SRAM clock comes from its own clock gate, whose clock pin is a leaf
# of the register tree, and the tree builder balances the gate's one SRAM
# against the registers. Taking the SRAM pins off the tree and back on
# after it, as a macro tree would need, clocked them 170 to 330 ps late.
clock_tree_synthesis -max_skew $cts_max_skew -no_gate_clones \
                     -buf_list $cts_buffers -root_buf $cts_root_buffer \
                     -max_slew $cts_leaf_slew -distance_between_buffers $cts_buffer_distance \
                     -apply_ndr none

# ----------------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------------
# The tree builder can leave a root buffer far from its pin (clk_fill's
# stood 29 um up its channel), and the wire up to it then loads the
# parent's clock driver. Each root is put at its pin, and legal placement
# takes it to the nearest free site.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach port {clk_core clk_fill} {
  set bterm [$block findBTerm $port]
  set pin   [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set root   [$iterm getInst]
    set width  [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    $root setLocation [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}] \
                      [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  }
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# A trunk net is a clock net whose every load is a tree buffer. The nets are
# found from the clock ports down through buffers and clock gates.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set nets  [lmap port {clk_core clk_fill} {[$block findBTerm $port] getNet}]
  set trunk {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set buffer_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      incr loads
      set is_buffer [expr {[string match BUF* $master] || [string match INV* $master]}]
      if {$is_buffer} {
        incr buffer_loads
      }
      if {$is_buffer || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$loads > 0 && $loads == $buffer_loads} {
      lappend trunk $net
    }
  }
  return $trunk
}

# A clock gate's output keeps the default rule. The gates are ICGx1, and the
# double-width wire from one to the head buffer of its branch gave that
# buffer's input the worst clock slew of the block (54.8 ps at SS).
proc driven_by_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set trunk_rule [concat {*}[lmap layer $trunk_rule_layers {list $layer $trunk_spacing}]]
create_ndr -name clock_trunk -spacing $trunk_rule
set trunk_nets [lmap net [clock_trunk_nets] {
  if {[driven_by_gate $net]} continue
  set net
}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/ntd_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]

estimate_parasitics -placement
apply_hold_group_margins [hold_group_margin_pins]

file mkdir $build/reports
report_clock_skew > $build/reports/cts_tree_skew.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Registers on paths that the tree left late go to SLVT ahead of repair.
source flow/vt_plan.tcl
set slvt_registers [slvt_on_late_paths $cts_slvt_slack]

repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/clock_report.tcl

set report [open $build/reports/cts.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
                  [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
                  [sta::worst_slack -min -scene $corner]]
}
puts $report ""
clock_report $report free
puts $report [format "%-22s %6d" "trunk nets, own rule" [llength $trunk_nets]]
puts $report [format "%-22s %6d" "SLVT late registers" $slvt_registers]
puts $report ""
slvt_register_share $report
close $report
check_scene_endpoints {slow fast} $build/reports/cts.rpt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/cts_hold_paths.rpt
report_clock_skew         > $build/reports/cts_skew.rpt
report_clock_skew -hold  >> $build/reports/cts_skew.rpt
report_cts -out_file        $build/reports/cts_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.rpt

write_db  $build/cts.odb
write_def $build/cts.def
