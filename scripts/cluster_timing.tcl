source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M4 and above
set_wire_rc -clock -layers {M4 M5}

# The kit gives the mesh layers no resistance, which stops the drop analysis
# of the final report; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
