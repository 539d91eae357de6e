set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check flat_${mode}_$corner

# hold floor in ps, 0 for none
set hold_floor ""
if {[info exists ::env(FLAT_HOLD_MIN_PS)]} {
  set hold_floor $::env(FLAT_HOLD_MIN_PS)
}
if {![regexp {^\+?(\d+\.?\d*|\.\d+)$} $hold_floor]} {
  puts "CHECK $check FAIL cannot run: the hold floor FLAT_HOLD_MIN_PS is '$hold_floor', not a number of ps, 0 or more"
  exit 1
}
set hold_floor [scan [string trimleft $hold_floor +] %f]

# every file is looked for before the first read, so that a missing one fails the check by name
proc need {path} {
  if {![file isfile $path]} {
    puts "CHECK $::check FAIL cannot run: missing $path"
    exit 1
  }
  return $path
}

set libraries [lmap path $::env(FLAT_LIBERTY) {need $path}]
set lefs [lmap path $::env(FLAT_LEFS) {need $path}]
set top_netlist [need $::env(FLAT_TOP_NETLIST)]
set partition_netlist [need $::env(FLAT_PARTITION_NETLIST)]
set top_spef [need $::env(FLAT_TOP_SPEF)]
set partition_spef [need $::env(FLAT_PARTITION_SPEF)]
set sdc [need $::env(FLAT_SDC)]

# a layout tool links against LEF views and keeps the partitions as modules only when told, the plain timer
# needs Liberty alone
set layout_tool [expr {[info commands read_lef] ne ""}]
if {$layout_tool} {
  foreach lef $lefs {
    read_lef $lef
  }
}
foreach library $libraries {
  read_liberty $library
}

# each level's final netlist, flattened under the top
read_verilog $partition_netlist
read_verilog $top_netlist
if {$layout_tool} {
  link_design -hier rsi_cluster
} else {
  link_design rsi_cluster
}

# the top's own nets, then each partition instance's
proc spef_divider {path} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  return $divider
}

set_hierarchy_separator [spef_divider $top_spef]
read_spef $top_spef
foreach instance $::env(FLAT_PARTITIONS) {
  set_hierarchy_separator [spef_divider $partition_spef]
  read_spef -path $instance $partition_spef
}
set_hierarchy_separator /

# the layout's clock trees are built: port budgets then count from the registers' mean clock arrival, as at
# sign-off, and every clock is propagated; the mean is over all registers of the flat netlist, partitions' too
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# the SRAM has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
# a driver whose net has no load (a full adder's unused carry) has no parasitics to annotate: listed, not counted
if {[regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $annotation -> found names]} {
  set unannotated 0
  foreach name $names {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] == 1} {
      puts "NOTE $name drives no load"
    } else {
      incr unannotated
    }
  }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# slacks of path ends are in seconds, report text in the library's time unit
set text_to_ps [expr {[sta::unit_scale time] / 1e-12}]
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# A latch that borrows has zero slack by definition, so setup is judged in three parts: paths that end at flops,
# macros and ports, paths that end at latches with their borrow, and paths from latches, which carry the
# borrowed time on. Each group's worst end that is not a latch comes after two ends at most for each latch.
set latch_data [all_registers -level_sensitive -data_pins]
set latch_outputs [all_registers -level_sensitive -output_pins]
set latch_count [llength [all_registers -level_sensitive]]

set setup_flops ""
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count [expr {2 * [llength $latch_data] + 1}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![$end is_latch_check] && ($setup_flops eq "" || [ps [$end slack]] < $setup_flops)} {
    set setup_flops [ps [$end slack]]
    set worst_flop_end $end
  }
}
if {[info exists worst_flop_end]} {
  puts "Worst path to a flop, macro or port"
  sta::report_path_end $worst_flop_end
}

set setup_latches ""
set borrow ""
set borrow_unread 0
if {$latch_count > 0} {
  foreach end [find_timing_paths -path_delay max -to $latch_data -sort_by_slack \
      -group_path_count [llength $latch_data] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {$setup_latches eq "" || [ps [$end slack]] < $setup_latches} {
      set setup_latches [ps [$end slack]]
    }
    sta::redirect_string_begin
    sta::report_path_end $end
    set report [sta::redirect_string_end]
    if {[regexp {max time borrow\s+(-?[\d.]+)\s+(?:-+\s+)?actual time borrow\s+(-?[\d.]+)} $report -> most taken]} {
      if {$borrow eq "" || $taken * $text_to_ps > $borrow} {
        set borrow [expr {$taken * $text_to_ps}]
        set borrow_limit [expr {$most * $text_to_ps}]
        set borrow_report $report
      }
    } elseif {[$end is_latch_check]} {
      incr borrow_unread
    }
  }
}
if {[info exists borrow_report]} {
  puts "Latch end with the largest borrow"
  puts $borrow_report
}

