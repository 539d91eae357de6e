# the top's synthesis call, beside those of tools.mk

# $(call synthesize_cluster,OUT_DIR,SDC,THREADS,PARTITION_LIB,SOURCES)
synthesize_cluster = $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth_cluster.tcl $(1) $(2) $(3) $(4) $(5) \
  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }

# hooks of the top's layout flow that hold the layout tool's own commands
CLUSTER_LAYOUT_HOOKS = PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/cluster_global_route.tcl \
  POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/cluster_detail_route.tcl
CLUSTER_ROUTE_HOOKS = $(TOOLS_DIR)/cluster_global_route.tcl $(TOOLS_DIR)/cluster_detail_route.tcl
