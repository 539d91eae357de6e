# Supply vias that land on a bank's M4 bars next to its signal pins leave the
# router no room: a pin access wire then ends 28 nm from the via's M4 pad,
# under the 40 nm M4 spacing. Every M4-M5 supply via within the keep-out of a
# bank's signal-pin column is removed; the bars keep the straps that cross the
# rest of the bank.
set keepout [ord::microns_to_dbu 0.2]
set block [ord::get_db_block]

set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  lappend columns [list [expr {$left - $keepout}] [expr {$bottom - $keepout}] \
    [expr {$right + $keepout}] [expr {$top + $keepout}]]
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach column $columns {
        lassign $column left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pin keep-out: $removed M4-M5 supply vias removed beside [llength $columns] banks' signal pins"
