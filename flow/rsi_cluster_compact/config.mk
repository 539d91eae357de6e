# release 1.0's top flow on the shorter outline of release 1.2
include $(REPO_ROOT)/flow/rsi_cluster/config.mk

# floorplan: release 1.0's die, north strip cut to 193 rows
export PRE_FLOORPLAN_TCL = $(CLUSTER_SCRIPTS)/compact_floorplan.tcl
export COMPACT_NORTH_STRIP ?= 52.11

# placement: the strip's arrangement (release, bands or columns)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_SCRIPTS)/compact_place.tcl
export COMPACT_ARRANGEMENT ?= repeaters
export COMPACT_COLUMN_WIDTH ?= 8.64
export COMPACT_CONE_DEPTH ?= 3
export COMPACT_BIT_GROUPS ?= 21
export COMPACT_REPEATER_WIDTH ?= 6.48
export COMPACT_GATE_BOX ?= 4.32
export COMPACT_BANDS ?= 8
export COMPACT_STRIPE_SHARE ?= 0.35
export COMPACT_CROSSBAR_WIDTH ?= 75.6

# clock tree: the link entries' clock gates one level up the tree, off by default
# (runs k21 and k22)
export POST_CTS_TCL = $(CLUSTER_SCRIPTS)/compact_post_cts.tcl
export COMPACT_LINK_ADVANCE ?= 0

# +5 ps of hold at FF at the top, in every mode
export HOLD_SLACK_MARGIN = 5

# routing as release 1.0, stated here for the floorplan check, which reads this file
export MAX_ROUTING_LAYER = M7
