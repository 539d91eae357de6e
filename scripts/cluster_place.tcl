# repeater fences: each output's repeater stage, and the core reset's register
# for the same partition, stand in a column of the north strip halfway between
# the die's centre, where the crossbar and the reset synchronizer drive them,
# and the middle of the partition's north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set partitions [dict create]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}

# the strip starts at the first row above the partitions
set strip_bottom [$core yMax]
foreach row [$block getRows] {
  set low [[$row getBBox] yMin]
  if {$low >= $partition_top} {
    set strip_bottom [expr {min($strip_bottom, $low)}]
  }
}
set strip_top [$core yMax]

# Fences of even outputs take the upper half of the strip and those of odd
# outputs the lower half, so that the buses from the crossbar spread over the
# strip's height.
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set fence_width [expr {round(6.48 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]

dict for {index partition} $partitions {
  set box [$partition getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set left [expr {($centre + $middle) / 2 - $fence_width / 2}]
  set left [expr {$left - $left % $site}]

  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "g_output\\\[$index\\\].u_repeater.*" $name]
        || [string match "u_core_reset.pipeline\\\[*\\\]\\\[$index\\\]*" $name]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 30 "no repeater cells for [$partition getName]"
  }

  set region [odb::dbRegion_create $block repeater_$index]
  $region setRegionType EXCLUSIVE
  if {$index % 2} {
    odb::dbBox_create $region $left $strip_bottom [expr {$left + $fence_width}] $strip_middle
  } else {
    odb::dbBox_create $region $left $strip_middle [expr {$left + $fence_width}] $strip_top
  }
  set group [odb::dbGroup_create $region repeater_$index]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report "repeater_$index: [llength $members] cells at x [expr {$left / double($dbu)}] um"
}


# BIST collector in the upper end of the channel at the die's centre: all
# eight partitions' done flags meet in one cycle, and from the centre no
# partition is more than half the die away
set channel_left 0
set channel_right [$core xMax]
dict for {index partition} $partitions {
  set box [$partition getBBox]
  if {[$box xMax] <= $centre} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
}
set rows_left $channel_right
set rows_right $channel_left
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    set rows_left [expr {min($rows_left, [$box xMin])}]
    set rows_right [expr {max($rows_right, [$box xMax])}]
  }
}
set members {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]]} {
    lappend members $inst
  }
}
set region [odb::dbRegion_create $block mbist]
$region setRegionType EXCLUSIVE
set collector_height [expr {round(32.4 * $dbu)}]
odb::dbBox_create $region $rows_left [expr {$partition_top - $collector_height}] $rows_right $partition_top
set group [odb::dbGroup_create $region mbist]
foreach inst $members {
  $group addInst $inst
}
utl::report "mbist: [llength $members] cells from x [expr {$rows_left / double($dbu)}] to [expr {$rows_right / double($dbu)}] um"
