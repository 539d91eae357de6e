# every flop outside the TAP becomes its scan twin; the TAP controls test and
# keeps plain flops, some with an asynchronous reset
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_en drives nothing"
}

# the twin has two pins more, so it replaces the flop under the same name
proc swap_in_twin {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set swapped 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
    continue
  }
  if {[string match u_tap.* [$inst getName]]} {
    incr kept
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      utl::error FLW 11 "no scan twin for [$inst getName] ($name)"
    }
    swap_in_twin $inst $twin $scan_enable
    incr swapped
  } else {
    lappend plain "[$inst getName] ($name)"
  }
}

# a flop without a twin would leave a hole in the chains
if {[llength $plain] > 0} {
  utl::error FLW 12 "flops without a scan twin: [join $plain {, }]"
}
utl::report "scan swap: $swapped flops, $kept TAP flops left plain"
