# ============================================================================
# settings.tcl : layout settings and kit views by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set lef_dir    $platform/lef
set lib_dir    $platform/lib/NLDM
set macros     {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set flavours   {R L SL}
set thresholds {RVT LVT SLVT}

# Stages that start from a database read only the Liberty files.
proc read_lefs {} {
  global lef_dir macros flavours
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# Floorplan and placement read the slow corner alone. From the clock tree
# on, a stage names both corners, so that hold is repaired at SS and FF in
# one session. The SRAMs have a typical view only, which serves both.
set corner_files {slow SS fast FF}

proc read_libs {{corners slow}} {
  global lib_dir macros thresholds corner_files
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set pvt    [dict get $corner_files $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $thresholds {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty {*}$option $lib_dir/$macro.lib
    }
  }
}

# Cells that repair may not use: fractional drives, whose pins crowd, and
# every register and clock gate, which come from the netlist only.
set dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFF* SDF* DHL* DLL* ICG*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Shape targets of the specification, which the floorplan check holds
set utilization      0.63
set aspect_ratio     1.5
set notch_share_x    0.40
set notch_share_y    0.45
set site_width       0.054
set row_height       0.270

# Outline frozen with the RTL. The integration of the GPU places the texture
# filter unit in the notch and meets the pins, so none of these may move.
set core_width       249.480
set core_height      166.320
set notch_width       99.792
set notch_height      74.790
set die_width        251.640
set die_height       170.640

# Highest L utilization of a new netlist at floorplan, cells counted at scan
# size. Above it the final layout would leave the floorplan check's window.
set utilization_max  0.634

set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25.0
set macro_halo       2.0
set pin_channel      10.0
set weight_channel   10.0

# Pins: M5 on north and south edges, M4 on west and east edges
set pin_layer_across M5
set pin_layer_along  M4
set pin_depth        0.4
set pin_step         0.192
set notch_pin_gap    0.1

# Scan flip-flop that replaces every functional DFFHQNx1
set plain_flop       DFFHQNx1_ASAP7_75t_R
set scan_flop        SDFHx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.018
set m8_rows          40
set m8_width         0.288
set m9_pitch         10.8
set m9_width         1.6
set stack_columns    2
set core_strap       0.12

# The M9 straps snap to 10.88 um for each net, not 10.8. The M5 straps
# repeat at exactly half that, so that every one stays midway between two
# M9 straps of the other net and its own.
set core_pitch       5.44
set macro_strap      0.12
set macro_pitch      2.16
set upper_cut_pitch  0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M5-M7
set place_density    0.72
set core_chains      7
set scan_band        10.0

# Soft blockage over each codebook channel's mouth
set mouth_margin     5.0
set mouth_depth      20.0

# Port boundary: one buffer at each signal pin, of the cell that the
# budgets take as the parent's driver. It is the SLVT flavour, because repair
# may not size it. An input may load its driver with no more than the
# lightest load of that cell's delay tables.
set port_buffer      BUFx2_ASAP7_75t_SL
set port_load_max    1.44
set port_distance    5.0

# Buffer tree of scan_en by level from the sinks: largest cluster, largest
# half perimeter in um and the driving cell. The leaves keep each SE branch
# short behind a strong driver, because in func the net is held against the
# switching data around it.
set scan_enable_levels {
  {32  30 BUFx3_ASAP7_75t_R}
  { 8  60 BUFx4_ASAP7_75t_R}
  { 8 120 BUFx8_ASAP7_75t_R}
}

# Depth below the notch edge of the req_ready register in global placement
set register_depth   2.0

# Threshold plan. Every clock gate is SLVT. A register at either end of a
# path under these slacks becomes SLVT, at placement with ideal clocks, where
# the margin stands for the tree's skew, and after the tree.
set place_slvt_slack 25
set cts_slvt_slack   10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group: kind, cell and count. The TIELO ties every input of the group,
# and the TIEHI stays open as a spare constant. RVT keeps them out of SLVT.
set spare_group {
  inv    INVx2_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    1
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  xor2   XOR2x1_ASAP7_75t_R   1
  sdff   SDFHx1_ASAP7_75t_R   1
  tiehi  TIEHIx1_ASAP7_75t_R  1
  tielo  TIELOx1_ASAP7_75t_R  1
}
set spare_prefix     spare_

# Register regions by instance name, first match wins
set spare_regions {
  fill   {u_fill_cdc.* u_cfg.*}
  fetch  {u_index_fetch.* u_bank_arb.* u_cb_fetch.*}
  front  {u_sched.* u_addr.* u_return.* u_ctrl.*}
  lane   {*}
}

# Squares of the lane band, halved where another region holds most of the
# registers, and the farthest a register may lie from a group
set spare_pitch      24.0
set spare_reach      24.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Registers on port paths must lie within 30 ps of the mean arrival, so the
# whole tree is held to that skew.
set cts_max_skew         30

# Tree cells
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                          BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The root cell also heads each gated branch behind an ICGx1. A BUFx24 there
# (2.3 fF of input) gave the gate output a slew of 55 ps at SS.
set cts_root_buffer      BUFx12_ASAP7_75t_SL

# Leaf slew aim and the longest wire between tree cells, so that the
# clock-pin slew stays near 45 ps at SS against the 60 ps limit
set cts_leaf_slew        36
set cts_buffer_distance  40

# Trunk wires: estimated on M6 and M5, routed at double spacing on M5 and
# M7 only. M6 is the one horizontal clock layer, and a trunk there under a
# wide rule took three tracks of each gcell edge that it crossed. The width
# tables of M5 and M7 admit no width between the default and five times it,
# and the router drew a double-width rule at the default width everywhere.
set clock_wire_layers    {M6 M5}
set trunk_rule_layers    {M5 M7}
set trunk_spacing        *2

# Hold margins of the stages on placement, global routes and extracted
# wires. On global routes hold is mended only where it fails: a margin just
# under zero keeps the repair from padding ends that already meet it, and
# the slack kept on placement covers their loss to extracted wires.
set hold_margin          7
set global_hold_margin   -0.01
set routed_hold_margin   2

# Hold margins by capture group above the stage's own, from the early shift
# of the crosstalk bound: the registers that capture the request inputs and
# the scan inputs, whose budgets count from a reference register that the
# bound moves early, and the weight SRAM, whose write data comes across the
# die from the configuration registers. Each is set as hold uncertainty at
# the group's clock pins.
set hold_group_margins {
  request     60
  scan        40
  weight_sram 50
}

proc hold_group_pins {group} {
  set found {}
  switch $group {
    request {
      set inputs [get_ports {req_valid req_data[*] ret_ready}]
      foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1] {
        set inst [get_cells -of_objects [get_property $path_end endpoint]]
        foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
          dict set found [get_full_name $pin] 1
        }
      }
    }
    scan {
      # The first flip-flop of each chain, behind the buffers of its scan_in,
      # found by connection because func holds no timing there
      set nets {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {scan_in\[*} [$bterm getName]]} {
          lappend nets [$bterm getNet]
        }
      }
      while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set inst [$sink getInst]
          if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
            continue
          }
          foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
            dict set found [get_full_name $pin] 1
          }
        }
      }
    }
    weight_sram {
      foreach pin [get_pins -of_objects [get_cells u_weight_seq.u_weight_sram.u_macro] -filter "is_clock==1"] {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  if {[dict size $found] == 0} {
    utl::error FLW 62 "Hold group $group has no clock pin."
  }
  get_pins [dict keys $found]
}

# Pins of every group, found once in the func mode, then the margins in
# each mode given
proc hold_group_margin_pins {} {
  global hold_group_margins
  set pins {}
  foreach {group margin} $hold_group_margins {
    dict set pins $group [hold_group_pins $group]
  }
  return $pins
}

proc apply_hold_group_margins {pins} {
  global hold_group_margins
  foreach {group margin} $hold_group_margins {
    set_clock_uncertainty -hold $margin [dict get $pins $group]
    puts [format "hold margin %-12s %5.1f ps at %d clock pins" $group $margin [llength [dict get $pins $group]]]
  }
}

# Threshold recovery on the routed layout: the setup slack at SS that every
# path keeps, the most that a round may leave it under that, the slack
# steps above it at which cells go up one threshold, and the cells taken
# in one chunk
set recover_margin       10
set recover_tolerance    0.5
set recover_slack_steps  {80 50 30 20}
set recover_chunk        500

# Electrical repair at every stage: the margins kept under the slew and
# capacitance limits, and the longest wire that one driver may take, so that
# no weak cell drives a long, coupled wire
set repair_slew_margin   0
set repair_cap_margin    0
set repair_wire_length   80

proc repair_electrical {} {
  global repair_slew_margin repair_cap_margin repair_wire_length
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
                -max_wire_length $repair_wire_length
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_adjustment 0.20
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
