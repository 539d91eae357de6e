# die from the partition's outline: eight partitions in one row, a strip of
# port buffers under them and the link, crossbar and repeater strip above

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition_master [[ord::get_db] findMaster rsi_partition]
if {$partition_master eq "NULL"} {
  utl::error FLW 1 "rsi_partition has no abstract"
}
set ::partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set ::partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Partitions stand on a grid of 1.728 um in x and 8.64 um in y, the common
# multiple of the site, the row and the M4 to M7 tracks, so that their pins
# stay on the top's tracks.
set x_grid 1.728
set y_grid 8.64

set channel_least 9.0
set channel_most 12.0
set ::partition_pitch [expr {ceil(($::partition_width + $channel_least) / $x_grid) * $x_grid}]
set ::channel [expr {$::partition_pitch - $::partition_width}]
if {$::channel > $channel_most} {
  utl::error FLW 2 "channel of $::channel um between partitions"
}

# west and east margins, and the strips under and above the row
set ::edge_margin 10.368
set ::south_strip $y_grid
set ::north_strip 66.96

set die_width [expr {2 * $::edge_margin + 7 * $::partition_pitch + $::partition_width}]
set die_height [expr {$::south_strip + $::partition_height + $::north_strip}]

# core inset
set core_x 1.08
set core_y 0.54

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
utl::report "die $die_width x $die_height um, channel $::channel um, partition pitch $::partition_pitch um"
