# release 1.0's die with a shorter north strip: the partitions, their grid and
# channels, the south strip and the margins stay

source [file join [file dirname [info script]] cluster_floorplan.tcl]

set ::north_strip $::env(COMPACT_NORTH_STRIP)
set row_height 0.27
if {abs($::north_strip / $row_height - round($::north_strip / $row_height)) > 1e-6} {
  utl::error FLW 70 "north strip of $::north_strip um is not a whole number of rows"
}

set die_height [expr {$::south_strip + $::partition_height + $::north_strip}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
utl::report "compact die $die_width x $die_height um, north strip $::north_strip um"
