set_thread_count $::env(VIEWS_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_${process}_nldm_2{11120,20122,20123}.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$::env(VIEWS_PARTITION_LIB) ne ""} {
  read_liberty $::env(VIEWS_PARTITION_LIB)
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Insertion delays are given at the corner itself, so the sign-off's 5% derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# late arrival of the rising edge, registers apart from macros and partitions
set lines {}
set block [ord::get_db_block]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set sinks [dict create registers {} macros {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    set class [expr {[$master isBlock] ? "macros" : "registers"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    dict lappend sinks $class [list $arrival [get_full_name $pin]]
  }
  dict for {class found} $sinks {
    if {![llength $found]} {
      continue
    }
    set times [lmap item $found {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sorted [lsort -real -index 0 $found]
    lappend lines [format "%s %s %s %d %.1f %.1f %.1f %s %s" $corner $clock $class [llength $found] \
      [lindex $sorted 0 0] $mean [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
  }
}

set file [open $::env(VIEWS_CLOCKS) w]
puts $file "# corner clock sinks count min mean max earliest latest, in ps from the clock port"
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
