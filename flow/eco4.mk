# release 1.5: ring node 8 takes a flit only where the ring port transfers it, as a patch on a copy of
# release 1.4's sources and as an ECO on release 1.4's routed top
ECO4_BUILD := $(REPO_ROOT)/build/eco4
ECO4_SOURCE := $(ECO4_BUILD)/src
ECO4_CLUSTER_BUILD := $(ECO4_BUILD)/rsi_cluster
ECO4_PATCHES := $(ECO3_PATCHES) $(REPO_ROOT)/eco/rtl4.patch $(REPO_ROOT)/eco/tb4.patch

.PHONY: eco4-source eco4-synth eco4-cluster eco4-layout eco4-signoff eco4-image checks-eco4 views-eco4

eco4-source:
	rm -rf $(ECO4_BUILD)/fresh && mkdir -p $(ECO4_BUILD)/fresh $(ECO4_SOURCE)
	cp -r $(REPO_ROOT)/rtl $(REPO_ROOT)/tb $(REPO_ROOT)/tests $(ECO4_BUILD)/fresh/
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_BUILD)/fresh < $$patch || exit 1; done
	rsync -r --checksum --delete $(ECO4_BUILD)/fresh/ $(ECO4_SOURCE)/
	rm -rf $(ECO4_BUILD)/fresh

# the patched top, synthesized as release 1.0's was: the reference of the sign-off command's logic checks
ECO4_CLUSTER_RTL = $(ECO4_SOURCE)/rtl/rsi_pkg.sv $(filter-out %/rsi_pkg.sv,$(wildcard $(ECO4_SOURCE)/rtl/*.sv))

eco4-synth:
	$(MAKE) --no-print-directory eco4-source
	$(MAKE) --no-print-directory $(ECO4_CLUSTER_BUILD)/synth.v

$(ECO4_CLUSTER_BUILD)/synth.v: $(ECO4_CLUSTER_RTL) $(CLUSTER_SDC) $(REPO_ROOT)/tools/synth_cluster.tcl $(CLUSTER_PARTITION_LIB)
	mkdir -p $(ECO4_CLUSTER_BUILD)
	$(call synthesize_cluster,$(ECO4_CLUSTER_BUILD),$(CLUSTER_SDC),$(CLUSTER_THREADS),$(CLUSTER_PARTITION_LIB),$(ECO4_CLUSTER_RTL))

# top: one gate added on release 1.4's routed top, then the flow's GDS merge in a work folder of its own
ECO4_STAGES = $(ECO4_CLUSTER_BUILD)/stages
ECO4_RESULTS = $(ECO4_CLUSTER_BUILD)/flow/results/asap7/rsi_cluster/base
ECO4_FLOW = $(subst WORK_HOME=$(ECO3_CLUSTER_BUILD)/,WORK_HOME=$(ECO4_CLUSTER_BUILD)/,$(ECO3_FLOW))

$(ECO4_RESULTS)/6_final.def: $(ECO3_RESULTS)/6_final.def $(REPO_ROOT)/scripts/eco_port_gates.tcl
	rm -rf $(ECO4_STAGES) $(ECO4_CLUSTER_BUILD)/flow && mkdir -p $(ECO4_STAGES) $(ECO4_RESULTS) \
	  $(ECO4_CLUSTER_BUILD)/flow/logs/asap7/rsi_cluster/base
	cd $(ECO4_STAGES) && ECO_THREADS=$(ECO2_THREADS) ECO_STAGES=$(ECO4_STAGES) \
	  ECO_START_DB=$(ECO3_RESULTS)/6_final.odb ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 \
	  ECO_GATES="ring_in_valid ring_in_ready ring_rst_n eco_ring_valid" \
	  ECO_FILL_CELLS="$(COMPACT_FILL_CELLS)" \
	  $(call layout_script,$(REPO_ROOT)/scripts/eco_port_gates.tcl,$(ECO4_STAGES)/eco.log)
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/
	cp $(ECO4_STAGES)/3_route.odb $(ECO4_RESULTS)/6_final.odb
	cp $(ECO4_STAGES)/3_route.v $(ECO4_RESULTS)/6_final.v
	cp $(ECO4_STAGES)/3_route.def $@

$(ECO4_RESULTS)/6_final.gds: $(ECO4_RESULTS)/6_final.def $(ECO1_PARTITION_BUILD)/final.gds
	$(ECO4_FLOW) do-gds

# the scan chains are release 1.3's, which release 1.4 kept
eco4-cluster: eco3-cluster
	$(MAKE) --no-print-directory -C $(REPO_ROOT) $(ECO4_RESULTS)/6_final.gds
	cp $(ECO4_RESULTS)/6_final.def $(ECO4_CLUSTER_BUILD)/final.def
	cp $(ECO4_RESULTS)/6_final.gds $(ECO4_CLUSTER_BUILD)/final.gds
	cp $(ECO3_CLUSTER_BUILD)/scan_chains.txt $(ECO4_CLUSTER_BUILD)/scan_chains.txt

eco4-layout:
	$(MAKE) --no-print-directory eco3-layout
	$(MAKE) --no-print-directory eco4-cluster

eco4-signoff: eco4-cluster compact-export eco4-synth
	python3 $(REPO_ROOT)/scripts/config_sources.py $(REPO_ROOT)/signoff/rsi_cluster_eco4.toml $(COMPACT_BUILD)/bumps.toml
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster_eco4.toml -j $(COMPACT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco4-image: eco4-cluster
	cd $(ECO4_CLUSTER_BUILD) && QT_QPA_PLATFORM=offscreen CLUSTER_LAYOUT=$(ECO4_CLUSTER_BUILD)/final.def \
	  CLUSTER_IMAGE=$(REPO_ROOT)/doc/images/rsi_cluster_eco4.png CLUSTER_IMAGE_ROUTED=1 \
	  CLUSTER_PARTITION_LEF=$(ECO1_PARTITION_VIEWS)/rsi_partition.lef \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/cluster_image.tcl > routed_image.log 2>&1

checks-eco4:
	$(MAKE) --no-print-directory checks CHECKS_BUILD=$(REPO_ROOT)/build/checks_eco4 FLAT_HOLD_MIN_PS=5 \
	  PARTITION_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_partition_eco1 TOP_SIGNOFF=$(REPO_ROOT)/build/signoff/rsi_cluster_eco4 \
	  PARTITION_CHAINS=$(ECO1_PARTITION_BUILD)/scan_chains.txt TOP_CHAINS=$(ECO4_CLUSTER_BUILD)/scan_chains.txt \
	  PARTITION_SYNTH_NETLIST=$(ECO1_PARTITION_BUILD)/synth.v RTL_DIR=$(ECO4_SOURCE)/rtl BENCH_DIR=$(ECO4_SOURCE)/tb

views-eco4: eco4-cluster
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(REPO_ROOT)/build/views_eco4 \
	  VIEWS_PARTITION_RESULTS=$(ECO1_PARTITION_RESULTS) VIEWS_CLUSTER_RESULTS=$(ECO4_RESULTS)
