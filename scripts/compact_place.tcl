# Release 1.0's fences first: the BIST collector stays, and unless the
# arrangement is release 1.0's own, its repeater fences are replaced below.
source [file join [file dirname [info script]] cluster_place.tcl]
set arrangement $::env(COMPACT_ARRANGEMENT)
if {$arrangement eq "release"} {
  return
}
if {$arrangement ni {bands columns bits repeaters}} {
  utl::error FLW 74 "unknown strip arrangement $arrangement"
}

foreach region [$block getRegions] {
  if {[string match repeater_* [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the fences start at the first row over the partitions, above their halo;
# release 1.0's strip starts lower, with the channels' rows
set over [[dict get $partitions 0] getBBox]
set strip_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $partition_top && [$box xMin] < [$over xMax] && [$box xMax] > [$over xMin]} {
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
  }
}

# repeater columns as release 1.0 placed them
set repeater_width [expr {round(6.48 * $dbu)}]
dict for {index partition} $partitions {
  set box [$partition getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set left [expr {($centre + $middle) / 2 - $repeater_width / 2}]
  set repeater_left($index) [expr {$left - $left % $site}]
}

proc fence {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::report [format "%s: %d cells in %.2f %.2f %.2f %.2f um" $name [llength $insts] \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# Repeaters only: the crossbar stays unfenced at the centre, where its
# crossing is least, and each repeater takes a column over the full strip
# height, COMPACT_REPEATER_WIDTH wide, instead of half of it.
if {$arrangement eq "repeaters"} {
  set width [expr {round($::env(COMPACT_REPEATER_WIDTH) * $dbu)}]
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_output\[(\d+)\]\.u_repeater\.} $name -> output]
        || ([regexp {^u_core_reset\.pipeline\[\d+\]\[(\d+)\]} $name -> output] && $output < 8)} {
      dict lappend members $output $inst
    }
  }
  dict for {index insts} $members {
    set left [expr {$repeater_left($index) + $repeater_width / 2 - $width / 2}]
    set left [expr {$left - $left % $site}]
    fence repeater_$index [list $left $strip_bottom [expr {$left + $width}] $strip_top] $insts
  }

  # The entries' clock gates take their enable from row_valid with the
  # port's late budget, and clock well ahead of their registers, so their
  # enable path is the link's tightest: each link's two gates stand under
  # its row_valid pin.
  set gate_box [expr {round($::env(COMPACT_GATE_BOX) * $dbu)}]
  if {$gate_box > 0} {
    set gates [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^g_link\[(\d+)\]\.u_link\.g_entry\[\d+\]\.u_clock_gate\.u_icg$} [string map {\\ {}} [$inst getName]] -> link]} {
        dict lappend gates $link $inst
      }
    }
    dict for {link insts} $gates {
      set pin [$block findBTerm "row_valid\[$link\]"]
      set x [lindex [$pin getFirstPinLocation] 1]
      set left [expr {$x - $gate_box / 2 - ($x - $gate_box / 2) % $site}]
      fence link_gates_$link [list $left [expr {$strip_top - $gate_box}] [expr {$left + $gate_box}] $strip_top] $insts
    }
  }
  return
}

# Crossbar fences with their own multiplexer gates.
#   columns: each output's registers in a column of the full strip height
#     halfway between the die's centre and its repeater, so no multiplexer
#     gathers at the centre; the links' buses run past all eight.
#   bits: the crossbar at the centre, cut into columns of a few beat bits,
#     each holding those bits of all eight outputs; a link's bit then crosses
#     the crossbar only as far as its column, and every vertical cut of the
#     crossbar carries no more than the eight beats that the die's centre must.
# Repeaters take their columns over the full strip height. The arbiters stay
# unfenced, between the links' requests.
if {$arrangement in {columns bits}} {
  set column_width [expr {round($::env(COMPACT_COLUMN_WIDTH) * $dbu)}]
  set groups $::env(COMPACT_BIT_GROUPS)
  set beat_bits 164
  set members [dict create]
  set slot_of [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_crossbar\.g_output\[(\d+)\]\.beat\[(\d+)\]} $name -> output bit]} {
      set slot [expr {$arrangement eq "columns" ? $output : $bit * $groups / $beat_bits}]
      dict lappend members [list crossbar $slot] $inst
      dict set slot_of $inst $slot
    } elseif {$arrangement eq "columns" && [regexp {^u_crossbar\.g_output\[(\d+)\]\.(valid|u_clock_gate)} $name -> output]} {
      dict lappend members [list crossbar $output] $inst
    } elseif {[regexp {^g_output\[(\d+)\]\.u_repeater\.} $name -> output]
              || ([regexp {^u_core_reset\.pipeline\[\d+\]\[(\d+)\]} $name -> output] && $output < 8)} {
      dict lappend members [list repeater $output] $inst
    }
  }

  # A gate joins a crossbar fence if it lies within COMPACT_CONE_DEPTH gates
  # of that fence's beat registers only, reads no register, and all its
  # loads lie in that fan-in or those registers; the entries' read
  # multiplexers and the grants, which return to the links, stay out.
  proc sequential {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|rsi_partition)} [[$inst getMaster] getName]]
  }
  proc drivers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![sequential [$driver getInst]]} {
        lappend found [$driver getInst]
      }
    }
    return $found
  }
  set depth $::env(COMPACT_CONE_DEPTH)
  set slots_of [dict create]
  dict for {register slot} $slot_of {
    set seen [dict create]
    set level [list $register]
    for {set step 0} {$step < $depth} {incr step} {
      set next {}
      foreach inst $level {
        foreach driver [drivers $inst] {
          if {![dict exists $seen $driver]} {
            dict set seen $driver 1
            lappend next $driver
            dict set slots_of $driver $slot 1
          }
        }
      }
      set level $next
    }
  }
  set taken [dict create]
  dict for {inst slots} $slots_of {
    if {[dict size $slots] != 1} {
      continue
    }
    set slot [lindex [dict keys $slots] 0]
    set own 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"
          && [sequential [$driver getInst]]} {
        set own 0
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if {[$load isInputSignal] && !([dict exists $slots_of $sink $slot]
            || ([dict exists $slot_of $sink] && [dict get $slot_of $sink] == $slot))} {
          set own 0
        }
      }
    }
    if {$own} {
      dict lappend members [list crossbar $slot] $inst
      dict incr taken $slot
    }
  }
  utl::report "crossbar: [tcl::mathop::+ {*}[dict values $taken]] multiplexer gates fenced of [dict size $slots_of] within $depth gates"

  set crossbar_width [expr {round($::env(COMPACT_CROSSBAR_WIDTH) * $dbu)}]
  set crossbar_left [expr {$centre - $crossbar_width / 2}]
  dict for {key insts} $members {
    lassign $key kind index
    if {$kind eq "repeater"} {
      set box [list $repeater_left($index) $strip_bottom [expr {$repeater_left($index) + $repeater_width}] $strip_top]
    } else {
      if {$arrangement eq "columns"} {
        set middle [expr {($centre + $repeater_left($index) + $repeater_width / 2) / 2}]
      } else {
        set middle [expr {$crossbar_left + (2 * $index + 1) * $crossbar_width / (2 * $groups)}]
      }
      set left [expr {$middle - $column_width / 2}]
      set left [expr {$left - $left % $site}]
      set box [list $left $strip_bottom [expr {$left + $column_width}] $strip_top]
    }
    fence ${kind}_$index $box $insts
  }
  return
}

