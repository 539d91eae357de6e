set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(CLUSTER_PARTITION_LIB)
read_db $::env(CLUSTER_RESULTS)/3_place.odb
read_sdc $::env(CLUSTER_SDC)
source $platform/setRC.tcl

set build $::env(CLUSTER_BUILD)
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v

# timing at placement, slow corner with its derates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $build/placed_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/placed_hold.rpt
puts "placed setup wns [format %.1f [worst_slack -max]] ps tns [format %.1f [total_negative_slack -max]] ps"
puts "placed hold wns [format %.1f [worst_slack -min]] ps tns [format %.1f [total_negative_slack -min]] ps"
report_design_area

source [file join [file dirname [info script]] cluster_bumps.tcl]
