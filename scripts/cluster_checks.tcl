set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(CLUSTER_PARTITION_LIB)
read_db $::env(CLUSTER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name faults} {
  global failures
  if {[llength $faults] == 0} {
    puts "check $name: pass"
  } else {
    puts "check $name: FAIL, [llength $faults]: [join [lrange $faults 0 59] {, }]"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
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
read_sdc $::env(CLUSTER_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename original_$query $query
}
verdict constraints_match $empty_queries

# every endpoint has a setup or delay limit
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

# partitions: eight, fixed, unturned, in index order along one row on the
# south strip, channels of at most 12 um
set die [$block getDieArea]
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
set partition_faults {}
if {[dict size $partitions] != 8} {
  lappend partition_faults "[dict size $partitions] partitions"
}
set row_bottom ""
set previous_right ""
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $index]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend partition_faults "$name not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend partition_faults "$name turned [$inst getOrient]"
  }
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
  } elseif {[$box yMin] != $row_bottom} {
    lappend partition_faults "$name out of the row"
  }
  if {[microns [expr {[$box yMin] - [$die yMin]}]] > 10.0} {
    lappend partition_faults "$name [microns [expr {[$box yMin] - [$die yMin]}]] um above the south edge"
  }
  if {$previous_right ne ""} {
    set channel [microns [expr {[$box xMin] - $previous_right}]]
    if {$channel > 12.0 || $channel <= 0} {
      lappend partition_faults "channel of $channel um west of $name"
    }
  }
  set previous_right [$box xMax]
}
verdict partitions $partition_faults

# pins: links, core clock and reset in the middle third of the north edge,
# each engine port within one track of its partition's pin, ring, TAP and
# scan on the west edge
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set pin_faults {}
set third [expr {[$die dx] / 3}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  set box [$bterm getBBox]
  if {[regexp {^(row_|clk$|rst_n$)} $name]} {
    if {[side $bterm] ne "north" || [$box xMin] < [$die xMin] + $third || [$box xMax] > [$die xMax] - $third} {
      lappend pin_faults "$name not in the middle of the north edge"
    }
  } elseif {[string match srch_* $name]} {
    if {[side $bterm] ne "south"} {
      lappend pin_faults "$name on the [side $bterm] edge"
      continue
    }
    regexp {\[(\d+)\]$} $name -> index
    set width 0
    foreach mterm [[[dict get $partitions 0] getMaster] getMTerms] {
      if {[regsub {\[\d+\]$} [$mterm getName] {}] eq $base} {
        incr width
      }
    }
    set pin [expr {$width > 1 ? "$base\[[expr {$index % $width}]\]" : $base}]
    set iterm [[dict get $partitions [expr {$index / $width}]] findITerm $pin]
    set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2)}]]
    if {$offset > 0.048} {
      lappend pin_faults "$name $offset um from its partition's pin"
    }
  } elseif {[side $bterm] ne "west"} {
    lappend pin_faults "$name on the [side $bterm] edge"
  }
}
verdict pins $pin_faults

# layers: routing to M7 in the flow's settings, pins no higher, M8 and M9
# carry only the bump mesh
set layer_faults {}
set settings [open $::env(CLUSTER_CONFIG)]
set top_layer ""
foreach line [split [read $settings] "\n"] {
  regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $line -> top_layer
}
close $settings
if {$top_layer ne "M7"} {
  lappend layer_faults "routing up to '$top_layer'"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        lappend layer_faults "[$bterm getName] pin on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
    if {$straps == 0} {
      lappend layer_faults "no $net mesh on $layer"
    }
  }
}
verdict layers $layer_faults

# threshold mix: SLVT on at most 28% of the top's cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt_share [expr {$share > 28.0 ? [list "[format %.1f $share]% of $cells cells"] : {}}]

# scan: each chain traced in the layout from scan_in through its top flops
# into its partition and out at scan_out, as the chain list says, and every
# chain within 2% of the mean length
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan inputs, lockup latches and partition pins behind a net, through the
# buffers, delay cells and inverters that repair put in
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($master eq "rsi_partition" && [string match scan_in* $pin])
            || ([string match SDFH* $master] && $pin eq "SI")
            || ([string match DLL* $master] && $pin eq "D")} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[output_of $inst] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}
set listed [dict create]
set file [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) .* partition (\S+) chain (\d+)} $line -> chain partition partition_chain]} {
    dict set listed $chain partition [list $partition $partition_chain]
    dict set listed $chain flops {}
  } elseif {[regexp {^  flop (\S+)} $line -> flop]} {
    dict with listed $chain {
      lappend flops $flop
    }
  }
}
close $file

set partition_lengths [dict create]
set file [open $::env(PARTITION_SCAN_CHAIN_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) .* flops (\d+)} $line -> chain length]} {
    dict set partition_lengths $chain $length
  }
}
close $file

set scan_faults {}
set lengths {}
for {set k 0} {$k < 32} {incr k} {
  if {![dict exists $listed $k]} {
    lappend scan_faults "chain $k not listed"
    continue
  }
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set found {}
  set reached ""
  for {set step 0} {$step < 5000 && $reached eq ""} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend scan_faults "chain $k forks or stops after [llength $found] flops"
      break
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rsi_partition"} {
      set reached [list [$inst getName] [[$iterm getMTerm] getName]]
    } else {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [plain [$inst getName]]
      }
      set net [[output_of $inst] getNet]
    }
  }
  lassign [dict get $listed $k partition] partition partition_chain
  if {$reached ne [list $partition "scan_in\[$partition_chain\]"]} {
    lappend scan_faults "chain $k reaches '$reached'"
  }
  if {$found ne [dict get $listed $k flops]} {
    lappend scan_faults "chain $k has [llength $found] flops in the layout, [llength [dict get $listed $k flops]] listed"
  }
  set out_net [[[$block findInst $partition] findITerm "scan_out\[$partition_chain\]"] getNet]
  for {set step 0} {$step < 50} {incr step} {
    if {[llength [$out_net getBTerms]] > 0} {
      break
    }
    set buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    set out_net [[output_of $buffer] getNet]
  }
  if {[lsearch -exact [lmap bterm [$out_net getBTerms] {$bterm getName}] "scan_out\[$k\]"] < 0} {
    lappend scan_faults "chain $k leaves its partition elsewhere than scan_out\[$k\]"
  }
  lappend lengths [expr {[llength $found] + [dict get $partition_lengths $partition_chain]}]
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
foreach length $lengths {
  if {abs($length - $mean) > 0.02 * $mean} {
    lappend scan_faults "chain of $length flops against a mean of [format %.1f $mean]"
  }
}
verdict scan_chains $scan_faults
puts "scan chains: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, mean [format %.1f $mean]"

if {$failures > 0} {
  puts "checks: $failures failed"
  exit 1
}
puts "checks: all passed"
