# bump plan: a 50 um grid centred on the die, VDD and VSS alternating in both
# directions, each 16 um bump fed along every M9 strap of its net under it,
# one point a strap width across the pad;
# written as the sign-off configuration's power sources
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set bump 16.0
set strap_width 1.6

set columns [expr {int($width / $pitch) + 1}]
set rows [expr {int($height / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]

foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  set points($net) {}
}

for {set j 0} {$j < $rows} {incr j} {
  set y [expr {$y0 + $j * $pitch}]
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$x0 + $i * $pitch}]
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($net) {
      if {abs($strap - $x) <= $bump / 2.0} {
        for {set step [expr {-$bump / 2.0 + $strap_width / 2.0}]} {$step < $bump / 2.0} {set step [expr {$step + $strap_width}]} {
          lappend points($net) [format {["M9", %.2f, %.2f]} $strap [expr {$y + $step}]]
        }
        incr fed
      }
    }
    if {$fed == 0} {
      utl::error FLW 40 "bump at $x $y has no $net strap under it"
    }
  }
}

set file [open $::env(CLUSTER_BUILD)/bumps.toml w]
puts $file "# [expr {$columns * $rows}] bumps, $columns x $rows, from x $x0 y $y0 um"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  foreach point $points($net) {
    puts $file "  $point,"
  }
  puts $file "\]"
}
close $file
utl::report "bumps: $columns x $rows from $x0 $y0 um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
