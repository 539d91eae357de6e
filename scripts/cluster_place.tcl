# repeater fences: each output's repeater stage stands in a column of the north
# strip halfway between the die's centre, where the crossbar drives it, and
# the middle of its partition's north edge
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
    if {[string match "g_output\\\[$index\\\].u_repeater.*" [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 30 "no repeater cells for [$partition getName]"
  }

  set region [odb::dbRegion_create $block repeater_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $strip_bottom [expr {$left + $fence_width}] $strip_top
  set group [odb::dbGroup_create $region repeater_$index]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report "repeater_$index: [llength $members] cells at x [expr {$left / double($dbu)}] um"
}