# Bit slices in bands. The beat's bits are cut into as many slices as the
# strip has bands, and every register of one slice (link entries, crossbar
# output, repeater) stands in the same band, so each slice's wires cross the
# die inside its band and the crossing spreads over the whole strip height.
# In each band the link registers take a stripe under its top and the
# crossbar registers one over its foot; the rows between are left to the
# entry and crossbar multiplexers, which fences cannot name. A repeater's
# column is narrow and holds nothing else, so it takes two stripes' height.
set bands $::env(COMPACT_BANDS)
set stripe_share $::env(COMPACT_STRIPE_SHARE)
set crossbar_width [expr {round($::env(COMPACT_CROSSBAR_WIDTH) * $dbu)}]
set beat_bits 164

set strip_rows [expr {($strip_top - $strip_bottom) / $row_height}]
proc band_edge {index} {
  upvar strip_top strip_top strip_rows strip_rows bands bands row_height row_height
  return [expr {$strip_top - (($index * $strip_rows) / $bands) * $row_height}]
}
proc slice_of {bit} {
  upvar bands bands beat_bits beat_bits
  return [expr {min($bit, $beat_bits - 1) * $bands / $beat_bits}]
}

# each link's span under its row_ pins
set port_count [dict create]
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} base
  dict incr port_count $base
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(row_[a-z]+)(\[(\d+)\])?$} $name -> base - index]} {
    continue
  }
  set link [expr {$index eq "" ? 0 : $index / ([dict get $port_count $base] / 8)}]
  set x [lindex [$bterm getFirstPinLocation] 1]
  if {![info exists link_left($link)] || $x < $link_left($link)} {
    set link_left($link) $x
  }
  if {![info exists link_right($link)] || $x > $link_right($link)} {
    set link_right($link) $x
  }
}

set crossbar_left [expr {$centre - $crossbar_width / 2}]
set crossbar_left [expr {$crossbar_left - $crossbar_left % $site}]

# members: stored entry bits, crossbar output bits, repeater bits; the rest
# of each repeater and its partition's core reset register go to its lowest band
set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_link\[(\d+)\]\.u_link\.g_entry\[\d+\]\.stored\[(\d+)\]} $name -> link bit]} {
    dict lappend members [list link $link [slice_of $bit]] $inst
  } elseif {[regexp {^u_crossbar\.g_output\[\d+\]\.beat\[(\d+)\]} $name -> bit]} {
    dict lappend members [list crossbar 0 [slice_of $bit]] $inst
  } elseif {[regexp {^g_output\[(\d+)\]\.u_repeater\.out_beat\[(\d+)\]} $name -> output bit]} {
    dict lappend members [list repeater $output [slice_of $bit]] $inst
  } elseif {[regexp {^g_output\[(\d+)\]\.u_repeater\.} $name -> output]
            || ([regexp {^u_core_reset\.pipeline\[\d+\]\[(\d+)\]} $name -> output] && $output < 8)} {
    dict lappend members [list repeater $output [expr {$bands - 1}]] $inst
  }
}

dict for {key insts} $members {
  lassign $key kind index band
  set top [band_edge $band]
  set bottom [band_edge [expr {$band + 1}]]
  set stripe [expr {max(1, round($stripe_share * ($top - $bottom) / $row_height)) * $row_height}]
  switch $kind {
    link {
      set box [list $link_left($index) [expr {$top - $stripe}] $link_right($index) $top]
    }
    crossbar {
      set box [list $crossbar_left $bottom [expr {$crossbar_left + $crossbar_width}] [expr {$bottom + $stripe}]]
    }
    repeater {
      set box [list $repeater_left($index) $bottom [expr {$repeater_left($index) + $repeater_width}] \
        [expr {$bottom + 2 * $stripe}]]
    }
  }
  fence ${kind}_${index}_band_$band $box $insts
}
