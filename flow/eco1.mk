# release 1.1: ERRORS cleared by a ring write, as patches on a copy of the sources and
# as an ECO on release 1.0's routed partition
ECO1_BUILD := $(REPO_ROOT)/build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_PATCHES := $(REPO_ROOT)/eco/rtl.patch $(wildcard $(REPO_ROOT)/eco/tb.patch)
ECO1_PARTITION_BUILD := $(ECO1_BUILD)/rsi_partition
ECO1_PARTITION_RTL = $(foreach unit,$(PARTITION_UNITS),$(ECO1_SOURCE)/rtl/rsi_$(unit).sv)

.PHONY: eco1-source eco1-synth eco1-faults

# The copy is made afresh each time, and files are replaced only where their content
# changed, so that later stages restart only from a real change.
eco1-source:
	rm -rf $(ECO1_BUILD)/fresh && mkdir -p $(ECO1_BUILD)/fresh $(ECO1_SOURCE)
	cp -r $(REPO_ROOT)/rtl $(REPO_ROOT)/tb $(REPO_ROOT)/tests $(ECO1_BUILD)/fresh/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_BUILD)/fresh < $$patch || exit 1; done
	rsync -r --checksum --delete $(ECO1_BUILD)/fresh/ $(ECO1_SOURCE)/
	rm -rf $(ECO1_BUILD)/fresh

# the errors run against deliberate faults of the patched RTL and legal variants of it, outside CI and sign-off
eco1-faults: eco1-source
	$(REPO_ROOT)/tests/run_eco1_faults.sh

# the patched partition, synthesized as release 1.0 was
eco1-synth:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory $(ECO1_PARTITION_BUILD)/synth.v

$(ECO1_PARTITION_BUILD)/synth.v: $(ECO1_PARTITION_RTL) $(PARTITION_SDC_SOURCES) $(REPO_ROOT)/tools/synth.tcl
	mkdir -p $(ECO1_PARTITION_BUILD)
	$(call synthesize,rsi_partition,$(ECO1_PARTITION_BUILD),$(PARTITION_SDC),$(PARTITION_THREADS),$(ECO1_PARTITION_RTL))

