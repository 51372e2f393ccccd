# ============================================================================
# layout_image.tcl : PNG picture of a layout from its DEF
# ============================================================================
# Arguments by environment: DEF (layout), PNG (picture), WIDTH (pixels).
set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) $::env(PNG)
