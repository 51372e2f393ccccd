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

# Upper wires and the supply mesh would hide the floorplan, and fillers add
# only noise, so the picture shows the macros and the wires on M3 and M4.
set hidden {M1 M2 M5 M6 M7 M8 M9 V1 V2 V4 V5 V6 V7 V8 V9 Pad}
set options [list -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false}]
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
