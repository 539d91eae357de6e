set block [ord::get_db_block]

# the pins are fixed by the floorplan, so the flow skipped the first placement: make it here
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

# clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net == "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set domains [dict create]
set bases [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    dict set bases [regsub {\$.*$} [$inst getName] {}] $inst
  }
}
if {![dict exists $domains clk]} {
  error "no scan flop on the core clock"
}

# placement order: stripes across the core, alternately west and east bound
set stripe [ord::microns_to_dbu 4.0]
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# the scan ports are timed on the core clock, so the other domains sit inside the last chain,
# an eighth of the core flops from the end of the order
set ordered [serpentine [dict get $domains clk] $stripe]
set others {}
foreach domain [lsort [dict keys $domains]] {
  if {$domain != "clk"} {
    lappend others {*}[serpentine [dict get $domains $domain] $stripe]
  }
}
set middle [expr {[llength $ordered] - [llength $ordered] / ($::env(SCAN_CHAINS) * 2)}]
set ordered [linsert $ordered $middle {*}$others]

# a synchronizer's first stage goes straight before its second, so that it drives nothing else
set units {}
set taken [dict create]
foreach inst $ordered {
  if {[dict exists $taken $inst]} {
    continue
  }
  set base [regsub {\$.*$} [$inst getName] {}]
  if {[regexp {^(.*)stage1(.*)$} $base -> head tail] && [dict exists $bases ${head}stage2$tail]} {
    set second [dict get $bases ${head}stage2$tail]
    lappend units [list $inst $second]
    dict set taken $second 1
  } elseif {[regexp {^(.*)stage2(.*)$} $base -> head tail] && [dict exists $bases ${head}stage1$tail]} {
    continue
  } else {
    lappend units [list $inst]
  }
}

# balanced chains: lengths differ by one flop at most
set chains $::env(SCAN_CHAINS)
set total [llength $ordered]
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  lappend lengths [expr {$total / $chains + ($k < $total % $chains)}]
}
set members {}
set chain {}
while {[llength $units] > 0} {
  set room [expr {[lindex $lengths [llength $members]] - [llength $chain]}]
  set index 0
  while {[llength [lindex $units $index]] > $room} {
    incr index
    if {$index == [llength $units]} {
      error "scan stitch: no single flop left to fill chain [llength $members]"
    }
  }
  lappend chain {*}[lindex $units $index]
  set units [lreplace $units $index $index]
  if {[llength $chain] == [lindex $lengths [llength $members]]} {
    lappend members $chain
    set chain {}
  }
}

# lockup latch: transparent while its clock is low, it holds the previous bit through the high phase
proc lockup {name clock_net data_net location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  lassign $location x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [output_net [$latch findITerm Q] ${name}_q]
}

set report {}
for {set k 0} {$k < $chains} {incr k} {
  set chain [lindex $members $k]
  set first [lindex $chain 0]
  set domain [clock_root [$first findITerm CLK]]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set in_net [$scan_in getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $in_net
  }
  set root_net [[$block findBTerm $domain] getNet]
  set latches 0
  set previous [lockup scan_lockup_${k}_$latches $root_net $in_net [center $first]]
  lappend report "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $chain]"
  lappend report "  lockup scan_lockup_${k}_$latches $domain"
  set last_domain $domain
  foreach inst $chain {
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain != $last_domain} {
      incr latches
      set latch_clock [[$previous_inst findITerm CLK] getNet]
      set previous [lockup scan_lockup_${k}_$latches $latch_clock $previous [center $inst]]
      lappend report "  lockup scan_lockup_${k}_$latches $last_domain"
    }
    [$inst findITerm SI] connect $previous
    lappend report "  flop [string map {\\ {}} [$inst getName]] $domain inverting"
    set previous [output_net [$inst findITerm QN] [$inst getName]_qn]
    set previous_inst $inst
    set last_domain $domain
  }
  if {[regexp {stage1} [$previous_inst getName]]} {
    error "chain $k ends on a synchronizer's first stage"
  }

  # the scan output was tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old_net [$scan_out getNet]
  if {$old_net != "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $previous
}

# the lockup latches join the supplies like every other cell
global_connect

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file [join $report "\n"]
close $file
puts "scan stitch: [join [lmap chain $members {llength $chain}] { }] flops in $chains chains"
