set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(CLUSTER_PARTITION_LIB)
read_db $::env(CLUSTER_DB)
read_sdc $::env(CLUSTER_SDC)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# peak load: every register toggling at a fifth of the clock rate, and each
# partition at the power of its own peak-load estimate
set_power_activity -global -activity 0.2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsi_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PARTITION_POWER_MW) / 1000.0}]
  }
}
report_power

# the bumps as sources: 16 um squares on the 50 um grid
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {int($width / 50.0) + 1}]
set rows [expr {int($height / 50.0) + 1}]
set x0 [expr {($width - ($columns - 1) * 50.0) / 2.0}]
set y0 [expr {($height - ($rows - 1) * 50.0) / 2.0}]
set supply 0.63
set build $::env(CLUSTER_BUILD)
foreach net {VDD VSS} {
  set file [open $build/bumps_$net.txt w]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      if {(($i + $j) % 2 == 0) == ($net eq "VDD")} {
        puts $file [format "%.3f, %.3f, 16, %.2f" [expr {$x0 + $i * 50.0}] [expr {$y0 + $j * 50.0}] \
          [expr {$net eq "VDD" ? $supply : 0.0}]]
      }
    }
  }
  close $file
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build/bumps_$net.txt -voltage_file $build/ir_$net.csv
}

# drop at the partitions' supply pins and at the top's own cells, in % of the
# supply, against the top's share of 1.8%
set over {}
foreach net {VDD VSS} {
  set partition_worst 0.0
  set cell_worst 0.0
  set file [open $build/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($voltage - ($net eq "VDD" ? $supply : 0.0)) / $supply * 100.0}]
    if {[string match u_part* $inst]} {
      set partition_worst [expr {max($partition_worst, $drop)}]
    } else {
      set cell_worst [expr {max($cell_worst, $drop)}]
    }
  }
  close $file
  puts [format "ir %s partition pins %.2f%% top cells %.2f%%" $net $partition_worst $cell_worst]
  if {max($partition_worst, $cell_worst) > 1.8} {
    lappend over $net
  }
}
if {[llength $over] > 0} {
  utl::error FLW 50 "static drop above 1.8% on [join $over { and }]"
}
