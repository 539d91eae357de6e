# ECO on a routed top: an input port's valid is gated by the reset pin's net of the gate that drives the
# port's ready, so that the logic behind the port takes a transfer only where the port takes it. For each
# entry of ECO_GATES (valid port, ready port, reset port, name) one AND gate behind the valid's input
# buffer, legalized with every other cell held, and only the touched nets routed again. OpenROAD commands.
set_thread_count $::env(ECO_THREADS)
set stages $::env(ECO_STAGES)
set gates $::env(ECO_GATES)
if {[llength $gates] == 0 || [llength $gates] % 4 != 0} {
  error "eco: ECO_GATES must hold valid port, ready port, reset port and name for each gate"
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set db [ord::get_db]
remove_fillers
global_route -start_incremental

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port == "NULL"} {
    error "eco: no port $name"
  }
  return [$port getNet]
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the gate that drives an output port through its buffers
proc port_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      error "eco: net [$net getName] has no driver"
    }
    if {![is_repeater [$driver getInst]]} {
      return [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: more than 16 buffers ahead of [$net getName]"
}

# whether a net is fed from the port through buffers alone
proc fed_from {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net == $port} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set touched [dict create]
set added {}
foreach {valid_port ready_port reset_port name} $gates {
  # the port's gate takes the reset pin and the ready of the logic behind the port
  set ready_gate [port_driver [port_net $ready_port]]
  set reset_net ""
  foreach pin [signal_inputs $ready_gate] {
    if {[fed_from [$pin getNet] [port_net $reset_port]]} {
      set reset_net [$pin getNet]
    }
  }
  if {$reset_net eq "" || [llength [signal_inputs $ready_gate]] != 2} {
    error "eco: [$ready_gate getName] does not gate $ready_port with $reset_port"
  }

  # the gate takes over every load of the port's input buffer, in the low threshold and sized by fanout,
  # since a valid's path from its port can be among the top's longest; the port keeps its buffer
  set valid [port_net $valid_port]
  set input_buffer [lindex [$valid getITerms] 0]
  if {[llength [$valid getITerms]] != 1 || ![is_repeater [$input_buffer getInst]]} {
    error "eco: $valid_port has no input buffer of its own"
  }
  set buffered [$input_buffer getInst]
  set valid [[$buffered findITerm Y] getNet]
  set loads {}
  foreach iterm [$valid getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set size [expr {[llength $loads] == 1 ? 2 : ([llength $loads] <= 3 ? 4 : 6)}]
  set gate [odb::dbInst_create $block [$db findMaster AND2x${size}_ASAP7_75t_L] $name]
  set location [$buffered getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  lappend added $gate
  set gated [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  [$gate findITerm A] connect $valid
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $gated
  foreach net [list $valid $reset_net $gated] {
    dict set touched [$net getName] $net
  }
  puts "eco: [$gate getName] on [$valid getName] and [$reset_net getName], behind [$buffered getName],\
    [llength $loads] loads, AND2x$size; $ready_port gate [$ready_gate getName]"
}
global_connect
write_db $stages/1_edit.odb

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
