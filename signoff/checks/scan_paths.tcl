# The proof behind the scan ports' multicycle paths (doc/timing.rst, Scan ports at speed).
#
# In the modes that run the core clock at 1 GHz, scan_en is held at 0 by case analysis, and the constraints give
# paths from scan_in and to scan_out, and at the top paths into each partition's scan_in, the ten cycles of a
# 100 MHz shift. That is true when:
#   - every register that scan_in or a partition's scan_in reaches takes it only through a scan input whose scan
#     enable is 0 in the mode, lockup latches passed through, so that no register of the function captures scan
#     data; and
#   - every scan_out bit is driven by one chain end through buffers and inverters alone, so that the port
#     carries scan data only, which the tester strobes in shift mode alone (doc/interface.rst).
# The script walks the final netlist under the mode's constraints and prints one CHECK line.

set check $::env(SCAN_CHECK)

proc need {path} {
  if {![file isfile $path]} {
    puts "CHECK $::check FAIL cannot run: missing $path"
    exit 1
  }
  return $path
}

set libraries [lmap path $::env(SCAN_LIBERTY) {need $path}]
set netlists [lmap path $::env(SCAN_NETLISTS) {need $path}]
set sdc [need $::env(SCAN_SDC)]
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)
read_sdc $sdc

set faults {}
proc fault {text} {
  lappend ::faults $text
  if {[llength $::faults] <= 10} {
    puts "FAULT $text"
  }
}

proc lib_cell_name {instance} {
  return [get_property $instance ref_name]
}

# scan_in: walk the endpoints, through lockup latches
set scan_inputs [get_ports scan_in*]
if {[llength $scan_inputs] == 0} {
  puts "CHECK $check FAIL cannot run: no scan_in port"
  exit 1
}
# at the top, each partition's scan_in is walked too: its multicycle path at speed rests on the same rule
set partition_entries [get_pins -quiet u_part*/scan_in*]
set frontier [concat $scan_inputs $partition_entries]
set seen [dict create]
set scan_inputs_reached 0
set latches 0
while {[llength $frontier]} {
  set next {}
  foreach start $frontier {
    foreach endpoint [get_fanout -from $start -flat -endpoints_only] {
      set name [get_full_name $endpoint]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $endpoint is_port]} {
        fault "$name: scan data reaches an output port"
        continue
      }
      set instance [get_cells -of_objects $endpoint]
      set cell [lib_cell_name $instance]
      set pin [get_property $endpoint lib_pin_name]
      if {[string match DLL* $cell] && $pin eq "D"} {
        incr latches
        lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        set enable [get_pins -of_objects $instance -filter "lib_pin_name == SE"]
        set value [sta::pin_sim_logic_value $enable]
        if {$value ne "0"} {
          fault "$name: scan enable [get_full_name $enable] is '$value', not 0"
        } else {
          incr scan_inputs_reached
        }
      } else {
        fault "$name: scan data reaches pin $pin of $cell"
      }
    }
  }
  set frontier $next
}

# scan_out: one chain end through buffers and inverters
set scan_outputs [get_ports scan_out*]
foreach port $scan_outputs {
  set name [get_full_name $port]
  set starts [get_fanin -to $port -flat -startpoints_only]
  if {[llength $starts] != 1} {
    fault "$name: [llength $starts] start points"
    continue
  }
  foreach instance [get_fanin -to $port -flat -only_cells] {
    set cell [lib_cell_name $instance]
    # the design and its hierarchical instances are no cells of the path
    if {[llength [get_lib_cells -quiet */$cell]] == 0} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $cell] && ![string match SDF* $cell] && ![string match DLL* $cell]} {
      fault "$name: passes [get_full_name $instance] ($cell)"
    }
  }
}

set summary "[llength $scan_inputs] scan inputs and [llength $partition_entries] partition scan entries reach $scan_inputs_reached scan flops and $latches lockup latches, [llength $scan_outputs] scan outputs"
if {$scan_inputs_reached == 0 || [llength $scan_outputs] == 0} {
  puts "CHECK $check FAIL no scan path found: $summary"
} elseif {[llength $faults]} {
  puts "CHECK $check FAIL [llength $faults] faults, first: [lindex $faults 0]; $summary"
} else {
  puts "CHECK $check PASS $summary, all with scan enable at 0 and outputs from chain ends alone"
}
