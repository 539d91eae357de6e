REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(REPO_ROOT)/tools/tools.mk
include $(REPO_ROOT)/tools/cluster.mk

CLUSTER_BUILD := $(REPO_ROOT)/build/rsi_cluster
# the layout repeats exactly only at the thread count it was built with; the
# signed-off top (c25) was built at 12
CLUSTER_THREADS ?= 12
CLUSTER_RTL = $(REPO_ROOT)/rtl/rsi_pkg.sv $(filter-out %/rsi_pkg.sv,$(wildcard $(REPO_ROOT)/rtl/*.sv))
CLUSTER_SDC ?= $(REPO_ROOT)/constraints/rsi_cluster/flow.sdc
CLUSTER_CONFIG = $(REPO_ROOT)/flow/rsi_cluster/config.mk
CLUSTER_RESULTS = $(CLUSTER_BUILD)/flow/results/asap7/rsi_cluster/base

# The partition's abstract and slow timing view are those that the partition
# flow writes from its routed layout; where it has not yet, as in CI, which
# places the partition only, they come from the partition's placed database.
PARTITION_ABSTRACT = $(REPO_ROOT)/build/rsi_partition/views
PARTITION_DB ?= $(REPO_ROOT)/build/rsi_partition/flow/results/asap7/rsi_partition/base/3_place.odb
PARTITION_VIEWS_SDC = $(REPO_ROOT)/constraints/rsi_partition/views.sdc
# The placed-database views have the slow corner only, which then stands in
# for the fast one too; they serve placement and CI, not the clock tree.
ifneq ($(wildcard $(PARTITION_ABSTRACT)/rsi_partition.lef),)
CLUSTER_PARTITION_LEF ?= $(PARTITION_ABSTRACT)/rsi_partition.lef
CLUSTER_PARTITION_LIB ?= $(PARTITION_ABSTRACT)/rsi_partition_slow.lib
CLUSTER_PARTITION_FAST_LIB ?= $(PARTITION_ABSTRACT)/rsi_partition_fast.lib
else
CLUSTER_PARTITION_LEF ?= $(CLUSTER_BUILD)/partition/rsi_partition.lef
CLUSTER_PARTITION_LIB ?= $(CLUSTER_BUILD)/partition/rsi_partition.lib
CLUSTER_PARTITION_FAST_LIB ?= $(CLUSTER_PARTITION_LIB)
endif
CLUSTER_PARTITION_GDS ?= $(REPO_ROOT)/build/rsi_partition/final.gds
CLUSTER_PARTITION = CLUSTER_PARTITION_LEF=$(CLUSTER_PARTITION_LEF) CLUSTER_PARTITION_LIB=$(CLUSTER_PARTITION_LIB) \
  CLUSTER_PARTITION_FAST_LIB=$(CLUSTER_PARTITION_FAST_LIB)

# a change of source for the views, even to older files, remakes the top
$(CLUSTER_BUILD)/partition_source: FORCE
	mkdir -p $(@D)
	echo "$(CLUSTER_PARTITION_LEF) $(CLUSTER_PARTITION_LIB)" | cmp -s - $@ || \
	  echo "$(CLUSTER_PARTITION_LEF) $(CLUSTER_PARTITION_LIB)" > $@

FORCE:

# the platform's list, and every flop without a scan twin but the TAP's; the
# layout frees the HB delay cells of the platform's *xp* group for hold repair,
# each worth two or three plain buffers at the fast corner
CLUSTER_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# the netlist comes from synthesis, so the stock flow must never remake it
CLUSTER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_BUILD)/flow \
  REPO_ROOT=$(REPO_ROOT) CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_PARTITION_GDS=$(CLUSTER_PARTITION_GDS) \
  CLUSTER_PARTITION_CLOCKS="$(CLUSTER_PARTITION_CLOCKS)" \
  $(CLUSTER_PARTITION) \
  NUM_CORES=$(CLUSTER_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(CLUSTER_DONT_USE)" $(CLUSTER_LAYOUT_HOOKS) \
  -o $(CLUSTER_RESULTS)/1_2_yosys.v -o $(CLUSTER_RESULTS)/1_2_yosys.sdc

.PHONY: FORCE cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-final \
  cluster-signoff cluster-export cluster-route-check cluster-ir cluster-checks cluster-early cluster-image \
  cluster-routed-image ci-cluster

$(CLUSTER_BUILD)/partition/rsi_partition.lef $(CLUSTER_BUILD)/partition/rsi_partition.lib &: \
    $(PARTITION_DB) $(PARTITION_VIEWS_SDC) $(REPO_ROOT)/scripts/cluster_partition_views.tcl
	mkdir -p $(CLUSTER_BUILD)/partition
	cd $(CLUSTER_BUILD) && VIEWS_DIR=$(CLUSTER_BUILD)/partition PARTITION_DB=$(PARTITION_DB) \
	  PARTITION_VIEWS_SDC=$(PARTITION_VIEWS_SDC) \
	  $(call layout_script,$(REPO_ROOT)/scripts/cluster_partition_views.tcl,$(CLUSTER_BUILD)/partition/views.log)

# synthesis, with the partition as a black box timed by its abstract
cluster-synth: $(CLUSTER_BUILD)/synth.v

$(CLUSTER_BUILD)/synth.v: $(CLUSTER_RTL) $(CLUSTER_SDC) $(REPO_ROOT)/tools/synth_cluster.tcl \
    $(CLUSTER_PARTITION_LIB) $(CLUSTER_BUILD)/partition_source
	mkdir -p $(CLUSTER_BUILD)
	$(call synthesize_cluster,$(CLUSTER_BUILD),$(CLUSTER_SDC),$(CLUSTER_THREADS),$(CLUSTER_PARTITION_LIB),$(CLUSTER_RTL))

# layout: the constraints source their neighbours by their own path, so the
# flow reads them through a one-line file; hooks that the stock rules do not
# track restart the flow from their stage
$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_BUILD)/synth.v $(CLUSTER_SDC) $(CLUSTER_CONFIG) \
    $(CLUSTER_PARTITION_LEF) $(CLUSTER_BUILD)/partition_source
	mkdir -p $(CLUSTER_RESULTS)
	cp $(CLUSTER_BUILD)/synth.v $(CLUSTER_RESULTS)/1_2_yosys.v
	echo "source $(CLUSTER_SDC)" > $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(CLUSTER_FLOW) do-1_synth

$(CLUSTER_RESULTS)/hooks.floorplan: $(addprefix $(REPO_ROOT)/scripts/cluster_,floorplan.tcl \
    partitions.tcl pins.tcl scan_swap.tcl pdn.tcl)
	rm -f $(CLUSTER_RESULTS)/2_1_floorplan.odb
	touch $@

$(CLUSTER_RESULTS)/hooks.place: $(addprefix $(REPO_ROOT)/scripts/cluster_,place.tcl scan.tcl resize.tcl)
	rm -f $(CLUSTER_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

# the mean clock arrival of the partition's registers from its clock pin, at
# each corner, on its routed tree; the tree's balance step reads it
PARTITION_FINAL_DB = $(REPO_ROOT)/build/rsi_partition/flow/results/asap7/rsi_partition/base/6_final.odb
CLUSTER_PARTITION_CLOCKS = $(CLUSTER_BUILD)/partition/clocks_slow.txt $(CLUSTER_BUILD)/partition/clocks_fast.txt

$(CLUSTER_BUILD)/partition/clocks_%.txt: $(PARTITION_ABSTRACT)/rsi_partition_%.spef $(PARTITION_FINAL_DB) \
    $(REPO_ROOT)/scripts/views_clocks.tcl $(REPO_ROOT)/constraints/rsi_partition/func.sdc
	mkdir -p $(@D)
	cd $(@D) && VIEWS_THREADS=$(CLUSTER_THREADS) VIEWS_CORNER=$* VIEWS_PARTITION_LIB= \
	  VIEWS_DB=$(PARTITION_FINAL_DB) VIEWS_SPEF=$< \
	  VIEWS_SDC=$(REPO_ROOT)/constraints/rsi_partition/func.sdc VIEWS_CLOCKS=$@ \
	  $(call layout_script,$(REPO_ROOT)/scripts/views_clocks.tcl,$(@D)/clocks_$*.log)

$(CLUSTER_RESULTS)/hooks.cts: $(addprefix $(REPO_ROOT)/scripts/cluster_,pre_cts.tcl post_cts.tcl timing.tcl) \
    $(CLUSTER_PARTITION_FAST_LIB) $(CLUSTER_PARTITION_CLOCKS)
	rm -f $(CLUSTER_RESULTS)/4_1_cts.odb
	touch $@

cluster-floorplan: $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_RESULTS)/hooks.floorplan
	$(CLUSTER_FLOW) floorplan

cluster-place: cluster-floorplan $(CLUSTER_RESULTS)/hooks.place
	$(CLUSTER_FLOW) place

# The tree and everything after it need the partition's routed views with
# their fast corner. While the partition flow rewrites them, the views folder
# is briefly empty and the makefile would fall back to the placed-database
# views, so the tree refuses those.
cluster-cts: cluster-place $(CLUSTER_RESULTS)/hooks.cts
	test "$(CLUSTER_PARTITION_LEF)" = "$(PARTITION_ABSTRACT)/rsi_partition.lef" || \
	  { echo "the clock tree needs the partition's routed views in $(PARTITION_ABSTRACT)"; false; }
	$(CLUSTER_FLOW) cts

$(CLUSTER_RESULTS)/hooks.route: $(CLUSTER_ROUTE_HOOKS)
	rm -f $(CLUSTER_RESULTS)/5_1_grt.odb
	touch $@

cluster-grt: cluster-cts $(CLUSTER_RESULTS)/hooks.route
	$(CLUSTER_FLOW) grt

cluster-route: cluster-grt
	$(CLUSTER_FLOW) route

# routed layout merged with the partitions' GDS, at the paths that sign-off reads
cluster-final: cluster-route $(CLUSTER_PARTITION_GDS)
	$(CLUSTER_FLOW) finish
	cp $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_BUILD)/final.def
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/final.gds

# the whole sign-off run of the routed top, after the partition's own;
# SIGNOFF_FLAGS adds --release or --record
CLUSTER_SIGNOFF_JOBS ?= 8
cluster-signoff: cluster-final
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster.toml -j $(CLUSTER_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# placed view, timing and a global route of the placed cells
cluster-export: $(CLUSTER_BUILD)/placed.def

$(CLUSTER_BUILD)/placed.def: cluster-place $(REPO_ROOT)/scripts/cluster_export.tcl \
    $(REPO_ROOT)/scripts/cluster_bumps.tcl
	cd $(CLUSTER_BUILD) && CLUSTER_RESULTS=$(CLUSTER_RESULTS) CLUSTER_BUILD=$(CLUSTER_BUILD) \
	  CLUSTER_SDC=$(CLUSTER_SDC) $(CLUSTER_PARTITION) \
	  $(call layout_script,$(REPO_ROOT)/scripts/cluster_export.tcl,$(CLUSTER_BUILD)/export.log)
	grep -E '^(placed|bumps)' $(CLUSTER_BUILD)/export.log

cluster-route-check: $(CLUSTER_BUILD)/placed.def
	cd $(CLUSTER_BUILD) && CLUSTER_RESULTS=$(CLUSTER_RESULTS) CLUSTER_BUILD=$(CLUSTER_BUILD) \
	  $(call layout_script,$(REPO_ROOT)/scripts/cluster_route_check.tcl,$(CLUSTER_BUILD)/route_check.log)
	grep -E 'GRT-9011|GRT-0018|^global route overflow' $(CLUSTER_BUILD)/route_check.log

# the placed top held to the floorplan, layer and scan targets
PARTITION_SCAN_CHAIN_FILE ?= $(REPO_ROOT)/build/rsi_partition/scan_chains.txt

cluster-checks: $(CLUSTER_BUILD)/placed.def $(REPO_ROOT)/scripts/cluster_checks.tcl
	cd $(CLUSTER_BUILD) && CLUSTER_DB=$(CLUSTER_RESULTS)/3_place.odb CLUSTER_SDC=$(CLUSTER_SDC) \
	  $(CLUSTER_PARTITION) CLUSTER_CONFIG=$(CLUSTER_CONFIG) \
	  SCAN_CHAIN_FILE=$(CLUSTER_BUILD)/scan_chains.txt PARTITION_SCAN_CHAIN_FILE=$(PARTITION_SCAN_CHAIN_FILE) \
	  $(call layout_script,$(REPO_ROOT)/scripts/cluster_checks.tcl,$(CLUSTER_BUILD)/checks.log)
	grep -E '^(check|scan chains)' $(CLUSTER_BUILD)/checks.log

# static drop from the bumps at the peak load, with each partition at its own
# sign-off run's power at the peak (54.9 mW at SS). It is read behind the
# clock tree: before it, each clock gate drives all its registers' clock pins
# alone, and the drop gathers at the gates.
PARTITION_POWER_MW ?= 55

cluster-ir: cluster-cts $(REPO_ROOT)/scripts/cluster_ir.tcl
	cd $(CLUSTER_BUILD) && CLUSTER_DB=$(CLUSTER_RESULTS)/4_cts.odb CLUSTER_BUILD=$(CLUSTER_BUILD) \
	  CLUSTER_SDC=$(CLUSTER_SDC) $(CLUSTER_PARTITION) PARTITION_POWER_MW=$(PARTITION_POWER_MW) \
	  $(call layout_script,$(REPO_ROOT)/scripts/cluster_ir.tcl,$(CLUSTER_BUILD)/ir.log)
	grep '^ir ' $(CLUSTER_BUILD)/ir.log

# the sign-off command's early checks, on the placed layout
cluster-early: $(CLUSTER_BUILD)/placed.def
	cd $(REPO_ROOT) && signoff run signoff/rsi_cluster.toml -j $(CLUSTER_THREADS) --early $(CLUSTER_BUILD)/placed.def --out $(CLUSTER_BUILD)/early

# pictures of the placed and the routed top
cluster-image: $(CLUSTER_BUILD)/placed.def
	cd $(CLUSTER_BUILD) && QT_QPA_PLATFORM=offscreen CLUSTER_LAYOUT=$(CLUSTER_BUILD)/placed.def \
	  CLUSTER_IMAGE=$(CLUSTER_BUILD)/rsi_cluster_placed.png $(CLUSTER_PARTITION) \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/cluster_image.tcl > image.log 2>&1

cluster-routed-image: cluster-final
	cd $(CLUSTER_BUILD) && QT_QPA_PLATFORM=offscreen CLUSTER_LAYOUT=$(CLUSTER_BUILD)/final.def \
	  CLUSTER_IMAGE=$(REPO_ROOT)/doc/images/rsi_cluster.png CLUSTER_IMAGE_ROUTED=1 $(CLUSTER_PARTITION) \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/cluster_image.tcl > routed_image.log 2>&1

ci-cluster: cluster-checks cluster-route-check cluster-early