# partition: the change on release 1.0's routed database, then the flow's final report and GDS merge
ECO1_THREADS ?= 4
ECO1_PARTITION_STAGES = $(ECO1_PARTITION_BUILD)/stages
ECO1_PARTITION_RESULTS = $(ECO1_PARTITION_BUILD)/flow/results/asap7/rsi_partition/base
ECO1_PARTITION_VIEWS = $(ECO1_PARTITION_BUILD)/views
ECO1_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO1_PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(ECO1_PARTITION_BUILD)/flow \
  REPO_ROOT=$(REPO_ROOT) PARTITION_BUILD=$(ECO1_PARTITION_BUILD) PARTITION_SDC=$(PARTITION_SDC) \
  NUM_CORES=$(ECO1_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(PARTITION_DONT_USE)"

.PHONY: eco1-partition eco1-partition-views eco1-partition-signoff

$(ECO1_PARTITION_RESULTS)/6_1_fill.odb: $(PARTITION_RESULTS)/6_final.odb $(PARTITION_BUILD)/scan_chains.txt \
    $(REPO_ROOT)/scripts/eco1_partition.tcl $(REPO_ROOT)/scripts/eco1_partition_scan.tcl
	rm -rf $(ECO1_PARTITION_STAGES) && mkdir -p $(ECO1_PARTITION_STAGES) $(ECO1_PARTITION_RESULTS)
	cd $(ECO1_PARTITION_STAGES) && ECO_THREADS=$(ECO1_THREADS) ECO_STAGES=$(ECO1_PARTITION_STAGES) \
	  ECO_START_DB=$(PARTITION_RESULTS)/6_final.odb ECO_START_CHAINS=$(PARTITION_BUILD)/scan_chains.txt \
	  ECO_CHAINS=$(ECO1_PARTITION_STAGES)/scan_chains.txt ECO_SCAN_SCRIPT=$(REPO_ROOT)/scripts/eco1_partition_scan.tcl \
	  ECO_FILL_CELLS="$(ECO1_FILL_CELLS)" \
	  $(call layout_script,$(REPO_ROOT)/scripts/eco1_partition.tcl,$(ECO1_PARTITION_STAGES)/eco.log)
	cp $(PARTITION_RESULTS)/6_1_fill.sdc $(PARTITION_RESULTS)/6_final.sdc $(ECO1_PARTITION_RESULTS)/
	cp $(ECO1_PARTITION_STAGES)/scan_chains.txt $(ECO1_PARTITION_BUILD)/scan_chains.txt
	cp $(ECO1_PARTITION_STAGES)/3_route.odb $@

eco1-partition: $(ECO1_PARTITION_BUILD)/final.def

$(ECO1_PARTITION_BUILD)/final.def: $(ECO1_PARTITION_RESULTS)/6_1_fill.odb
	$(ECO1_PARTITION_FLOW) do-6_report do-gds
	cp $(ECO1_PARTITION_RESULTS)/6_final.gds $(ECO1_PARTITION_BUILD)/final.gds
	cp $(ECO1_PARTITION_RESULTS)/6_final.def $@

# views for the top, one corner a session as for release 1.0; the abstract must come out as release 1.0's
eco1_partition_view = cd $(ECO1_PARTITION_VIEWS) && PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS) \
  PARTITION_VIEWS=$(ECO1_PARTITION_VIEWS) PARTITION_SDC=$(PARTITION_VIEW_SDC) PARTITION_VIEW_CORNER=$(1) \
  $(call layout_script,$(REPO_ROOT)/scripts/partition_views.tcl,$(ECO1_PARTITION_VIEWS)/$(1).log)

eco1-partition-views: $(ECO1_PARTITION_VIEWS)/rsi_partition.lef

