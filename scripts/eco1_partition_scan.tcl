# release 1.0's chains, in order
set chains {}
set file [open $::env(ECO_START_CHAINS)]
foreach line [split [read $file] "\n"] {
  switch -regexp -matchvar fields -- $line {
    {^chain (\d+) } {
      lappend chains {}
    }
    {^  lockup (\S+) (\S+)} {
      set chain [lindex $chains end]
      lappend chain [list lockup [lindex $fields 1] [lindex $fields 2]]
      lset chains end $chain
    }
    {^  flop (\S+) (\S+) inverting} {
      set chain [lindex $chains end]
      lappend chain [list flop [lindex $fields 1] [lindex $fields 2]]
      lset chains end $chain
    }
    {^$} {}
    default {
      error "eco scan: unread line '$line'"
    }
  }
}
close $file

proc chain_inst {item} {
  set name [lindex $item 1]
  if {[lindex $item 0] == "flop"} {
    return [register [regsub {\$.*$} $name {}]]
  }
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "eco scan: no lockup latch $name"
  }
  return $inst
}

proc scan_output {item} {
  set inst [chain_inst $item]
  if {[lindex $item 0] == "flop"} {
    return [pin_net $inst QN]
  }
  return [pin_net $inst Q]
}

proc scan_input {item} {
  set inst [chain_inst $item]
  if {[lindex $item 0] == "flop"} {
    return [$inst findITerm SI]
  }
  return [$inst findITerm D]
}

# hold repair put buffers on scan connections: a connection is moved at its head, with its buffers
proc scan_head {item} {
  set pin [scan_input $item]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$pin getNet]
    set source [[driver $net] getInst]
    set master [[$source getMaster] getName]
    if {[llength [$net getITerms]] != 2 || (![string match BUF* $master] && ![string match HB* $master])} {
      return $pin
    }
    set pin [$source findITerm A]
  }
  error "eco scan: the scan connection into [lindex $item 1] is too deep"
}

proc flop_count {chain} {
  llength [lsearch -all -index 0 $chain flop]
}

# the pin that leads a chain's last output to scan_out, past port buffers that drive nothing else,
# and the register or latch behind it
proc scan_out_pin {k} {
  set net [[$::block findBTerm "scan_out\[$k\]"] getNet]
  set load ""
  set private 1
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DLL* $master]} {
      if {$load == ""} {
        error "eco scan: scan_out\[$k\] has no port buffer"
      }
      return [list $load $inst]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "eco scan: scan_out\[$k\] is driven through $master"
    }
    if {$private && ($load == "" || [llength [$net getITerms]] == 2)} {
      set load [$inst findITerm A]
    } else {
      set private 0
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco scan: scan_out\[$k\] is too deep"
}

proc is_first_stage {item} {
  regexp {stage1} [lindex $item 1]
}

# the new ring registers join the ring run of the last chain, ahead of its lockup latch back to clk
set last [expr {[llength $chains] - 1}]
set chain [lindex $chains $last]
set exit [lsearch -index 2 -all $chain ring_clk]
set exit [lindex $exit end]
set exit_latch [lindex $chain $exit]
if {[lindex $exit_latch 0] != "lockup"} {
  error "eco scan: the ring run of chain $last does not end in a lockup latch"
}
set before [lindex $chain [expr {$exit - 1}]]
if {[is_first_stage $before]} {
  error "eco scan: the ring run ends on a first stage"
}
set previous [scan_output $before]
if {[[scan_head $exit_latch] getNet] != $previous} {
  error "eco scan: chain $last is not connected as its list says"
}
set items {}
foreach flop $new_flops {
  reconnect [$flop findITerm SI] $previous
  set previous [pin_net $flop QN]
  lappend items [list flop [$flop getName] ring_clk]
}
reconnect [scan_head $exit_latch] $previous
lset chains $last [linsert $chain $exit {*}$items]

# the cuts move along the order, so that the chains keep lengths within one flop
set total 0
foreach chain $chains {
  incr total [flop_count $chain]
}
set count [llength $chains]
for {set k 0} {$k < $count - 1} {incr k} {
  set want [expr {$total / $count + ($k < $total % $count)}]
  set chain [lindex $chains $k]
  set next [lindex $chains [expr {$k + 1}]]
  set moved [expr {$want - [flop_count $chain]}]
  if {$moved < 0} {
    error "eco scan: chain $k would have to give flops back"
  }
  if {$moved == 0} {
    continue
  }

  # next chain: its entry latch, then the flops that move
  set entry [lindex $next 0]
  if {[lindex $entry 0] != "lockup" || [lindex [lindex $next $moved] 0] != "flop"
      || [lindex [lindex $next [expr {$moved + 1}]] 0] != "flop"} {
    error "eco scan: chain [expr {$k + 1}] does not start with a lockup latch and $moved plain flops"
  }
  set first [lindex $next 1]
  set end [lindex $next $moved]
  set after [lindex $next [expr {$moved + 1}]]
  if {[is_first_stage $end]} {
    error "eco scan: chain $k would end on a first stage"
  }

  lassign [scan_out_pin $k] out_pin source
  set tail [scan_output [lindex $chain end]]
  set entry_net [scan_output $entry]
  set end_net [scan_output $end]
  if {$source != [chain_inst [lindex $chain end]]} {
    error "eco scan: scan_out\[$k\] comes from [$source getName], not from [lindex $chain end 1]"
  }
  set first_head [scan_head $first]
  set after_head [scan_head $after]
  if {[$first_head getNet] != $entry_net || [$after_head getNet] != $end_net} {
    error "eco scan: chain [expr {$k + 1}] does not start as its list says"
  }
  reconnect $first_head $tail
  reconnect $after_head $entry_net
  reconnect $out_pin $end_net

  lset chains $k [concat $chain [lrange $next 1 $moved]]
  lset chains [expr {$k + 1}] [concat [list $entry] [lrange $next [expr {$moved + 1}] end]]
}

# the chain list, as the stitch step writes it
set file [open $::env(ECO_CHAINS) w]
for {set k 0} {$k < $count} {incr k} {
  set chain [lindex $chains $k]
  puts $file "chain $k scan_in\[$k\] scan_out\[$k\] flops [flop_count $chain]"
  foreach item $chain {
    lassign $item kind name domain
    if {$kind == "lockup"} {
      puts $file "  lockup $name $domain"
    } else {
      puts $file "  flop [string map {\\ {}} $name] $domain inverting"
    }
  }
}
close $file
puts "eco scan: [lmap chain $chains {flop_count $chain}] flops in $count chains"
