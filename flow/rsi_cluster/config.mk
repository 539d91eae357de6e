export DESIGN_NAME = rsi_cluster
export DESIGN_NICKNAME = rsi_cluster
export PLATFORM = asap7

CLUSTER_SCRIPTS = $(REPO_ROOT)/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES = $(CLUSTER_BUILD)/synth.v
export SDC_FILE = $(CLUSTER_SDC)

# libraries: slow corner, regular and low threshold as in synthesis
export ASAP7_USE_VT = RVT LVT
export CORNER = WC

# partition abstract
export ADDITIONAL_LEFS += $(CLUSTER_PARTITION_LEF)
export ADDITIONAL_LIBS += $(CLUSTER_PARTITION_LIB)

# floorplan: die from the partition's size, partitions, pins, scan flops, grid
export PRE_FLOORPLAN_TCL = $(CLUSTER_SCRIPTS)/cluster_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CLUSTER_SCRIPTS)/cluster_partitions.tcl
export IO_CONSTRAINTS = $(CLUSTER_SCRIPTS)/cluster_pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PRE_PDN_TCL = $(CLUSTER_SCRIPTS)/cluster_scan_swap.tcl
export PDN_TCL = $(CLUSTER_SCRIPTS)/cluster_pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_SCRIPTS)/cluster_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_SCRIPTS)/cluster_scan.tcl
export POST_RESIZE_TCL = $(CLUSTER_SCRIPTS)/cluster_resize.tcl
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export TNS_END_PERCENT = 100

# scan: 32 chains, each a top segment ahead of one partition chain
export SCAN_CHAIN_FILE = $(CLUSTER_BUILD)/scan_chains.txt

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
