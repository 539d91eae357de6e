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

# The partitions' registers against the top's. Flat timing counts the port
# budgets from the mean arrival of all the cluster's registers, 84% of them
# inside the partitions; the builder, balancing each partition's clock pin by
# its view, left their registers 22 ps before the top's at FF and 31 ps at SS
# on the extracted routes (c24), so the flat mean came 18 ps early and the link
# inputs missed hold there by 13 ps. A buffer (two where one is too short) is
# put ahead of each partition's clock pin, sized so that at the fast corner,
# where hold is judged, its registers come just after the top's. A partition's
# registers arrive at its pin's arrival plus their own mean insertion, which
# the partition's clock report gives at each corner without derates; here the
# estimates carry the constraints' derates (0.95 early, 1.05 late). The
# estimate at this stage read the fast-corner gap 6 ps smaller than the
# extracted routes did (c24: 15.6 against 22 ps), so the aim is 6 ps later.
proc partition_insertion {corner} {
  foreach path $::env(CLUSTER_PARTITION_CLOCKS) {
    set stream [open $path]
    while {[gets $stream line] >= 0} {
      if {[regexp "^$corner clk registers \\d+ \\S+ (\\S+) " $line -> mean]} {
        close $stream
        return $mean
      }
    }
    close $stream
  }
  error "no $corner mean register insertion in $::env(CLUSTER_PARTITION_CLOCKS)"
}
proc top_register_means {} {
  set late {}
  set early {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}
set insertion_slow [expr {1.05 * [partition_insertion slow]}]
set insertion_fast [expr {0.95 * [partition_insertion fast]}]
set balance_aim 6.0
lassign [top_register_means] top_slow top_fast
set block [ord::get_db_block]
set stage_masters {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
  BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
foreach pin [get_pins u_part*/clk] {
  set name [get_full_name $pin]
  set start_fast [get_property $pin arrival_min_rise]
  set start_slow [get_property $pin arrival_max_rise]
  set gap [expr {$top_fast - $start_fast - $insertion_fast + $balance_aim}]
  set stages {}
  # each stage goes between the last one and the pin, and takes the master
  # whose added delay comes nearest the gap; a second stage only if the first
  # falls short by more than half the shortest stage
  while {[llength $stages] < 2 && $gap - [expr {[get_property $pin arrival_min_rise] - $start_fast}] > 5.0} {
    set location [[$block findITerm $name] getAvgXY]
    set inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
      -buffer_name [string map {/ _} $name]_balance]
    set inst_name [get_full_name $inst]
    set best {}
    foreach master $stage_masters {
      replace_cell $inst_name $master
      estimate_parasitics -placement
      set miss [expr {abs($gap - ([get_property $pin arrival_min_rise] - $start_fast))}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    replace_cell $inst_name [lindex $best 0]
    estimate_parasitics -placement
    lappend stages "$inst_name [lindex $best 0]"
  }
  puts [format "clock balance: %s gap %.1f ps at FF, added %.1f ps at FF and %.1f ps at SS by %s" $name $gap \
    [expr {[get_property $pin arrival_min_rise] - $start_fast}] [expr {[get_property $pin arrival_max_rise] - $start_slow}] \
    [expr {[llength $stages] ? [join $stages ", "] : "none"}]]
  puts [format "clock balance: %s registers at %.1f ps (SS) and %.1f ps (FF), the top's at %.1f and %.1f" $name \
    [expr {[get_property $pin arrival_max_rise] + $insertion_slow}] [expr {[get_property $pin arrival_min_rise] + $insertion_fast}] \
    $top_slow $top_fast]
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
