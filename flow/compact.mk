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

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-routed compact-final compact-export \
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

compact-floorplan compact-place compact-cts compact-grt compact-route compact-routed compact-export \
    compact-route-check compact-ir compact-image: $(COMPACT_BUILD)/synth.v $(COMPACT_HOOKS)
	$(COMPACT_FLOW) $(subst cluster-routed,cluster-final,$(subst compact-,cluster-,$@))

# The hold ECO on the routed top: a delay cell ahead of each listed partition pin, where the flat timing
# across the hierarchy at FF reads less hold than the top's own timing through the partition's fast view.
# Pairs of load pin and cell. u_part7/srch_req_valid: +3.2 ps flat against +8.7 ps at the top on k26
# (runs/rsi_release_1_2.rst), the only end under the +5 ps floor.
COMPACT_HOLD_CELLS ?= u_part7/srch_req_valid HB1xp67_ASAP7_75t_R
COMPACT_ECO_BUILD = $(COMPACT_BUILD)/eco
COMPACT_ECO_STAGES = $(COMPACT_ECO_BUILD)/stages
COMPACT_ECO_RESULTS = $(COMPACT_ECO_BUILD)/flow/results/asap7/rsi_cluster/base
COMPACT_FILL_CELLS = $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
COMPACT_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(COMPACT_CONFIG) WORK_HOME=$(COMPACT_ECO_BUILD)/flow \
  REPO_ROOT=$(REPO_ROOT) CLUSTER_BUILD=$(COMPACT_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) \
  CLUSTER_PARTITION_GDS=$(ECO1_PARTITION_BUILD)/final.gds \
  CLUSTER_PARTITION_LEF=$(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
  CLUSTER_PARTITION_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_slow.lib \
  CLUSTER_PARTITION_FAST_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_fast.lib \
  NUM_CORES=$(COMPACT_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

# the list is part of the stage's input: a change of it redoes the ECO
$(COMPACT_ECO_BUILD)/hold_cells.txt: FORCE
	mkdir -p $(@D)
	echo "$(COMPACT_HOLD_CELLS)" | cmp -s - $@ || echo "$(COMPACT_HOLD_CELLS)" > $@

$(COMPACT_ECO_RESULTS)/6_final.def: $(COMPACT_RESULTS)/6_final.odb $(COMPACT_ECO_BUILD)/hold_cells.txt \
    $(REPO_ROOT)/scripts/compact_eco.tcl
	rm -rf $(COMPACT_ECO_STAGES) $(COMPACT_ECO_BUILD)/flow && mkdir -p $(COMPACT_ECO_STAGES) $(COMPACT_ECO_RESULTS) \
	  $(COMPACT_ECO_BUILD)/flow/logs/asap7/rsi_cluster/base
	cd $(COMPACT_ECO_STAGES) && ECO_THREADS=$(COMPACT_THREADS) ECO_STAGES=$(COMPACT_ECO_STAGES) \
	  ECO_START_DB=$(COMPACT_RESULTS)/6_final.odb ECO_HOLD_CELLS="$(COMPACT_HOLD_CELLS)" \
	  ECO_PARTITION_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_fast.lib \
	  ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_FILL_CELLS="$(COMPACT_FILL_CELLS)" \
	  $(call layout_script,$(REPO_ROOT)/scripts/compact_eco.tcl,$(COMPACT_ECO_STAGES)/eco.log)
	cp $(COMPACT_RESULTS)/6_final.sdc $(COMPACT_ECO_RESULTS)/
	cp $(COMPACT_ECO_STAGES)/3_route.odb $(COMPACT_ECO_RESULTS)/6_final.odb
	cp $(COMPACT_ECO_STAGES)/3_route.v $(COMPACT_ECO_RESULTS)/6_final.v
	cp $(COMPACT_ECO_STAGES)/3_route.def $@

$(COMPACT_ECO_RESULTS)/6_final.gds: $(COMPACT_ECO_RESULTS)/6_final.def $(ECO1_PARTITION_BUILD)/final.gds
	$(COMPACT_ECO_FLOW) do-gds

# the routed top after its hold ECO, at the paths that sign-off reads
compact-final: compact-routed
	$(MAKE) --no-print-directory -C $(REPO_ROOT) $(COMPACT_ECO_RESULTS)/6_final.gds
	cp $(COMPACT_ECO_RESULTS)/6_final.def $(COMPACT_BUILD)/final.def
	cp $(COMPACT_ECO_RESULTS)/6_final.gds $(COMPACT_BUILD)/final.gds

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
	  VIEWS_PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS) VIEWS_CLUSTER_RESULTS=$(COMPACT_ECO_RESULTS)
