set_thread_count $::env(ECO_THREADS)
set stages $::env(ECO_STAGES)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach corner {SS FF} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_${corner}_nldm_2{11120,20122,20123}.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# the router keeps release 1.0's wires and routes what the change touches
set_routing_layers -signal M2-M6 -clock M4-M6
remove_fillers
global_route -start_incremental

# registers by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set added {}
proc cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst == "NULL"} {
    error "eco: can't create $name"
  }
  lappend ::added $inst
  foreach {pin net} $connections {
    if {$net == "new"} {
      set net [odb::dbNet_create $::block ${name}_$pin]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  return $inst
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set buffer [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] != 1 || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    error "eco: $name has no single input buffer"
  }
  output [$buffer getInst]
}

# signals of release 1.0 that the change reads; a flop's QN is its complement
set request_n [pin_net [register u_config.u_transfer.request] QN]
set acknowledge_ring_n [pin_net [register u_config.u_transfer.u_acknowledge_sync.stage2] QN]
set loaded_ring_n [pin_net [register u_config.u_transfer.u_loaded_sync.stage2] QN]
set pending_n [pin_net [register u_config.u_transfer.pending] QN]
set request_core_n [pin_net [register u_config.u_transfer.u_request_sync.stage2] QN]
set acknowledge_n [pin_net [register u_config.u_transfer.acknowledge] QN]
set reg_write_n [pin_net [register u_config.u_node.reg_write] QN]
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [pin_net [register u_config.u_node.reg_address\[$bit\]] QN]
  set gray_ring_n($bit) [pin_net [register u_config.u_errors_sync.stage2\[$bit\]] QN]
}
set ring_rst_n [port_net ring_rst_n]
set rst_n [port_net rst_n]

# skip_error is the AND of the prefetch unit's skip check and its two comparisons
set skip_error [$block findNet _15115_]
set skip_driver [driver $skip_error]
set skip_check_n [pin_net [register u_prefetch.skip_check] QN]
set skip_inputs [lmap iterm [[$skip_driver getInst] getITerms] {
  if {[$iterm isInputSignal]} {[$iterm getNet] getName} else {continue}
}]
set check_inverter [driver [pin_net [$skip_driver getInst] C]]
if {![string match AND4* [[[$skip_driver getInst] getMaster] getName]]
    || [pin_net [$check_inverter getInst] A] != $skip_check_n} {
  error "eco: _15115_ is not the skip_error of release 1.0"
}

set scan_enable [pin_net [register u_config.u_errors_sync.stage2\[0\]] SE]

# clear write and transfer start, ring domain
set name u_config.eco1
set write [output [cell INVx1_ASAP7_75t_R ${name}_write [list A $reg_write_n Y new]]]
set low [output [cell AND4x1_ASAP7_75t_R ${name}_address_low \
  [list A $address_n(1) B $address_n(2) C $address_n(3) D $address_n(4) Y new]]]
set high [output [cell AND4x1_ASAP7_75t_R ${name}_address_high \
  [list A $address_n(5) B $address_n(6) C $address_n(7) D $write Y new]]]
set miss [output [cell NAND2x1_ASAP7_75t_R ${name}_address_miss [list A $low B $high Y new]]]
set clear_write [output [cell NOR2x1_ASAP7_75t_R ${name}_clear_write [list A $address_n(0) B $miss Y new]]]

set pending [output [cell INVx1_ASAP7_75t_R ${name}_pending [list A $pending_n Y new]]]
set start [output [cell OA211x2_ASAP7_75t_R ${name}_start \
  [list A1 $pending A2 $loaded_ring_n B $request_n C $acknowledge_ring_n Y new]]]
set start_n [output [cell INVx1_ASAP7_75t_R ${name}_start_n [list A $start Y new]]]

# a clear write starts a transfer as a RANGE write does
set pending_flop [register u_config.u_transfer.pending]
set pending_d [pin_net $pending_flop D]
set pending_or [cell OR2x2_ASAP7_75t_R ${name}_pending_d [list A $pending_d B $clear_write Y new]]
reconnect [$pending_flop findITerm D] [output $pending_or]

# new ring registers; D first, scan and clock later
set clear_pending [cell SDFHx1_ASAP7_75t_R {u_config.clear_pending$_SDFF_PP0_} {QN new}]
set clear_carried [cell SDFHx1_ASAP7_75t_R {u_config.clear_carried$_DFFE_PP_} {QN new}]
set clear_pending_n [output $clear_pending]
set clear_carried_n [output $clear_carried]

set kept [output [cell NOR2x1_ASAP7_75t_R ${name}_clear_kept [list A $clear_pending_n B $start Y new]]]
cell OA21x2_ASAP7_75t_R ${name}_clear_pending_d [list A1 $clear_write A2 $kept B $ring_rst_n Y new]
[$clear_pending findITerm D] connect [output [$block findInst ${name}_clear_pending_d]]

