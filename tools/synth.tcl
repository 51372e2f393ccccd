# ============================================================================
# synth.tcl : synthesis of ntd at the slow corner
# ============================================================================
# Arguments: file list, output folder, thread count.
lassign $argv file_list out_dir threads

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Kit cells first, since the first file sets the units (ps, fF); the SRAM
# views are in ns and pF and come last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef -library $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out
# Fractional-drive cells crowd the pins (the kit's own rule). Flip-flops are
# RVT DFFHQNx1 only, so that every one is swapped for SDFHx1 in place.
# Latches, scan cells, clock gates and set/reset flops come only from the RTL.
set_dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFFHQx4_*
  DFFHQNx2_* DFFHQNx3_*
  DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL
  DFFLQ*
  DHL* DLL*
  SDF*
  ICG*
  DFFASRHQN*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The list holds one source a line; // and # start comments.
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file

read_rtl -top ntd {*}$sources

# Registers stay as written, with the value of the source, so that the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/ntd_func.sdc

# Clock gates are kept even where their enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium

file mkdir $out_dir/reports
report_results                > $out_dir/reports/synth_results.rpt
report_cell_usage -flat       > $out_dir/reports/synth_cells.rpt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.rpt
report_checks -path_count 20  > $out_dir/reports/synth_paths.rpt
write_register_record -flat     $out_dir/reports/synth_registers.tsv

write_netlist -flat $out_dir/synth.v
