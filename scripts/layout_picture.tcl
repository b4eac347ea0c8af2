set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# Only the layers in FLOW_PICTURE_LAYERS are drawn. All metal at once hides
# the macros at this size, and the supply straps on M8 and M9 hide the rest.
set shown {}
if { [info exists ::env(FLOW_PICTURE_LAYERS)] } {
  set shown $::env(FLOW_PICTURE_LAYERS)
}
set options [list -display_option [list "Misc/Instances/Names" false]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  if { [lsearch -exact $shown $layer] < 0 } {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) {*}$options $::env(FLOW_PICTURE)
