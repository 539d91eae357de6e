# release 1.3: the watermark table kept through a core reset and the top's scan segments ended on clk, as
# patches on a copy of the sources and as an ECO on release 1.2's routed compact top
ECO2_BUILD := $(REPO_ROOT)/build/eco2
ECO2_SOURCE := $(ECO2_BUILD)/src
ECO2_CLUSTER_BUILD := $(ECO2_BUILD)/rsi_cluster
ECO2_PATCHES := $(ECO1_PATCHES) $(REPO_ROOT)/eco/rtl2.patch $(REPO_ROOT)/eco/tb2.patch

.PHONY: eco2-source

eco2-source:
	rm -rf $(ECO2_BUILD)/fresh && mkdir -p $(ECO2_BUILD)/fresh $(ECO2_SOURCE)
	cp -r $(REPO_ROOT)/rtl $(REPO_ROOT)/tb $(REPO_ROOT)/tests $(ECO2_BUILD)/fresh/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_BUILD)/fresh < $$patch || exit 1; done
	rsync -r --checksum --delete $(ECO2_BUILD)/fresh/ $(ECO2_SOURCE)/
	rm -rf $(ECO2_BUILD)/fresh

# the patched top, synthesized as release 1.0's was: the reference of the sign-off command's logic checks
ECO2_CLUSTER_RTL = $(ECO2_SOURCE)/rtl/rsi_pkg.sv $(filter-out %/rsi_pkg.sv,$(wildcard $(ECO2_SOURCE)/rtl/*.sv))

.PHONY: eco2-synth

eco2-synth:
	$(MAKE) --no-print-directory eco2-source
	$(MAKE) --no-print-directory $(ECO2_CLUSTER_BUILD)/synth.v

$(ECO2_CLUSTER_BUILD)/synth.v: $(ECO2_CLUSTER_RTL) $(CLUSTER_SDC) $(REPO_ROOT)/tools/synth_cluster.tcl $(CLUSTER_PARTITION_LIB)
	mkdir -p $(ECO2_CLUSTER_BUILD)
	$(call synthesize_cluster,$(ECO2_CLUSTER_BUILD),$(CLUSTER_SDC),$(CLUSTER_THREADS),$(CLUSTER_PARTITION_LIB),$(ECO2_CLUSTER_RTL))

# top: the change on release 1.2's routed top, then the flow's GDS merge in a work folder of its own
ECO2_THREADS ?= $(COMPACT_THREADS)
ECO2_STAGES = $(ECO2_CLUSTER_BUILD)/stages
ECO2_RESULTS = $(ECO2_CLUSTER_BUILD)/flow/results/asap7/rsi_cluster/base
ECO2_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(COMPACT_CONFIG) WORK_HOME=$(ECO2_CLUSTER_BUILD)/flow \
  REPO_ROOT=$(REPO_ROOT) CLUSTER_BUILD=$(COMPACT_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) \
  CLUSTER_PARTITION_GDS=$(ECO1_PARTITION_BUILD)/final.gds \
  CLUSTER_PARTITION_LEF=$(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
  CLUSTER_PARTITION_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_slow.lib \
  CLUSTER_PARTITION_FAST_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_fast.lib \
  NUM_CORES=$(ECO2_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

.PHONY: eco2-cluster eco2-layout eco2-signoff eco2-image checks-eco2 views-eco2

$(ECO2_STAGES)/3_route.def: $(COMPACT_ECO_RESULTS)/6_final.def $(REPO_ROOT)/scripts/eco2_cluster.tcl
	rm -rf $(ECO2_STAGES) && mkdir -p $(ECO2_STAGES)
	cd $(ECO2_STAGES) && ECO_THREADS=$(ECO2_THREADS) ECO_STAGES=$(ECO2_STAGES) \
	  ECO_START_DB=$(COMPACT_ECO_RESULTS)/6_final.odb ECO_START_CHAINS=$(COMPACT_BUILD)/scan_chains.txt \
	  ECO_CHAINS=$(ECO2_STAGES)/scan_chains.txt ECO_PARTITION_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_fast.lib \
	  ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_FILL_CELLS="$(COMPACT_FILL_CELLS)" \
	  $(call layout_script,$(REPO_ROOT)/scripts/eco2_cluster.tcl,$(ECO2_STAGES)/eco.log)

# then the hold ECO (e3): a delay cell ahead of each listed pin where the flat timing at SS read hold under the
# +5 ps floor; the list is a file, since its pin names hold '$'
ECO2_HOLD_LIST = $(REPO_ROOT)/flow/eco2_hold_cells.txt
ECO2_HOLD_STAGES = $(ECO2_CLUSTER_BUILD)/hold

$(ECO2_RESULTS)/6_final.def: $(ECO2_STAGES)/3_route.def $(ECO2_HOLD_LIST) $(REPO_ROOT)/scripts/compact_eco.tcl
	rm -rf $(ECO2_HOLD_STAGES) $(ECO2_CLUSTER_BUILD)/flow && mkdir -p $(ECO2_HOLD_STAGES) $(ECO2_RESULTS) \
	  $(ECO2_CLUSTER_BUILD)/flow/logs/asap7/rsi_cluster/base
	cd $(ECO2_HOLD_STAGES) && ECO_THREADS=$(ECO2_THREADS) ECO_STAGES=$(ECO2_HOLD_STAGES) \
	  ECO_START_DB=$(ECO2_STAGES)/3_route.odb ECO_HOLD_CELLS="$$(grep -v '^#' $(ECO2_HOLD_LIST))" \
	  ECO_PARTITION_LIB=$(ECO1_PARTITION_VIEWS)/rsi_partition_fast.lib \
	  ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_FILL_CELLS="$(COMPACT_FILL_CELLS)" \
	  $(call layout_script,$(REPO_ROOT)/scripts/compact_eco.tcl,$(ECO2_HOLD_STAGES)/eco.log)
	cp $(COMPACT_ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/
	cp $(ECO2_HOLD_STAGES)/3_route.odb $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_HOLD_STAGES)/3_route.v $(ECO2_RESULTS)/6_final.v
	cp $(ECO2_HOLD_STAGES)/3_route.def $@

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def $(ECO1_PARTITION_BUILD)/final.gds
	$(ECO2_FLOW) do-gds

eco2-cluster: compact-final
	$(MAKE) --no-print-directory -C $(REPO_ROOT) $(ECO2_RESULTS)/6_final.gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_CLUSTER_BUILD)/final.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_CLUSTER_BUILD)/final.gds
	cp $(ECO2_STAGES)/scan_chains.txt $(ECO2_CLUSTER_BUILD)/scan_chains.txt

# release 1.2's layouts, then the ECO
eco2-layout:
	$(MAKE) --no-print-directory compact-layout
	$(MAKE) --no-print-directory eco2-cluster

# the configuration's power sources are the compact top's bump plan, which the ECO keeps
eco2-signoff: eco2-cluster compact-export eco2-synth
	python3 $(REPO_ROOT)/scripts/config_sources.py $(REPO_ROOT)/signoff/rsi_cluster_eco2.toml $(COMPACT_BUILD)/bumps.toml
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster_eco2.toml -j $(COMPACT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco2-image: eco2-cluster
	cd $(ECO2_CLUSTER_BUILD) && QT_QPA_PLATFORM=offscreen CLUSTER_LAYOUT=$(ECO2_CLUSTER_BUILD)/final.def \
	  CLUSTER_IMAGE=$(REPO_ROOT)/doc/images/rsi_cluster_eco2.png CLUSTER_IMAGE_ROUTED=1 \
	  CLUSTER_PARTITION_LEF=$(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/cluster_image.tcl > routed_image.log 2>&1

# the project's own checks on release 1.3's netlists, parasitics, chains, RTL and bench
checks-eco2:
	$(MAKE) --no-print-directory checks CHECKS_BUILD=$(REPO_ROOT)/build/checks_eco2 FLAT_HOLD_MIN_PS=5 \
	  PARTITION_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_partition_eco1 TOP_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_cluster_eco2 \
	  PARTITION_CHAINS=$(ECO1_PARTITION_BUILD)/scan_chains.txt TOP_CHAINS=$(ECO2_CLUSTER_BUILD)/scan_chains.txt \
	  PARTITION_SYNTH_NETLIST=$(ECO1_PARTITION_BUILD)/synth.v RTL_DIR=$(ECO2_SOURCE)/rtl BENCH_DIR=$(ECO2_SOURCE)/tb

views-eco2: eco2-cluster
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(REPO_ROOT)/build/views_eco2 \
	  VIEWS_PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS) VIEWS_CLUSTER_RESULTS=$(ECO2_RESULTS)
