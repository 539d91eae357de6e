# clocks propagate from here on, and the port delays follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC_FILE)
estimate_parasitics -placement

# partitions' clock pins against the top's registers
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "clock tree: [llength $arrivals] registers at [format %.1f $mean] ps on average"
foreach pin [get_pins u_part*/clk] {
  puts "clock tree: [get_full_name $pin] at [format %.1f [get_property $pin arrival_max_rise]] ps"
}

# Port paths are timed from the registers' mean arrival with 5% derates and no
# common clock path, so on a tree of some 800 ps at the slow corner they miss
# hold by 40 to 140 ps. A port buffer that lacks hold is first swapped for a
# delay cell, which costs no cell of its own, as long as setup keeps 30 ps.
proc delay_port_buffer {inst pin} {
  set swaps 0
  foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    if {[get_property $pin slack_min] >= 0} {
      break
    }
    set previous [get_property [get_cells $inst] ref_name]
    replace_cell $inst $master
    if {[get_property $pin slack_max] < 30} {
      replace_cell $inst $previous
      break
    }
    incr swaps
  }
  return $swaps
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set delayed 0
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [get_cells -of_objects $loads]
  if {![string match BUF* [get_property $inst ref_name]]} {
    continue
  }
  if {[delay_port_buffer [get_full_name $inst] [get_pins -of_objects $inst -filter "direction == output"]]} {
    incr delayed
  }
}
foreach port [get_ports -filter "direction == output"] {
  set drivers [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [get_cells -of_objects $drivers]
  if {[string match BUF* [get_property $inst ref_name]] && [delay_port_buffer [get_full_name $inst] $drivers]} {
    incr delayed
  }
}
puts "port buffers: $delayed swapped for delay cells"

repair_timing_helper
detailed_placement
check_placement -verbose
