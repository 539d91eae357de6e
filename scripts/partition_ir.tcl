set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(PARTITION_RESULTS)/$::env(PARTITION_STAGE).odb
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# peak load: every register toggling at a fifth of the clock rate, and 3 mW in each bank
set_power_activity -global -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
report_power

# the top feeds the partition at its M6 pins
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(PARTITION_BUILD)/ir_$net.csv
}