$(ECO1_PARTITION_VIEWS)/rsi_partition.lef: $(ECO1_PARTITION_BUILD)/final.def $(REPO_ROOT)/scripts/partition_views.tcl \
    $(PARTITION_VIEW_SDC)
	rm -rf $(ECO1_PARTITION_VIEWS) && mkdir -p $(ECO1_PARTITION_VIEWS)
	$(call eco1_partition_view,slow)
	$(call eco1_partition_view,fast)
	$(call eco1_partition_view,typical)
	python3 $(REPO_ROOT)/scripts/partition_supply_segments.py --lef $(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
	  --def $(ECO1_PARTITION_BUILD)/final.def
	cmp $(ECO1_PARTITION_VIEWS)/rsi_partition.lef $(PARTITION_VIEWS)/rsi_partition.lef

eco1-partition-signoff: eco1-partition eco1-synth
	cd $(REPO_ROOT) && signoff run signoff/rsi_partition_eco1.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# top: its cells and wires stay; only the merge takes the changed partition's GDS
ECO1_CLUSTER_BUILD := $(ECO1_BUILD)/rsi_cluster
ECO1_CLUSTER_RESULTS = $(ECO1_CLUSTER_BUILD)/flow/results/asap7/rsi_cluster/base
ECO1_CLUSTER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(ECO1_CLUSTER_BUILD)/flow \
  REPO_ROOT=$(REPO_ROOT) CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) \
  CLUSTER_PARTITION_GDS=$(ECO1_PARTITION_BUILD)/final.gds CLUSTER_PARTITION_CLOCKS="$(CLUSTER_PARTITION_CLOCKS)" \
  CLUSTER_PARTITION_LEF=$(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
  CLUSTER_PARTITION_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_slow.lib \
  CLUSTER_PARTITION_FAST_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_fast.lib \
  NUM_CORES=$(CLUSTER_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

.PHONY: eco1-cluster eco1-cluster-signoff eco1-layout

eco1-cluster: $(ECO1_CLUSTER_BUILD)/final.gds

$(ECO1_CLUSTER_BUILD)/final.gds: $(ECO1_PARTITION_VIEWS)/rsi_partition.lef $(CLUSTER_RESULTS)/6_final.def
	rm -rf $(ECO1_CLUSTER_BUILD) && mkdir -p $(ECO1_CLUSTER_RESULTS) $(ECO1_CLUSTER_BUILD)/flow/logs/asap7/rsi_cluster/base
	cp $(addprefix $(CLUSTER_RESULTS)/6_final.,def odb sdc v) $(ECO1_CLUSTER_RESULTS)/
	$(ECO1_CLUSTER_FLOW) do-gds
	cp $(CLUSTER_BUILD)/final.def $(ECO1_CLUSTER_BUILD)/final.def
	cmp $(ECO1_CLUSTER_BUILD)/final.def $(CLUSTER_RESULTS)/6_final.def
	cp $(CLUSTER_BUILD)/scan_chains.txt $(ECO1_CLUSTER_BUILD)/scan_chains.txt
	cp $(ECO1_CLUSTER_RESULTS)/6_final.gds $@

eco1-cluster-signoff: eco1-cluster eco1-source
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster_eco1.toml -j $(CLUSTER_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# both levels of release 1.1, from release 1.0's routed databases, which are built first
eco1-layout:
	$(MAKE) --no-print-directory partition-views
	$(MAKE) --no-print-directory cluster-final
	$(MAKE) --no-print-directory eco1-cluster

# pictures of the changed partition, the added cells marked
.PHONY: eco1-image
eco1-image: eco1-partition
	cd $(ECO1_PARTITION_BUILD) && QT_QPA_PLATFORM=offscreen ECO_LAYOUT=$(ECO1_PARTITION_BUILD)/final.def \
	  ECO_ADDED=$(ECO1_PARTITION_STAGES)/added_cells.txt ECO_IMAGE=$(REPO_ROOT)/doc/images/rsi_partition_eco1.png \
	  ECO_IMAGE_DETAIL=$(REPO_ROOT)/doc/images/rsi_partition_eco1_detail.png \
	  openroad -gui -exit -no_init $(REPO_ROOT)/scripts/eco1_image.tcl > image.log 2>&1

# the release's floorplan and scan targets held on the changed partition's placement, before fill:
# utilization, pins, banks, four chains within one flop, a lockup latch at every change of clock
.PHONY: eco1-check-floorplan
eco1-check-floorplan: eco1-partition
	python3 $(REPO_ROOT)/scripts/check_floorplan.py --def $(ECO1_PARTITION_STAGES)/2_place.def \
	  --config $(PARTITION_CONFIG) --chains $(ECO1_PARTITION_BUILD)/scan_chains.txt

# the project's own checks on release 1.1's netlists, parasitics, chains, RTL and bench
.PHONY: checks-eco1
checks-eco1:
	$(MAKE) --no-print-directory checks CHECKS_BUILD=$(REPO_ROOT)/build/checks_eco1 \
	  PARTITION_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_partition_eco1 TOP_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_cluster_eco1 \
	  PARTITION_CHAINS=$(ECO1_PARTITION_BUILD)/scan_chains.txt TOP_CHAINS=$(ECO1_CLUSTER_BUILD)/scan_chains.txt \
	  PARTITION_SYNTH_NETLIST=$(ECO1_PARTITION_BUILD)/synth.v RTL_DIR=$(ECO1_SOURCE)/rtl BENCH_DIR=$(ECO1_SOURCE)/tb

# hand-off views of release 1.1, as make views writes release 1.0's
.PHONY: views-eco1
views-eco1: eco1-cluster
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(REPO_ROOT)/build/views_eco1 \
	  VIEWS_PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS) VIEWS_CLUSTER_RESULTS=$(ECO1_CLUSTER_RESULTS)
