# ============================================================================
# scan_swap.tcl : functional flip-flops become scan flip-flops
# ============================================================================
source flow/settings.tcl

set build $::env(BUILD_DIR)

read_db $build/pdn.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set inverter    [$db findMaster INVx2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flip-flops to swap
# ----------------------------------------------------------------------------
# Rising-edge flip-flops without set or reset are functional. The reset
# synchronizers (DFFASRHQN) keep their cells and stay off the chains. Any
# other register cell has no scan twin in this flow and stops the run.
set swap_list {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name] || [string match DFFHQx* $name]} {
    lappend swap_list $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![string match DFFASRHQN* $name]} {
    utl::error FLW 10 "[$inst getName] is a $name, which has no scan twin here."
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFHx1 has QN only, with QN = not (SE ? SI : D), so it replaces a QN
# flip-flop pin for pin. A Q flip-flop gets an inverter after QN.
set swapped   0
set inverters 0
foreach inst $swap_list {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set nets   [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D]   connect [dict get $nets D]
  [$flop findITerm SE]  connect $scan_enable

  if {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  } elseif {[dict exists $nets Q]} {
    set inverted [odb::dbNet_create $block ${name}_scan_qn]
    [$flop findITerm QN] connect $inverted
    set buffer [odb::dbInst_create $block $inverter ${name}_scan_q]
    [$buffer findITerm A] connect $inverted
    [$buffer findITerm Y] connect [dict get $nets Q]
    incr inverters
  }
  incr swapped
}

global_connect

utl::info FLW 11 "Swapped $swapped flip-flops for $scan_flop, with $inverters inverters."

write_db  $build/scan.odb
write_def $build/scan.def
