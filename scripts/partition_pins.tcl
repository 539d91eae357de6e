proc ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# spreads ports evenly over a stretch of one edge, given as shares of its length
proc place_edge {names edge first last} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set layer [expr {$edge in {top bottom} ? "M5" : "M4"}]
  set step [expr {($last - $first) * $length / max($count, 1)}]
  set position [expr {$first * $length + $step / 2}]
  foreach name $names {
    switch $edge {
      top {set location [list $position $die_height]}
      bottom {set location [list $position 0]}
      left {set location [list 0 $position]}
      right {set location [list $die_width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# north: test and ring control to the west, refill beat in the middle, bist to the east
set north_west [concat [ports scan_in*] {scan_en test_mode} \
  [ports part_id*] {ring_clk ring_rst_n}]
set beat [ports rf_data*]
set refill [concat [lrange $beat 0 63] {clk rst_n} [lrange $beat 64 end] \
  [ports rf_picture*] [ports rf_line*] [ports rf_group*] \
  [ports rf_watermark*] {rf_valid rf_credit}]
set north_east [concat {bist_start bist_done} [ports bist_fail*] \
  [ports scan_out*]]
place_edge $north_west top 0.03 0.12
place_edge $refill top 0.14 0.86
place_edge $north_east top 0.88 0.97

# south: segment data in pixel order, with the request and segment control in the middle
set segment [ports srch_seg_data*]
set control [concat {srch_req_valid srch_req_ready} \
  [ports srch_req_cmd*] [ports srch_req_x*] [ports srch_req_y*] \
  [ports srch_req_picture*] [ports srch_req_group*] [ports srch_req_line*] \
  {srch_seg_valid srch_seg_clamped srch_seg_empty} \
  [ports srch_seg_row*]]
place_edge [lrange $segment 0 223] bottom 0.02 0.45
place_edge $control bottom 0.45 0.55
place_edge [lrange $segment 224 end] bottom 0.55 0.98

# ring enters west and leaves east, level with the north band
place_edge [concat [ports ring_in_data*] {ring_in_valid ring_in_ready}] \
  left 0.75 0.95
place_edge [concat [ports ring_out_data*] {ring_out_valid ring_out_ready}] \
  right 0.75 0.95

# every port must have found its edge
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin place: $unplaced"
}
