# top pins: engine interfaces south under each partition's own srch_ pins,
# links and the core clock and reset grouped at the middle of the north edge,
# ring, TAP and scan on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc on_track {position offset pitch} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

set placed [dict create]
set ports_of [dict create]
foreach bterm [$block getBTerms] {
  dict lappend ports_of [port_base [$bterm getName]] [$bterm getName]
}

# south: each engine port below its partition's pin
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
set master [[dict get $partitions 0] getMaster]
set bus_width [dict create]
foreach mterm [$master getMTerms] {
  dict incr bus_width [port_base [$mterm getName]]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [port_base $name]
  if {![string match srch_* $base]} {
    continue
  }
  set width [dict get $bus_width $base]
  set index [port_index $name]
  set inst [dict get $partitions [expr {$index / $width}]]
  set pin $base
  if {$width > 1} {
    set pin "$base\[[expr {$index % $width}]\]"
  }
  set box [[$inst findITerm $pin] getBBox]
  set x [on_track [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  dict set placed $name 1
}

# north: link by link, with clk and rst_n between links 3 and 4
set link_ports {row_valid row_ready row_last row_picture row_line row_group row_data}
set north {}
for {set link 0} {$link < 8} {incr link} {
  if {$link == 4} {
    lappend north clk rst_n
  }
  foreach base $link_ports {
    set width [expr {[llength [dict get $ports_of $base]] / 8}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend north "$base\[[expr {$link * $width + $bit}]\]"
    }
  }
}

set north_pitch 0.240
set x [on_track [expr {($die_width - ([llength $north] - 1) * $north_pitch) / 2.0}] 0.012 0.048]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
  dict set placed $name 1
  set x [expr {$x + $north_pitch}]
}

# west: from the north corner down, ring first, scan last
set west {ring_clk ring_rst_n}
foreach pattern {ring_in_* ring_out_* tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*} {
  set ports [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [lsearch -exact $west $name] >= 0} {
      continue
    }
    set name
  }]
  lappend west {*}[lsort -dictionary $ports]
}

set west_pitch [expr {floor(($die_height - 4.0) / [llength $west] / 0.048) * 0.048}]
set y [on_track [expr {$die_height - 2.0}] 0.012 0.048]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  dict set placed $name 1
  set y [expr {$y - $west_pitch}]
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 4 "port [$bterm getName] has no side"
  }
}
