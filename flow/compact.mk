# release 1.2: release 1.0's top netlist on a shorter outline, over release 1.1's partition
include $(REPO_ROOT)/tools/compact.mk

COMPACT_BUILD ?= $(REPO_ROOT)/build/rsi_cluster_compact
COMPACT_RESULTS = $(COMPACT_BUILD)/flow/results/asap7/rsi_cluster/base
COMPACT_CONFIG = $(REPO_ROOT)/flow/rsi_cluster_compact/config.mk
COMPACT_SIGNOFF_JOBS ?= $(CLUSTER_SIGNOFF_JOBS)
# the layout repeats exactly only at the thread count that it was built with
COMPACT_THREADS ?= 7

# the top's own flow, run on the compact settings, release 1.1's partition views and GDS, and a copy
# of release 1.0's synthesized netlist, which it never remakes
COMPACT_FLOW = $(MAKE) --no-print-directory -f $(REPO_ROOT)/flow/cluster.mk CLUSTER_BUILD=$(COMPACT_BUILD) \
  CLUSTER_THREADS=$(COMPACT_THREADS) \
  CLUSTER_CONFIG=$(COMPACT_CONFIG) PARTITION_ABSTRACT=$(ECO1_PARTITION_VIEWS) \
  PARTITION_FINAL_DB=$(ECO1_PARTITION_RESULTS)/6_final.odb CLUSTER_PARTITION_GDS=$(ECO1_PARTITION_BUILD)/final.gds \
  PARTITION_SCAN_CHAIN_FILE=$(ECO1_PARTITION_BUILD)/scan_chains.txt \
  CLUSTER_LAYOUT_HOOKS="$(COMPACT_LAYOUT_HOOKS)" CLUSTER_ROUTE_HOOKS="$(COMPACT_ROUTE_HOOKS)" \
  -o $(COMPACT_BUILD)/synth.v

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-export \
  compact-route-check compact-checks compact-ir compact-early compact-image compact-routed-image compact-signoff \
  compact-layout

$(COMPACT_BUILD)/synth.v: $(CLUSTER_BUILD)/synth.v
	mkdir -p $(@D)
	cp $< $@

# a change of the compact hooks restarts the flow from their stage
$(COMPACT_BUILD)/hooks.floorplan: $(REPO_ROOT)/scripts/compact_floorplan.tcl | $(COMPACT_BUILD)/synth.v
	rm -f $(COMPACT_RESULTS)/2_1_floorplan.odb
	touch $@

$(COMPACT_BUILD)/hooks.place: $(REPO_ROOT)/scripts/compact_place.tcl | $(COMPACT_BUILD)/synth.v
	rm -f $(COMPACT_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(COMPACT_BUILD)/hooks.cts: $(REPO_ROOT)/scripts/compact_post_cts.tcl | $(COMPACT_BUILD)/synth.v
	rm -f $(COMPACT_RESULTS)/4_1_cts.odb
	touch $@

COMPACT_HOOKS = $(addprefix $(COMPACT_BUILD)/hooks.,floorplan place cts)

compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-export \
    compact-route-check compact-ir compact-image: $(COMPACT_BUILD)/synth.v $(COMPACT_HOOKS)
	$(COMPACT_FLOW) $(subst compact-,cluster-,$@)

# the floorplan check: release 1.0's checks of the placed top, and the compact outline
compact-checks: $(COMPACT_BUILD)/synth.v $(COMPACT_HOOKS)
	$(COMPACT_FLOW) cluster-checks
	cd $(COMPACT_BUILD) && CLUSTER_DB=$(COMPACT_RESULTS)/3_place.odb \
	  $(call layout_script,$(REPO_ROOT)/scripts/compact_outline.tcl,$(COMPACT_BUILD)/outline.log)
	grep -E '^check' $(COMPACT_BUILD)/outline.log

compact-routed-image: compact-final
	cd $(COMPACT_BUILD) && QT_QPA_PLATFORM=offscreen CLUSTER_LAYOUT=$(COMPACT_BUILD)/final.def \
	  CLUSTER_IMAGE=$(REPO_ROOT)/doc/images/rsi_cluster_compact.png CLUSTER_IMAGE_ROUTED=1 \
	  CLUSTER_PARTITION_LEF=$(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/cluster_image.tcl > routed_image.log 2>&1

# the sign-off command's early checks on the placed layout, with the configuration that ships
compact-early: compact-export
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster_compact.toml -j $(CLUSTER_THREADS) \
	  --early $(COMPACT_BUILD)/placed.def --out $(COMPACT_BUILD)/early

# the configuration's power sources must be the bump plan of this layout
compact-signoff: compact-final compact-export eco1-source
	python3 $(REPO_ROOT)/scripts/config_sources.py $(REPO_ROOT)/signoff/rsi_cluster_compact.toml $(COMPACT_BUILD)/bumps.toml
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster_compact.toml -j $(COMPACT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# release 1.1's layouts, then the compact top
compact-layout:
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory eco1-partition-views
	$(MAKE) --no-print-directory compact-final

# the project's own checks on release 1.2's netlists, parasitics, chains, RTL and bench, with the flat
# timing held to +5 ps of hold
.PHONY: checks-compact views-compact
checks-compact:
	$(MAKE) --no-print-directory checks CHECKS_BUILD=$(REPO_ROOT)/build/checks_compact FLAT_HOLD_MIN_PS=5 \
	  PARTITION_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_partition_eco1 TOP_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_cluster_compact \
	  PARTITION_CHAINS=$(ECO1_PARTITION_BUILD)/scan_chains.txt TOP_CHAINS=$(COMPACT_BUILD)/scan_chains.txt \
	  PARTITION_SYNTH_NETLIST=$(ECO1_PARTITION_BUILD)/synth.v RTL_DIR=$(ECO1_SOURCE)/rtl BENCH_DIR=$(ECO1_SOURCE)/tb

# hand-off views of release 1.2
views-compact: compact-final
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(REPO_ROOT)/build/views_compact \
	  VIEWS_PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS) VIEWS_CLUSTER_RESULTS=$(COMPACT_RESULTS)
