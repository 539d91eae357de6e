# until the tree is built, the constraints are read again from their source at every stage,
# because the exceptions on the scan ports follow the stitched chains
if {![[lindex [all_clocks] 0] is_propagated]} {
  read_sdc $::env(PARTITION_SDC_FILE)
}

source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M4 and above
set_wire_rc -clock -layers {M4 M5}
