# partitions in index order from west to east, all unmirrored, so that each
# one's ring output faces the next one's ring input across a channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 3 "[llength $partitions] partitions in the netlist, 8 expected"
}

foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set x [expr {round(($::edge_margin + $index * $::partition_pitch) * $dbu)}]
  set y [expr {round($::south_strip * $dbu)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report "[$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
