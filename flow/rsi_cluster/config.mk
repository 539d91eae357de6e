export DESIGN_NAME = rsi_cluster
export DESIGN_NICKNAME = rsi_cluster
export PLATFORM = asap7

CLUSTER_SCRIPTS = $(REPO_ROOT)/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES = $(CLUSTER_BUILD)/synth.v
export SDC_FILE = $(CLUSTER_SDC)
export CLUSTER_SDC_FILE = $(CLUSTER_SDC)

# libraries: regular and low threshold as in synthesis; setup at the slow
# corner, hold at the fast one, each with the partition's view of that corner
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLUSTER_PARTITION_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLUSTER_PARTITION_FAST_LIB)
export LAYER_PARASITICS_FILE = $(CLUSTER_SCRIPTS)/cluster_timing.tcl

# partition abstract and layout
export ADDITIONAL_LEFS += $(CLUSTER_PARTITION_LEF)
export ADDITIONAL_LIBS += $(CLUSTER_PARTITION_LIB)
export ADDITIONAL_GDS += $(CLUSTER_PARTITION_GDS)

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

# clock tree: fences released, skew bounded, the partitions' insertion delay
# from their views; port delays follow the tree before repair
export PRE_CTS_TCL = $(CLUSTER_SCRIPTS)/cluster_pre_cts.tcl
# the partition's own register insertion at each corner, against which the
# tree step balances the partitions' registers with the top's
export CLUSTER_PARTITION_CLOCKS
# Every level of the tree but the registers' own nets takes the builder's
# non-default rule, and the root is a BUFx24, which brings the partitions'
# clock pins from about 520 to 445 ps at the slow corner.
export CTS_ARGS = -max_skew 30 -apply_ndr full -root_buf BUFx24_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_SCRIPTS)/cluster_post_cts.tcl
# A hold margin just under 0 keeps the repair from padding ends that already
# meet hold. At 0 the repair after global routing put 9,045 delay cells on 138
# failing ends, nearly all of them on paths that met. Ends left within 1 ps
# are closed on the extracted routes.
export HOLD_SLACK_MARGIN = -1

# sign-off's extraction reads the link inputs a few ps worse than the flow's
export SETUP_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