cell AOI22x1_ASAP7_75t_R ${name}_clear_carried_d \
  [list A1 $start A2 $clear_pending_n B1 $start_n B2 $clear_carried_n Y new]
[$clear_carried findITerm D] connect [output [$block findInst ${name}_clear_carried_d]]

# third stage of the count, and reads hidden while a clear or a core reset settles
set idle_or_free [output [cell AO21x1_ASAP7_75t_R ${name}_idle \
  [list A1 $request_n A2 $acknowledge_ring_n B $clear_carried_n Y new]]]
set shown_n [output [cell NAND2x1_ASAP7_75t_R ${name}_shown_n [list A $clear_pending_n B $idle_or_free Y new]]]
set hidden [output [cell OR2x2_ASAP7_75t_R ${name}_hidden [list A $loaded_ring_n B $shown_n Y new]]]

set held {}
for {set bit 0} {$bit < 8} {incr bit} {
  set old $gray_ring_n($bit)
  set loads {}
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] != "SI"} {
      lappend loads $iterm
    }
  }
  set gray [output [cell INVx1_ASAP7_75t_R ${name}_gray_$bit [list A $old Y new]]]
  set flop [cell SDFHx1_ASAP7_75t_R "u_config.errors_gray_held\\\[$bit\\\]\$_DFF_P_" [list D $gray QN new]]
  lappend held $flop
  set masked [output [cell OR2x2_ASAP7_75t_R ${name}_masked_$bit [list A [output $flop] B $hidden Y new]]]
  foreach iterm $loads {
    reconnect $iterm $masked
  }
}

# core domain: the count is cleared at the edge that loads a transfer carrying the clear
set carried [output [cell INVx1_ASAP7_75t_R ${name}_carried [list A $clear_carried_n Y new]]]
set no_load [output [cell NAND2x1_ASAP7_75t_R ${name}_no_load [list A $acknowledge_n B $carried Y new]]]
set clear_n [output [cell OR2x2_ASAP7_75t_R ${name}_clear_n [list A $request_core_n B $no_load Y new]]]

# the reset comes through an inverter of its own: straight from the port buffer, hold would miss by 2 ps
set rst [output [cell INVx1_ASAP7_75t_R ${name}_rst [list A $rst_n Y new]]]
set clear_run [output [cell NOR2x1_ASAP7_75t_R ${name}_clear_run [list A $clear_n B $rst Y new]]]
foreach register {errors errors_gray} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [register u_config.$register\[$bit\]]
    set old [pin_net $flop D]
    if {$bit == 0} {
      set gate [cell AO22x1_ASAP7_75t_R ${name}_${register}_$bit \
        [list A1 $old A2 $clear_n B1 $skip_error B2 $clear_run Y new]]
    } else {
      set gate [cell AND2x2_ASAP7_75t_R ${name}_${register}_$bit [list A $old B $clear_n Y new]]
    }
    reconnect [$flop findITerm D] [output $gate]
  }
}

# new registers: scan enable, nearest ring_clk leaf
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_ring_clk [$inst getName]]} {
    lappend leaves $inst
  }
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a new cell starts at the mean of the placed cells that it connects to, then legalization takes over
proc seed {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour != $inst && [$neighbour getPlacementStatus] != "NONE"} {
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}
set unplaced $added
for {set pass 0} {$pass < 6 && [llength $unplaced] > 0} {incr pass} {
  set unplaced [lmap inst $unplaced {if {[seed $inst]} continue else {set inst}}]
}
if {[llength $unplaced] > 0} {
  error "eco: no seed for [lmap inst $unplaced {$inst getName}]"
}

set new_flops [concat [list $clear_pending $clear_carried] $held]
foreach flop $new_flops {
  dict set registers [string map {\\ {}} [regsub {\$.*$} [$flop getName] {}]] $flop
}
foreach flop $new_flops {
  lassign [center $flop] x y
  set best ""
  foreach leaf $leaves {
    lassign [center $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best == "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  [$flop findITerm CLK] connect [output $nearest]
  [$flop findITerm SE] connect $scan_enable
  touch [output $nearest]
  touch $scan_enable
}

source $::env(ECO_SCAN_SCRIPT)

global_connect
write_db $stages/1_edit.odb
puts "eco: [llength $added] cells added, [dict size $touched] nets touched"

# release 1.0's cells are held where they are while the new ones are legalized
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
write_def $stages/2_place.def

# routing of the touched nets alone
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 -verbose 1 \
  -output_drc $stages/3_route_drc.rpt
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $stages/3_route.odb

set file [open $stages/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $stages/added_cells.txt w]
foreach inst $added {
  puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
