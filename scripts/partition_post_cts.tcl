set block [ord::get_db_block]

# height of a tree net: buffer stages between it and the registers that it clocks
proc tree_heights {net gated} {
  set height -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set next [[$inst findITerm GCLK] getNet]
      set gated_next 1
    } elseif {[regexp {^(BUF|INV)} $name]} {
      set next [[$inst findITerm Y] getNet]
      set gated_next $gated
    } else {
      if {[$master isSequential]} {
        set height [expr {max($height, 0)}]
      }
      continue
    }
    if {$next != "NULL"} {
      set below [tree_heights $next $gated_next]
      if {$below >= 0} {
        set height [expr {max($height, $below + 1)}]
      }
    }
  }
  dict set ::tree_nets $net [list $height $gated]
  return $height
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The banks' inputs ask 50 ps of hold at every corner, so the banks are clocked ahead of the
# registers that drive them: each pair gets a buffer at the north mouth of its channel, fed from
# the nearest ungated tree net that the clock reaches BANK_CLOCK_LEAD ps (slow corner) before the
# registers' mean arrival, less the buffer's own delay.
set pins_by_x {}
foreach {pin root_name} $::bank_clock_pins {
  set box [$pin getBBox]
  lappend pins_by_x [list [$box xMin] $pin $root_name]
}
set pins_by_x [lsort -integer -index 0 $pins_by_x]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set buffer_delay 30

set bank_top [[[[lindex $pins_by_x 0 1] getInst] getBBox] yMax]
set row_above ""
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= $bank_top && ($row_above == "" || $row_y < $row_above)} {
    set row_above $row_y
  }
}

set ::tree_nets [dict create]
set roots [lsort -unique [lmap item $pins_by_x {lindex $item 2}]]
foreach root $roots {
  tree_heights [$block findNet $root] 0
}

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [expr {$mean - $::env(BANK_CLOCK_LEAD) - $buffer_delay}]
puts "bank clock: registers at [format %.1f $mean] ps on average, bank buffers fed by [format %.1f $latest] ps"

foreach {west east} $pins_by_x {
  lassign $west west_x west_pin
  lassign $east east_x east_pin
  set pair_x [expr {($west_x + $east_x) / 2}]
  set pair_y $row_above

  set best ""
  dict for {net entry} $::tree_nets {
    lassign $entry height gated
    if {$gated || $height < 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver == "" || [get_property $driver arrival_max_rise] > $latest} {
      continue
    }
    lassign [driver_center $net] x y
    set distance [expr {abs($x - $pair_x) + abs($y - $pair_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no ungated tree net reached by [format %.1f $latest] ps"
  }

  regexp {\[(\d+)\]} [string map {\\ {}} [[$west_pin getInst] getName]] -> west_bank
  regexp {\[(\d+)\]} [string map {\\ {}} [[$east_pin getInst] getName]] -> east_bank
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_${west_bank}_$east_bank]
  set bank_net [odb::dbNet_create $block bank_clock_${west_bank}_$east_bank]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $bank_net
  $west_pin connect $bank_net
  $east_pin connect $bank_net
  $buffer setLocation $pair_x $pair_y
  $buffer setPlacementStatus PLACED
  puts "bank clock: banks $west_bank and $east_bank on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
}
global_connect

# clocks propagate from here on, and the port delays follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)
estimate_parasitics -placement

# The platform's list bars the delay cells with the other small cells; one of them stands in
# for several buffers on a hold path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

# trunk nets take the wide rule; leaf nets keep the default so that they reach the pins
set ::tree_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    tree_heights [[$block findBTerm [get_full_name $source]] getNet] 0
  }
}
set trunks 0
dict for {net entry} $::tree_nets {
  if {[lindex $entry 0] >= 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunk rule on $trunks nets"
