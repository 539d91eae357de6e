# Hold ECO on the routed compact top: one delay cell ahead of each listed pin, legalized
# with every other cell held, and only the touched nets routed again. OpenROAD commands.
#
# ECO_HOLD_CELLS holds pairs of load pin and delay cell, e.g. "u_part7/srch_req_valid HB1xp67_ASAP7_75t_R".
# The added cells and the touched nets are written beside the stages' databases.
set_thread_count $::env(ECO_THREADS)
set stages $::env(ECO_STAGES)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach corner {SS FF} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_${corner}_nldm_2{11120,20122,20123}.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(ECO_PARTITION_LIB)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# the router keeps the routed top's wires and routes what the change touches
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
remove_fillers
global_route -start_incremental

set pairs $::env(ECO_HOLD_CELLS)
if {[llength $pairs] == 0 || [llength $pairs] % 2 != 0} {
  error "eco: ECO_HOLD_CELLS must list pairs of load pin and cell, not '$pairs'"
}

set touched [dict create]
set added {}
set index 0
foreach {pin_name master} $pairs {
  set iterm [$block findITerm $pin_name]
  if {$iterm == "NULL"} {
    error "eco: no pin $pin_name in the start database"
  }
  if {![$iterm isInputSignal]} {
    error "eco: $pin_name is not an input"
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    error "eco: $pin_name is unconnected"
  }
  dict set touched [$net getName] $net
  set name eco_hold_$index
  insert_buffer -buffer_cell $master -load_pins [list $pin_name] -buffer_name $name -net_name ${name}_net
  # the new cell now drives the pin; the tool may have appended a number to its name
  set inst [[[$block findITerm $pin_name] getNet] getFirstOutput]
  if {$inst == "NULL" || ![string match ${name}* [[$inst getInst] getName]]} {
    error "eco: no cell $name inserted before $pin_name"
  }
  set inst [$inst getInst]
  lappend added $inst
  foreach other [$inst getITerms] {
    if {[$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL"} {
      dict set touched [[$other getNet] getName] [$other getNet]
    }
  }
  incr index
}

global_connect
write_db $stages/1_edit.odb
puts "eco: [llength $added] cells added, [dict size $touched] nets touched"

# the routed top's cells are held where they are while the new ones are legalized
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
detailed_placement -max_displacement {40 10}
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
check_placement
write_db $stages/2_place.odb

# routing of the touched nets alone
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1] -droute_end_iter 64 -verbose 1 \
  -output_drc $stages/3_route_drc.rpt
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $stages/3_route.odb
write_def $stages/3_route.def
write_verilog $stages/3_route.v

set file [open $stages/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $stages/added_cells.txt w]
foreach inst $added {
  puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
