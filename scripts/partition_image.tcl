set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PARTITION_BUILD)/placed.def

# cells, banks and pins, without supply straps, rails and tracks
set options {}
foreach control {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$control false]
}
foreach control {Pref {Non Pref}} {
  lappend options -display_option [list Tracks/$control false]
}
save_image -width 640 {*}$options $::env(PARTITION_IMAGE)
