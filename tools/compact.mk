# hooks of the compact top's layout flow that hold the layout tool's own commands
COMPACT_LAYOUT_HOOKS = PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/cluster_global_route.tcl \
  POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/compact_detail_route.tcl
COMPACT_ROUTE_HOOKS = $(TOOLS_DIR)/cluster_global_route.tcl $(TOOLS_DIR)/compact_detail_route.tcl
