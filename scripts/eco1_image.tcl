set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ECO_LAYOUT)

# the added cells, marked over the placed cells, banks and pins
set names {}
set file [open $::env(ECO_ADDED)]
foreach line [split [read $file] "\n"] {
  if {$line != ""} {
    lappend names [lindex [split $line " "] 0]
  }
}
close $file
set block [ord::get_db_block]
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst == "NULL"} {
    error "eco image: no cell $name"
  }
  select -type Inst -name [$inst getName] -highlight 1
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}

set options {}
foreach control {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$control false]
}
foreach control {Pref {Non Pref}} {
  lappend options -display_option [list Tracks/$control false]
}
# close-up of the change, 4 um beyond its cells
set margin [ord::microns_to_dbu 4.0]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]
save_image -width 640 -area $area {*}$options $::env(ECO_IMAGE_DETAIL)

# the whole partition
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -width 640 -area $area {*}$options $::env(ECO_IMAGE)
