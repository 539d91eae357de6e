# release 1.4: a link takes a beat only where its port transfers it, as a patch on a copy of release 1.3's
# sources and as an ECO on release 1.3's routed top
ECO3_BUILD := $(REPO_ROOT)/build/eco3
ECO3_SOURCE := $(ECO3_BUILD)/src
ECO3_CLUSTER_BUILD := $(ECO3_BUILD)/rsi_cluster
ECO3_PATCHES := $(ECO2_PATCHES) $(REPO_ROOT)/eco/rtl3.patch $(REPO_ROOT)/eco/tb3.patch

.PHONY: eco3-source eco3-synth eco3-cluster eco3-layout eco3-signoff eco3-image checks-eco3 views-eco3

eco3-source:
	rm -rf $(ECO3_BUILD)/fresh && mkdir -p $(ECO3_BUILD)/fresh $(ECO3_SOURCE)
	cp -r $(REPO_ROOT)/rtl $(REPO_ROOT)/tb $(REPO_ROOT)/tests $(ECO3_BUILD)/fresh/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_BUILD)/fresh < $$patch || exit 1; done
	rsync -r --checksum --delete $(ECO3_BUILD)/fresh/ $(ECO3_SOURCE)/
	rm -rf $(ECO3_BUILD)/fresh

# the patched top, synthesized as release 1.0's was: the reference of the sign-off command's logic checks
ECO3_CLUSTER_RTL = $(ECO3_SOURCE)/rtl/rsi_pkg.sv $(filter-out %/rsi_pkg.sv,$(wildcard $(ECO3_SOURCE)/rtl/*.sv))

eco3-synth:
	$(MAKE) --no-print-directory eco3-source
	$(MAKE) --no-print-directory $(ECO3_CLUSTER_BUILD)/synth.v

$(ECO3_CLUSTER_BUILD)/synth.v: $(ECO3_CLUSTER_RTL) $(CLUSTER_SDC) $(REPO_ROOT)/tools/synth_cluster.tcl $(CLUSTER_PARTITION_LIB)
	mkdir -p $(ECO3_CLUSTER_BUILD)
	$(call synthesize_cluster,$(ECO3_CLUSTER_BUILD),$(CLUSTER_SDC),$(CLUSTER_THREADS),$(CLUSTER_PARTITION_LIB),$(ECO3_CLUSTER_RTL))

# top: pins moved on release 1.3's routed top, then the flow's GDS merge in a work folder of its own
ECO3_STAGES = $(ECO3_CLUSTER_BUILD)/stages
ECO3_RESULTS = $(ECO3_CLUSTER_BUILD)/flow/results/asap7/rsi_cluster/base
ECO3_FLOW = $(subst WORK_HOME=$(ECO2_CLUSTER_BUILD)/,WORK_HOME=$(ECO3_CLUSTER_BUILD)/,$(ECO2_FLOW))

# each link's valid gated by rst_n, as its port's row_ready is
ECO3_GATES = $(foreach link,0 1 2 3 4 5 6 7,row_valid[$(link)] row_ready[$(link)] rst_n eco_link_valid_$(link))

$(ECO3_RESULTS)/6_final.def: $(ECO2_RESULTS)/6_final.def $(REPO_ROOT)/scripts/eco_port_gates.tcl
	rm -rf $(ECO3_STAGES) $(ECO3_CLUSTER_BUILD)/flow && mkdir -p $(ECO3_STAGES) $(ECO3_RESULTS) \
	  $(ECO3_CLUSTER_BUILD)/flow/logs/asap7/rsi_cluster/base
	cd $(ECO3_STAGES) && ECO_THREADS=$(ECO2_THREADS) ECO_STAGES=$(ECO3_STAGES) \
	  ECO_START_DB=$(ECO2_RESULTS)/6_final.odb ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_GATES="$(ECO3_GATES)" \
	  ECO_FILL_CELLS="$(COMPACT_FILL_CELLS)" \
	  $(call layout_script,$(REPO_ROOT)/scripts/eco_port_gates.tcl,$(ECO3_STAGES)/eco.log)
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/
	cp $(ECO3_STAGES)/3_route.odb $(ECO3_RESULTS)/6_final.odb
	cp $(ECO3_STAGES)/3_route.v $(ECO3_RESULTS)/6_final.v
	cp $(ECO3_STAGES)/3_route.def $@

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.def $(ECO1_PARTITION_BUILD)/final.gds
	$(ECO3_FLOW) do-gds

# the scan chains are release 1.3's
eco3-cluster: eco2-cluster
	$(MAKE) --no-print-directory -C $(REPO_ROOT) $(ECO3_RESULTS)/6_final.gds
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_CLUSTER_BUILD)/final.def
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3_CLUSTER_BUILD)/final.gds
	cp $(ECO2_CLUSTER_BUILD)/scan_chains.txt $(ECO3_CLUSTER_BUILD)/scan_chains.txt

eco3-layout:
	$(MAKE) --no-print-directory eco2-layout
	$(MAKE) --no-print-directory eco3-cluster

eco3-signoff: eco3-cluster compact-export eco3-synth
	python3 $(REPO_ROOT)/scripts/config_sources.py $(REPO_ROOT)/signoff/rsi_cluster_eco3.toml $(COMPACT_BUILD)/bumps.toml
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster_eco3.toml -j $(COMPACT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco3-image: eco3-cluster
	cd $(ECO3_CLUSTER_BUILD) && QT_QPA_PLATFORM=offscreen CLUSTER_LAYOUT=$(ECO3_CLUSTER_BUILD)/final.def \
	  CLUSTER_IMAGE=$(REPO_ROOT)/doc/images/rsi_cluster_eco3.png CLUSTER_IMAGE_ROUTED=1 \
	  CLUSTER_PARTITION_LEF=$(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/cluster_image.tcl > routed_image.log 2>&1

checks-eco3:
	$(MAKE) --no-print-directory checks CHECKS_BUILD=$(REPO_ROOT)/build/checks_eco3 FLAT_HOLD_MIN_PS=5 \
	  PARTITION_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_partition_eco1 TOP_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_cluster_eco3 \
	  PARTITION_CHAINS=$(ECO1_PARTITION_BUILD)/scan_chains.txt TOP_CHAINS=$(ECO3_CLUSTER_BUILD)/scan_chains.txt \
	  PARTITION_SYNTH_NETLIST=$(ECO1_PARTITION_BUILD)/synth.v RTL_DIR=$(ECO3_SOURCE)/rtl BENCH_DIR=$(ECO3_SOURCE)/tb

views-eco3: eco3-cluster
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(REPO_ROOT)/build/views_eco3 \
	  VIEWS_PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS) VIEWS_CLUSTER_RESULTS=$(ECO3_RESULTS)
