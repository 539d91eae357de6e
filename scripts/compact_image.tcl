# placed or routed compact top, units highlighted as in release 1.0's
# pictures and hold cells in white; COMPACT_IMAGE_AREA draws a window only
set platform $::env(FLOW_HOME)/platforms/asap7
set routed [info exists ::env(COMPACT_IMAGE_ROUTED)]

proc draw {output routed} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  if {$routed} {
    foreach layer {M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  } else {
    gui::set_display_controls "Misc/Regions" visible true
  }

  select -type Inst -name *u_link* -highlight 0
  select -type Inst -name u_crossbar* -highlight 1
  select -type Inst -name *u_repeater* -highlight 2
  select -type Inst -name u_watermark* -highlight 3
  foreach unit {u_config u_tap u_mbist u_core_reset u_ring_reset scan_lockup} {
    select -type Inst -name $unit* -highlight 4
  }
  select -type Inst -name input* -highlight 5
  select -type Inst -name output* -highlight 5
  select -type Inst -name hold* -highlight 7
  gui::clear_selections

  if {[info exists ::env(COMPACT_IMAGE_AREA)]} {
    save_image -area $::env(COMPACT_IMAGE_AREA) -resolution $::env(COMPACT_IMAGE_RESOLUTION) $output
  } else {
    gui::fit
    save_image -resolution 0.75 $output
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(CLUSTER_PARTITION_LEF)
read_def $::env(CLUSTER_LAYOUT)
gui::show "draw $::env(COMPACT_IMAGE) $routed" false
