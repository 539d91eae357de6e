# the partition's abstract and slow timing view, from its placed database,
# for the top until the partition flow writes its own
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
file mkdir $views

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(PARTITION_DB)

# The views' constraints leave the port drivers out, which a view would
# otherwise count into every arc.
read_sdc $::env(PARTITION_VIEWS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $views/rsi_partition.lef
write_timing_model -library_name rsi_partition -cell_name rsi_partition $views/rsi_partition.lib
