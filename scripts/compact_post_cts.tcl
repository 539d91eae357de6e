# Earlier branch to the link registers. The link entries sit behind their
# clock gates and a gated subtree of their own, about 60 ps after the top's
# mean arrival at FF, while the row_ inputs are timed from that mean, so their
# hold was bought with delay cells at the strip's centre. Each entry's clock
# gate is taken one level up the tree, and a buffer between the two is sized
# so that the gate comes COMPACT_LINK_ADVANCE ps earlier at FF; setup of the
# row_ inputs pays for it at SS.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set advance $::env(COMPACT_LINK_ADVANCE)
set trim_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set gates [lmap inst [$block getInsts] {
  if {![regexp {^g_link\[\d+\]\.u_link\.g_entry\[\d+\]\.u_clock_gate\.u_icg$} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set inst
}]
if {$advance <= 0} {
  set gates {}
  puts "link branch: none"
} elseif {[llength $gates] != 16} {
  utl::error FLW 71 "[llength $gates] link clock gates, 16 expected"
}

foreach gate $gates {
  set iterm [$gate findITerm CLK]
  set pin [get_pins [$gate getName]/CLK]
  set start_fast [get_property $pin arrival_min_rise]
  set start_slow [get_property $pin arrival_max_rise]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 73 "[$gate getName] is not clocked by a buffer"
  }
  set parent {}
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  if {$parent eq ""} {
    utl::error FLW 72 "no clock net above [$gate getName]"
  }
  $iterm disconnect
  $iterm connect $parent
  estimate_parasitics -placement
  set trim "none"
  if {$start_fast - [get_property $pin arrival_min_rise] > $advance + 2.0} {
    set location [$iterm getAvgXY]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
      -buffer_name [string map {\\ {} . _ [ _ ] _} [$gate getName]]_branch]
    set buffer_name [get_full_name $buffer]
    set best {}
    foreach master $trim_masters {
      replace_cell $buffer_name $master
      estimate_parasitics -placement
      set miss [expr {abs($advance - ($start_fast - [get_property $pin arrival_min_rise]))}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    replace_cell $buffer_name [lindex $best 0]
    estimate_parasitics -placement
    set trim "$buffer_name [lindex $best 0]"
  }
  puts [format "link branch: %s %.1f ps earlier at FF and %.1f ps at SS, trimmed by %s" [$gate getName] \
    [expr {$start_fast - [get_property $pin arrival_min_rise]}] \
    [expr {$start_slow - [get_property $pin arrival_max_rise]}] $trim]
}

source [file join [file dirname [info script]] cluster_post_cts.tcl]
