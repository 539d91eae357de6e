set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(PARTITION_RESULTS)/3_place.odb
set block [ord::get_db_block]
set failures 0

proc verdict {name faults} {
  global failures
  if {[llength $faults] == 0} {
    puts "check $name: pass"
  } else {
    puts "check $name: FAIL, [llength $faults]: [join [lrange $faults 0 19] {, }]"
    incr failures
  }
}

# constraints: every query of the SDC must find something
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(PARTITION_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename original_$query $query
}
verdict constraints_match $empty_queries

# every endpoint has a setup or delay limit; the constraints cut hold on purpose on some
check_setup -verbose -unconstrained_endpoints > unconstrained.txt
set unconstrained {}
set file [open unconstrained.txt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0 || [get_property $object slack_max] == "INF"} {
    lappend unconstrained $name
  }
}
close $file
verdict constrained_endpoints $unconstrained

# macros: placed, fixed, inside the core, turned as the floorplan says, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_faults "$name turned [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
verdict macros $macro_faults

set placement_faults {}
if {[catch {check_placement -verbose} result]} {
  lappend placement_faults $result
}
verdict placement $placement_faults

# supplies: every supply pin on a net of its kind, and each grid whole
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $kind} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    lappend supply_faults "grid $net"
  }
}
verdict supplies $supply_faults

if {$failures > 0} {
  exit 1
}
