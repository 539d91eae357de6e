# top chain k: scan_in[k], a segment of top flops, then chain k mod 4 of
# partition k / 4, and out at scan_out[k]
set block [ord::get_db_block]
set db [ord::get_db]
set chains 32
set partition_chains 4

# the pins are fixed by the floorplan, so the flow skipped the first placement: make it here
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

# clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 20 "no clock port found behind [[$iterm getInst] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan flops, with each synchronizer's two stages kept together as one unit
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [regsub {\$.*$} [$inst getName] {}] $inst
  }
}
set units {}
dict for {base inst} $flops {
  if {[regexp {^(.*)stage1(.*)$} $base -> head tail] && [dict exists $flops ${head}stage2$tail]} {
    lappend units [list $inst [dict get $flops ${head}stage2$tail]]
  } elseif {[regexp {^(.*)stage2(.*)$} $base -> head tail] && [dict exists $flops ${head}stage1$tail]} {
    continue
  } else {
    lappend units [list $inst]
  }
}

# segments from west to east, so that segment k lies near partition k / 4
set keyed {}
foreach unit $units {
  lappend keyed [list [lindex [center [lindex $unit 0]] 0] $unit]
}
set units [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set total [dict size $flops]
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  lappend lengths [expr {$total / $chains + ($k < $total % $chains)}]
}
set segments {}
set segment {}
set size 0
while {[llength $units] > 0} {
  set room [expr {[lindex $lengths [llength $segments]] - $size}]
  set index 0
  while {[llength [lindex $units $index]] > $room} {
    incr index
    if {$index == [llength $units]} {
      utl::error FLW 21 "no single flop left to fill segment [llength $segments]"
    }
  }
  lappend segment [lindex $units $index]
  incr size [llength [lindex $units $index]]
  set units [lreplace $units $index $index]
  if {$size == [lindex $lengths [llength $segments]]} {
    lappend segments $segment
    set segment {}
    set size 0
  }
}

# Within a segment the core domain comes first, since scan_in is timed
# against the core clock, and the ring and TAP domains follow, each behind a
# lockup latch. Each domain runs in stripes across the segment from north to
# south, towards the partitions, alternately west and east bound.
set stripe [ord::microns_to_dbu 4.0]
proc ordered {segment stripe} {
  set keyed {}
  foreach unit $segment {
    set first [lindex $unit 0]
    set domain [clock_root [$first findITerm CLK]]
    set rank [expr {$domain eq "clk" ? 0 : 1}]
    lassign [center $first] x y
    set row [expr {-($y / $stripe)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $rank $domain $row $key $unit]
  }
  set sorted [lsort -integer -index 3 $keyed]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set flat {}
  foreach item $sorted {
    foreach inst [lindex $item 4] {
      lappend flat [list [lindex $item 1] $inst]
    }
  }
  return $flat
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

set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
  }
}

set report {}
for {set k 0} {$k < $chains} {incr k} {
  set partition [dict get $partitions [expr {$k / $partition_chains}]]
  set partition_in [$partition findITerm "scan_in\[[expr {$k % $partition_chains}]\]"]
  set partition_out [$partition findITerm "scan_out\[[expr {$k % $partition_chains}]\]"]

  # the netlist feeds the partition chain straight from the port: the segment goes between
  set previous [$partition_in getNet]
  $partition_in disconnect
  set segment [ordered [lindex $segments $k] $stripe]
  lappend report "chain $k scan_in\[$k\] scan_out\[$k\] top flops [llength $segment] partition [$partition getName] chain [expr {$k % $partition_chains}]"
  set latches 0
  set last_domain ""
  foreach entry $segment {
    lassign $entry domain inst
    if {$last_domain ne "" && $domain ne $last_domain} {
      set latch_clock [[$previous_inst findITerm CLK] getNet]
      set previous [lockup scan_lockup_top_${k}_$latches $latch_clock $previous [center $inst]]
      lappend report "  lockup scan_lockup_top_${k}_$latches $last_domain"
      incr latches
    }
    [$inst findITerm SI] connect $previous
    lappend report "  flop [string map {\\ {}} [$inst getName]] $domain inverting"
    set previous [output_net [$inst findITerm QN] [$inst getName]_qn]
    set previous_inst $inst
    set last_domain $domain
  }
  $partition_in connect $previous
  lappend report "  partition [$partition getName] scan_in\[[expr {$k % $partition_chains}]\]"

  # the scan output was tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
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
  $scan_out connect [output_net $partition_out "partition_scan_out_$k"]
}

global_connect

# The constraints set scan exceptions only on ports that reach registers, and
# before the stitch none did. Read them again, and write them over the
# floorplan's copy, from which the later stages take theirs.
read_sdc $::env(CLUSTER_SDC)
write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file [join $report "\n"]
close $file
utl::report "scan stitch: $total top flops in $chains segments of [lindex $lengths end] to [lindex $lengths 0]"