set setup_from_latches ""
if {$latch_count > 0} {
  set ends [find_timing_paths -path_delay max -through $latch_outputs -sort_by_slack]
  if {[llength $ends] > 0} {
    set setup_from_latches [ps [[lindex $ends 0] slack]]
    puts "Worst path from a latch"
    report_checks -path_delay max -through $latch_outputs -format full_clock_expanded -digits 1
  }
}

set hold [expr {[worst_slack -min] * $text_to_ps}]

# figures in ps, with -0.0 shown as 0.0
proc figure {value} {
  return [format %+.1f [expr {$value + 0.0}]]
}

if {![info exists unannotated]} {
  puts "CHECK $check FAIL cannot run: the parasitic annotation report was not read"
} elseif {$setup_flops eq "" || abs($hold) > 1e9} {
  puts "CHECK $check FAIL no constrained path to a flop, macro or port"
} elseif {$latch_count > 0 && ($setup_latches eq "" || $borrow eq "" || $setup_from_latches eq "" || $borrow_unread > 0)} {
  puts "CHECK $check FAIL cannot judge the $latch_count latches: no constrained path into or out of them,\
    or $borrow_unread latch ends without a borrow report"
} else {
  set failed [expr {$setup_flops < 0 || $hold < $hold_floor || $unannotated > 0}]
  set figures "setup [figure $setup_flops] ps at flops, macros and ports"
  if {$latch_count > 0} {
    set failed [expr {$failed || $setup_latches < 0 || $setup_from_latches < 0}]
    append figures ", [figure $setup_from_latches] ps from latches,\
      [figure $setup_latches] ps at latches borrowing up to [format %.1f $borrow] of [format %.1f $borrow_limit] ps\
      ($latch_count latches)"
  } else {
    append figures ", no latch"
  }
  set hold_figure "[figure $hold] ps"
  if {$hold_floor > 0} {
    append hold_figure " (floor [figure $hold_floor] ps)"
  }
  puts [format "CHECK %s %s %s, hold %s, %d drivers without parasitics" $check \
    [expr {$failed ? "FAIL" : "PASS"}] $figures $hold_figure $unannotated]
}

# In shift the tester pulses clk, ring_clk and tck together, so each partition's scan entry is timed for hold
# against the register that feeds it, whatever its clock, with the crossing exceptions taken back. The entry
# must be fed by a clk register, whose hop the sign-off timing then covers.
if {$mode eq "shift"} {
  set entry_check flat_scan_entries_$corner
  set entries {}
  foreach instance $::env(FLAT_PARTITIONS) {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend entries {*}[get_pins -quiet $instance/scan_lockup_${chain}_0/D]
    }
  }
  set expected [expr {4 * [llength $::env(FLAT_PARTITIONS)]}]
  if {[llength $entries] != $expected} {
    puts "CHECK $entry_check FAIL cannot run: [llength $entries] of $expected partition scan entries found"
    exit 1
  }
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        unset_path_exceptions -hold -from $from -to $to
      }
    }
  }
  set worst ""
  set foreign {}
  foreach end [find_timing_paths -path_delay min -to $entries -group_path_count $expected -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    sta::redirect_string_begin
    sta::report_path_end $end
    set report [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)[^\n]*\n?[^\n]*clocked by (\S+)\)} $report -> start launch]} {
      puts $report
      puts "CHECK $entry_check FAIL cannot run: no launching clock read from the path to [get_full_name [$end pin]]"
      exit 1
    }
    if {$launch ne "clk"} {
      lappend foreign "$start ($launch)"
    }
    if {$worst eq "" || [ps [$end slack]] < $worst} {
      set worst [ps [$end slack]]
      set worst_report $report
    }
  }
  if {$worst eq ""} {
    puts "CHECK $entry_check FAIL cannot run: no timed path to the partition scan entries"
    exit 1
  }
  puts "Partition scan entry with the least hold"
  puts $worst_report
  set failed [expr {$worst < $hold_floor || [llength $foreign] > 0}]
  puts [format "CHECK %s %s hold %s ps at %d partition scan entries, %d fed from another clock than clk%s" \
    $entry_check [expr {$failed ? "FAIL" : "PASS"}] [figure $worst] $expected [llength $foreign] \
    [expr {[llength $foreign] ? ": [join [lrange $foreign 0 4] {, }]" : ""}]]
}
