# partition scan entries at speed, the partitions' entry latches when they are flat
set partition_entries [get_pins -quiet u_part*/scan_lockup_*_0/D]
if {[llength $partition_entries] == 0} {
  set partition_entries [get_pins -quiet u_part*/scan_in*]
}
if {[llength $partition_entries]} {
  # A partition's scan flip-flops take its scan_in only with scan_en at 1, which the scan-path check proves, so at speed the hop from a top segment gets the ten cycles of a 100 MHz shift.
  set_multicycle_path -setup 10 -to $partition_entries
  # Hold stays on the launching edge of the ten-cycle window.
  set_multicycle_path -hold 9 -to $partition_entries
}
