# every flop becomes its scan twin; the scan inputs are joined when the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  error "scan_en drives nothing"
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
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin == "NULL"} {
      error "no scan twin for [$inst getName] ($name)"
    }
    swap_in_twin $inst $twin $scan_enable
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDFH|ICG)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}

# a flop without a twin would leave a hole in the chains
if {[llength $plain] > 0} {
  error "flops without a scan twin: [join $plain {, }]"
}
puts "scan swap: $swapped flops"
