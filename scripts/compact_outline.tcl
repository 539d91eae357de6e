# the compact outline: release 1.0's die width and partition row, a north
# strip of at most 193 rows, and every link pin on the north edge in its
# release 1.0 order
read_db $::env(CLUSTER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}

set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set area [expr {$width * $height}]
if {abs($width - 1366.092) > 0.001} {
  lappend faults "die width $width um"
}
if {$area > 226900.0} {
  lappend faults "die area [format %.1f $area] um2"
}

set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set strip [expr {([$die yMax] - $partition_top) / double($dbu)}]
if {$strip > 52.11 + 0.001} {
  lappend faults "north strip $strip um"
}

set north {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [$box xMin] [$bterm getName]]
  }
}
set order [lmap pin [lsort -integer -index 0 $north] {lindex $pin 1}]
set expected {}
foreach link {0 1 2 3 4 5 6 7} {
  if {$link == 4} {
    lappend expected clk rst_n
  }
  foreach base {row_valid row_ready row_last row_picture row_line row_group row_data} bits {1 1 1 4 12 8 128} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend expected "$base\[[expr {$link * $bits + $bit}]\]"
    }
  }
}
if {$order ne $expected} {
  lappend faults "north pins out of order ([llength $order] pins)"
}

if {[llength $faults] == 0} {
  puts [format "check outline: pass, die %.3f x %.3f um = %.0f um2, north strip %.2f um" $width $height $area $strip]
} else {
  puts "check outline: FAIL, [join $faults {, }]"
  exit 1
}
