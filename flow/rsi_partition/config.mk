export DESIGN_NAME = rsi_partition
export DESIGN_NICKNAME = rsi_partition
export PLATFORM = asap7

PARTITION_SCRIPTS = $(REPO_ROOT)/scripts
RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PARTITION_BUILD)/synth.v
export SDC_FILE = $(PARTITION_SDC)
export PARTITION_SDC_FILE = $(PARTITION_SDC)

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB)
export ADDITIONAL_LEFS += $(RAM_LEF)
export ADDITIONAL_LIBS += $(RAM_LIB)
export LAYER_PARASITICS_FILE = $(PARTITION_SCRIPTS)/partition_timing.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# floorplan: die, pins, bank row, rows, grid, scan flops
export DIE_AREA = 0 0 159.948 105.3
export CORE_AREA = 1.08 1.08 158.868 104.22
export FOOTPRINT_TCL = $(PARTITION_SCRIPTS)/partition_pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_SCRIPTS)/partition_macros.tcl
export BANK_CHANNEL = 6.0
export PDN_TCL = $(PARTITION_SCRIPTS)/partition_pdn.tcl
export POST_PDN_TCL = $(PARTITION_SCRIPTS)/partition_pdn_keepout.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_SCRIPTS)/scan_swap.tcl

# the bank channels carry pin escapes and the bank clock only, so they get no rows
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# placement: chains stitched after the first pass, then timing-driven
export SCAN_CHAINS = 4
export SCAN_CHAIN_FILE = $(PARTITION_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# clock tree: skew bounded, trunk rule set by the hook; margins are in ps, the unit of the libraries
export CTS_ARGS = -max_skew 20 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PARTITION_SCRIPTS)/partition_pre_cts.tcl
export POST_CTS_TCL = $(PARTITION_SCRIPTS)/partition_post_cts.tcl
export BANK_CLOCK_LEAD = 80

# a few ps of hold are kept for the top's flat timing, which reads hold inside the block worse
export HOLD_SLACK_MARGIN = 6

# final report by corner
export POST_FINAL_REPORT_TCL = $(PARTITION_SCRIPTS)/partition_final_report.tcl
