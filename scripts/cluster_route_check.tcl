read_db $::env(CLUSTER_RESULTS)/3_place.odb

# the platform's layer adjustment, M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# The clock tree is not built yet, so the core clock's single net of some
# 6,500 pins is left out rather than routed as one tree.
set report $::env(CLUSTER_BUILD)/congestion.rpt
file delete $report
global_route -skip_large_fanout_nets 1000 -congestion_report_file $report -verbose

# The router ends without an error where edges exceed the derated capacity but
# keep free tracks, so the report is counted: it lists each such edge.
set overflow 0
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $file
}
puts "global route overflow $overflow gcell edges"
if {$overflow > 0} {
  utl::error FLW 60 "global route leaves $overflow gcell edges over the derated capacity"
}
