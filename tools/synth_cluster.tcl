# usage: gatesyn tools/synth_cluster.tcl OUT_DIR SDC THREADS PARTITION_LIB RTL_FILES..
lassign $argv out_dir sdc_file threads partition_lib
set rtl_files [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner, regular and low threshold, the partition's view last
foreach vt {RVT LVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $partition_lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Scan flops replace DFFHQN after the floorplan. The TAP keeps its
# asynchronous-reset flops, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# the partition is hardened apart and placed from its abstract
read_rtl -top rsi_cluster -blackbox rsi_partition $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_design_area > $out_dir/synth_area.txt
write_netlist -flat $out_dir/synth.v
