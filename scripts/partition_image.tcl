set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PARTITION_LAYOUT)

# placed: cells, banks and pins alone; routed: the signal wires of M4 to M6 too, narrower, since
# a routed picture at full width passes 300 kB
set options {}
set width 640
if {[info exists ::env(PARTITION_IMAGE_ROUTED)]} {
  set hidden {M1 M2 M3 V1 V2 V3 M7 V6}
  set width 480
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
}
foreach control $hidden {
  lappend options -display_option [list Layers/$control false]
}
foreach control {Pref {Non Pref}} {
  lappend options -display_option [list Tracks/$control false]
}
save_image -width $width {*}$options $::env(PARTITION_IMAGE)
