set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check flat_${mode}_$corner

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

# slack in ns, whatever the library's time unit
set scale [expr {[sta::unit_scale time] / 1e-9}]
set setup [expr {[worst_slack -max] * $scale}]
set hold [expr {[worst_slack -min] * $scale}]
if {![info exists unannotated]} {
  puts "CHECK $check FAIL cannot run: the parasitic annotation report was not read"
} elseif {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "CHECK $check FAIL no constrained path (setup [format %.3g $setup], hold [format %.3g $hold] ns)"
} else {
  set verdict [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
  puts [format "CHECK %s %s setup %.3f ns, hold %.3f ns, %d drivers without parasitics" \
    $check $verdict $setup $hold $unannotated]
}
