read_db $::env(CLUSTER_RESULTS)/3_place.odb

# the platform's layer adjustment, M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# The clock tree is not built yet, so the core clock's single net of some
# 6,500 pins is left out rather than routed as one tree.
set build $::env(CLUSTER_BUILD)
global_route -skip_large_fanout_nets 1000 -congestion_report_file $build/congestion.rpt -verbose
