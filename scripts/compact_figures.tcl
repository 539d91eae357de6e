# figures of a compact top's stage: hold cells at the strip's centre (over
# the link pins' span, above the partitions) and cells in all
read_db $::env(COMPACT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set left ""
set right ""
foreach bterm [$block getBTerms] {
  if {[string match row_* [$bterm getName]]} {
    set x [lindex [$bterm getFirstPinLocation] 1]
    set left [expr {$left eq "" ? $x : min($left, $x)}]
    set right [expr {$right eq "" ? $x : max($right, $x)}]
  }
}
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}

set hold 0
set centre 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]
      || $master eq "rsi_partition"} {
    continue
  }
  incr cells
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold
    lassign [$inst getLocation] x y
    if {$x >= $left && $x <= $right && $y >= $partition_top} {
      incr centre
    }
  }
}
puts [format "strip centre x %.1f to %.1f um: %d of %d hold cells; %d top cells" \
  [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $centre $hold $cells]
