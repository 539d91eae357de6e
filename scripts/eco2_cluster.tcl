# ECO on the routed compact top: the watermark table cleared only while both resets are in force, and every
# top scan segment ending on a clk register. New cells are legalized with every other cell held, and only the
# nets that the change touches are routed again. OpenROAD commands.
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
set db [ord::get_db]

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
remove_fillers
global_route -start_incremental

set added {}
set touched [dict create]

proc touch {net} {
  if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc add_cell {master name location} {
  set cell [$::db findMaster $master]
  if {$cell == "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the pin to move so that $pin is fed from another net: on the buffer run from $from to $pin, the input
# nearest $from that feeds nothing but that run, so that no other load of a shared buffer moves with it
proc entry_pin {pin from} {
  set cut $pin
  set alone 1
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net == $from} {
      return $cut
    }
    set driver [driver_of $net]
    if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
      error "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] is not reached from net [$from getName]"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set pin [[$driver getInst] findITerm A]
    if {$alone && $loads == 1} {
      set cut $pin
    } else {
      set alone 0
    }
  }
  error "eco: more than 32 buffers ahead of [[$pin getInst] getName]"
}

# connects $pin to $net, through a buffer every 25 um of the straight distance from the net's driver, since
# the routes in the north strip detour and an unbuffered long wire misses the slew limit
set link_cell BUFx4_ASAP7_75t_R
set link_step [expr {25 * [$block getDbUnitsPerMicron]}]

proc link {net pin name} {
  lassign [$pin getAvgXY] found x y
  lassign [center [[driver_of $net] getInst]] dx dy
  set steps [expr {(abs($x - $dx) + abs($y - $dy)) / $::link_step}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set location [list [expr {int($dx + ($x - $dx) * $fraction)}] [expr {int($dy + ($y - $dy) * $fraction)}]]
    set buffer [add_cell $::link_cell ${name}_$step $location]
    attach $buffer A $net
    set net [new_net ${name}_${step}_y]
    attach $buffer Y $net
  }
  attach [$pin getInst] [[$pin getMTerm] getName] $net
  if {$steps > 0} {
    puts "eco: $name, [expr {double(abs($x - $dx) + abs($y - $dy)) / [[ord::get_db_block] getDbUnitsPerMicron]}] um to [[$pin getInst] getName], $steps buffers"
  }
  return $steps
}

## the chain list

# the chain list of the start layout: per chain its elements in order
set chains [dict create]
set headers [dict create]
set stream [open $::env(ECO_START_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set headers $chain $line
    dict set chains $chain {}
  } elseif {[regexp {^\s+(flop|lockup|partition) (\S+) (\S+)} $line -> kind name domain]} {
    dict lappend chains $chain [list $kind $name $domain]
  } elseif {[string trim $line] ne ""} {
    error "eco: unread chain list line '$line'"
  }
}
close $stream

# registers of each clock, from the chain list
set domains [dict create]
dict for {chain elements} $chains {
  foreach element $elements {
    lassign $element kind name domain
    if {$kind eq "flop"} {
      dict lappend domains $domain $name
    }
  }
}

# the register of $domain nearest $inst whose leaf is a buffer of the ungated tree, not a delay cell, so that
# a new cell beside it adds little to the leaf's delay and sees a sharp edge; $inst itself if there is none
proc leaf_register {domain inst} {
  set best ""
  foreach name [dict get $::domains $domain] {
    set other [find_inst $name]
    set net [[$other findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver == "NULL" || [string match HB* [[[$driver getInst] getMaster] getName]] || \
        ![string match *_$domain [$net getName]]} {
      continue
    }
    set gap [distance $other $inst]
    if {$best eq "" || $gap < $gap_best} {
      set best $other
      set gap_best $gap
    }
  }
  if {$best eq ""} {
    return $inst
  }
  return $best
}

## watermark table: cleared while the core reset and the ring reset, synchronized to clk, are both in force

# the gates that take the core reset into one picture's entry and owner, found from the core reset's pipeline
# through buffers and inverters, with the polarity at which they take it
proc reset_loads {net polarity depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && $depth < 16} {
      lappend loads {*}[reset_loads [[$inst findITerm Y] getNet] $polarity [expr {$depth + 1}]]
    } elseif {[regexp {^INV} $master] && $depth < 16} {
      lappend loads {*}[reset_loads [[$inst findITerm Y] getNet] [expr {!$polarity}] [expr {$depth + 1}]]
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  return $loads
}

# registers in the fanout of a gate, through logic only
proc fanout_registers {inst} {
  set registers [dict create]
  set seen [dict create]
  set front [list $inst]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set other [$load getInst]
          if {[[$other getMaster] isSequential] || [[$other getMaster] getType] == "BLOCK"} {
            dict set registers [$other getName] 1
          } elseif {![dict exists $seen [$other getName]]} {
            dict set seen [$other getName] 1
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $registers]
}

set core_reset [find_inst {u_core_reset.pipeline[0][8]$_DFF_P_}]
set core_active [[$core_reset findITerm QN] getNet]
set table_gates {}
set pictures [dict create]
foreach load [reset_loads $core_active 1 0] {
  lassign $load iterm polarity
  set registers [fanout_registers [$iterm getInst]]
  set picture ""
  set only_table [expr {[llength $registers] > 0}]
  foreach register $registers {
    if {[regexp {^u_watermark\.(?:entry|owner)\\?\[(\d+)\\?\]} $register -> index]} {
      if {$picture ne "" && $picture ne $index} {
        set only_table 0
      }
      set picture $index
    } else {
      set only_table 0
    }
  }
  if {$only_table} {
    lappend table_gates [list $iterm $polarity]
    dict set pictures $picture 1
  }
}
if {[llength $table_gates] != 16 || [dict size $pictures] != 16} {
  error "eco: [llength $table_gates] gates for [dict size $pictures] pictures take the core reset into the table, not 16"
}

# the synchronizer and pipeline stage of rsi_reset_sync, beside the core reset's own near the table, on its
# clock leaf and scan enable
set neighbour [find_inst {u_core_reset.u_sync.stage1$_DFF_P_}]
set near [center $neighbour]
set clock_leaf [[$neighbour findITerm CLK] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
set ring_pin [[[find_inst {u_ring_reset.u_sync.stage1$_DFF_P_}] findITerm D] getNet]

# test_mode from the net of its buffer tree whose driver is nearest
set tree [list [[$block findBTerm test_mode] getNet]]
set best ""
for {set index 0} {$index < [llength $tree]} {incr index} {
  set net [lindex $tree $index]
  set driver [driver_of $net]
  if {$driver != "NULL"} {
    set gap [distance [$driver getInst] $neighbour]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set test_mode $net
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      lappend tree [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set stage1 [add_cell SDFHx1_ASAP7_75t_R {u_table_reset.u_sync.stage1$_DFF_P_} $near]
set stage2 [add_cell SDFHx1_ASAP7_75t_R {u_table_reset.u_sync.stage2$_DFF_P_} $near]
set pipeline [add_cell SDFHx1_ASAP7_75t_R {u_table_reset.pipeline\[0\]$_DFF_P_} $near]
set stage1_inverter [add_cell INVx1_ASAP7_75t_R eco_table_stage1_inverter $near]
set stage2_inverter [add_cell INVx1_ASAP7_75t_R eco_table_stage2_inverter $near]
set mode_inverter [add_cell INVx1_ASAP7_75t_R eco_table_mode_inverter $near]
set select [add_cell AO22x1_ASAP7_75t_R eco_table_select $near]
foreach register [list $stage1 $stage2 $pipeline] {
  attach $register CLK $clock_leaf
  attach $register SE $scan_enable
}
link $ring_pin [$stage1 findITerm D] eco_table_ring_pin
set ring_pin [[$stage1 findITerm D] getNet]
set stage1_q [new_net eco_table_stage1_qn]
attach $stage1 QN $stage1_q
attach $stage1_inverter A $stage1_q
set stage2_d [new_net eco_table_stage2_d]
attach $stage1_inverter Y $stage2_d
attach $stage2 D $stage2_d
set stage2_q [new_net eco_table_stage2_qn]
attach $stage2 QN $stage2_q
attach $stage2_inverter A $stage2_q
set synchronized [new_net eco_table_synchronized]
attach $stage2_inverter Y $synchronized

# test mode takes the reset from the pin
set mode_low [new_net eco_table_mode_low]
attach $mode_inverter A $test_mode
attach $mode_inverter Y $mode_low
attach $select A1 $test_mode
attach $select A2 $ring_pin
attach $select B1 $mode_low
attach $select B2 $synchronized
set selected [new_net eco_table_selected]
attach $select Y $selected
attach $pipeline D $selected
set ring_active [new_net eco_table_ring_active]
attach $pipeline QN $ring_active

# both resets in force, in either polarity, at the centre of the table's gates
set x 0
set y 0
foreach gate $table_gates {
  lassign [center [[lindex $gate 0] getInst]] gx gy
  incr x $gx
  incr y $gy
}
set middle [list [expr {$x / 16}] [expr {$y / 16}]]
set both [add_cell AND2x4_ASAP7_75t_R eco_table_clear $middle]
set both_low [add_cell NAND2x2_ASAP7_75t_R eco_table_clear_n $middle]
set clear [new_net eco_table_clear_net]
set clear_n [new_net eco_table_clear_n_net]
foreach {gate net} [list $both $clear $both_low $clear_n] {
  attach $gate A $core_active
  attach $gate B $ring_active
  attach $gate Y $net
}
foreach gate $table_gates {
  lassign $gate iterm polarity
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr {$polarity ? $clear : $clear_n}]
}
puts "eco: table reset on [llength $table_gates] gates of [dict size $pictures] pictures"

## scan: each top segment ends on a clk register

proc scan_pin {element} {
  lassign $element kind name domain
  switch $kind {
    flop {return [[find_inst $name] findITerm SI]}
    lockup {return [[find_inst $name] findITerm D]}
    partition {return [[find_inst $name] findITerm $domain]}
  }
}

# A segment that ends on a ring_clk or tck register ends on its clk register nearest that last register instead,
# moved from its place behind a lockup latch on the last register's clock. The moved register takes the run of
# buffers that fed the partition, or a new run where the partition hung on a buffer that other loads share.
set moved 0
dict for {chain elements} $chains {
  set end [expr {[llength $elements] - 2}]
  lassign [lindex $elements $end] kind last_name last_domain
  if {$kind ne "flop"} {
    error "eco: chain $chain ends on $kind $last_name"
  }
  if {$last_domain eq "clk"} {
    continue
  }
  set last [find_inst $last_name]
  set choice ""
  for {set index 1} {$index < $end} {incr index} {
    lassign [lindex $elements $index] kind name domain
    if {$kind ne "flop" || $domain ne "clk" || [regexp {stage[12]} $name]} {
      continue
    }
    set gap [distance [find_inst $name] $last]
    if {$choice eq "" || $gap < $best} {
      set choice $index
      set best $gap
    }
  }
  if {$choice eq ""} {
    error "eco: chain $chain has no clk register to end on"
  }
  set element [lindex $elements $choice]
  set register [find_inst [lindex $element 1]]

  # the neighbours close up
  set into [[$register findITerm SI] getNet]
  set out [[$register findITerm QN] getNet]
  set successor [entry_pin [scan_pin [lindex $elements [expr {$choice + 1}]]] $out]
  link $into $successor eco_scan_close_${chain}

  # the partition's entry takes the moved register, through a small buffer beside it that keeps the run's
  # load off its functional output
  set last_out [[$last findITerm QN] getNet]
  set partition_pin [scan_pin [lindex $elements end]]
  set entry [entry_pin $partition_pin $last_out]
  set tap [add_cell BUFx4_ASAP7_75t_R eco_scan_tap_${chain} [center $register]]
  attach $tap A $out
  set tap_out [new_net eco_scan_tap_${chain}_y]
  attach $tap Y $tap_out
  if {$entry == $partition_pin} {
    set run "new run of [link $tap_out $partition_pin eco_scan_run_${chain}]"
  } else {
    link $tap_out $entry eco_scan_feed_${chain}
    set run "its run"
  }

  # the moved register takes the latch, which sits on the leaf of the last register or of the nearest
  # register of its clock whose leaf is a buffer
  set latch_name scan_lockup_top_${chain}_1
  set anchor [leaf_register $last_domain $last]
  set leaf [[$anchor findITerm CLK] getNet]
  set latch [add_cell DLLx2_ASAP7_75t_R $latch_name [center $anchor]]
  attach $latch CLK $leaf
  if {$leaf == [[$last findITerm CLK] getNet]} {
    link $last_out [$latch findITerm D] eco_scan_hold_${chain}
  } else {
    # another leaf may clock the latch later than its register, so the data waits in a delay cell
    set delay [add_cell HB3xp67_ASAP7_75t_R ${latch_name}_delay [center $anchor]]
    link $last_out [$delay findITerm A] eco_scan_hold_${chain}
    set delayed [new_net ${latch_name}_d]
    attach $delay Y $delayed
    attach $latch D $delayed
  }
  set latch_out [new_net ${latch_name}_q]
  attach $latch Q $latch_out
  link $latch_out [$register findITerm SI] eco_scan_latch_${chain}

  set elements [lreplace $elements $choice $choice]
  set elements [linsert $elements end-1 [list lockup $latch_name $last_domain] $element]
  dict set chains $chain $elements
  puts "eco: chain $chain ends on [lindex $element 1], [expr {double($best) / [$block getDbUnitsPerMicron]}] um from\
    [lindex $elements end-3 1], behind $latch_name ($last_domain), $run"
  incr moved
}

# the table's three registers join the chain of the clk register nearest them, as one run behind it
set choice ""
dict for {chain elements} $chains {
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] kind name domain
    if {$kind ne "flop" || $domain ne "clk" || [regexp {stage1} $name]} {
      continue
    }
    set gap [distance [find_inst $name] $stage1]
    if {$choice eq "" || $gap < $best} {
      set choice [list $chain $index]
      set best $gap
    }
  }
}
lassign $choice chain index
set elements [dict get $chains $chain]
set ahead [find_inst [lindex $elements $index 1]]
set ahead_out [[$ahead findITerm QN] getNet]
set successor [entry_pin [scan_pin [lindex $elements [expr {$index + 1}]]] $ahead_out]
link $ring_active $successor eco_table_scan_out
link $ahead_out [$stage1 findITerm SI] eco_table_scan_in
attach $stage2 SI $stage1_q
attach $pipeline SI $stage2_q
foreach register [list $stage1 $stage2 $pipeline] {
  incr index
  set elements [linsert $elements $index [list flop [string map {\\ {}} [$register getName]] clk]]
}
dict set chains $chain $elements
puts "eco: the table's registers follow [$ahead getName] in chain $chain"

global_connect
write_db $stages/1_edit.odb
puts "eco: [llength $added] cells added, $moved segments ended on clk, [dict size $touched] nets touched"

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

# the chain list, with the header's count of top flops
set report {}
dict for {chain elements} $chains {
  set flops [llength [lsearch -all -index 0 $elements flop]]
  lappend report [regsub {top flops \d+} [dict get $headers $chain] "top flops $flops"]
  foreach element $elements {
    lassign $element kind name domain
    switch $kind {
      flop {lappend report "  flop $name $domain inverting"}
      lockup {lappend report "  lockup $name $domain"}
      partition {lappend report "  partition $name $domain"}
    }
  }
}
set file [open $::env(ECO_CHAINS) w]
puts $file [join $report "\n"]
close $file

set file [open $stages/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $stages/added_cells.txt w]
foreach inst $added {
  puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
