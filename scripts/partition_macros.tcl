set block [ord::get_db_block]
set core [$block getCoreArea]

set banks [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] == "fakeram_256x64" && [regexp {\[(\d+)\]} $name -> bank]} {
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 8} {
  error "expected eight banks, found [dict size $banks]"
}

set master [[dict get $banks 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(BANK_CHANNEL)
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# one row across the middle in bank order: the rotation's multiplexers choose between the banks
# of a pair, then between neighbouring pairs, then between the halves of the row
set row_order {0 1 2 3 4 5 6 7}
set row_width [expr {8 * $width + 4 * $channel}]
set x [expr {$core_left + ($core_width - $row_width) / 2}]
set y [expr {$core_bottom + ($core_height - $height) / 2}]

# each pair faces its pins (the west edge) into one channel: the west bank is mirrored
foreach {west east} $row_order {
  set west_inst [dict get $banks $west]
  set east_inst [dict get $banks $east]
  place_macro -macro_name [$west_inst getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $width + $channel}]
  place_macro -macro_name [$east_inst getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $width}]
}

foreach bank [dict values $banks] {
  $bank setPlacementStatus FIRM
}
