REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(REPO_ROOT)/tools/tools.mk

PARTITION_BUILD := $(REPO_ROOT)/build/rsi_partition
PARTITION_THREADS ?= 8
PARTITION_UNITS = pkg partition refill_fifo prefetch write_queue read_port sram_bank aligner mbist \
  partition_config ring_node config_transfer sync clock_gate
PARTITION_RTL = $(foreach unit,$(PARTITION_UNITS),$(REPO_ROOT)/rtl/rsi_$(unit).sv)
PARTITION_SDC ?= $(REPO_ROOT)/constraints/rsi_partition/flow.sdc
PARTITION_SDC_SOURCES = $(PARTITION_SDC) $(REPO_ROOT)/constraints/rsi_partition/common.sdc
PARTITION_CONFIG = $(REPO_ROOT)/flow/rsi_partition/config.mk
PARTITION_RESULTS = $(PARTITION_BUILD)/flow/results/asap7/rsi_partition/base

# the platform's own list, and every flop without a scan twin
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# the netlist comes from synthesis, so the stock flow must never remake it
PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_BUILD)/flow \
  REPO_ROOT=$(REPO_ROOT) PARTITION_BUILD=$(PARTITION_BUILD) PARTITION_SDC=$(PARTITION_SDC) \
  NUM_CORES=$(PARTITION_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
  -o $(PARTITION_RESULTS)/1_2_yosys.v -o $(PARTITION_RESULTS)/1_2_yosys.sdc

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-grt partition-route partition-final \
  partition-views partition-signoff partition-checks partition-equivalence partition-ir partition-image \
  partition-routed-image check-floorplan ci-partition

# synthesis
partition-synth: $(PARTITION_BUILD)/synth.v

$(PARTITION_BUILD)/synth.v: $(PARTITION_RTL) $(PARTITION_SDC_SOURCES) $(REPO_ROOT)/tools/synth.tcl
	mkdir -p $(PARTITION_BUILD)
	$(call synthesize,rsi_partition,$(PARTITION_BUILD),$(PARTITION_SDC),$(PARTITION_THREADS),$(PARTITION_RTL))

# layout: the hooks that the stock rules do not track restart the flow from their stage
$(PARTITION_RESULTS)/1_synth.odb: $(PARTITION_BUILD)/synth.v $(PARTITION_SDC_SOURCES) $(PARTITION_CONFIG) \
    $(REPO_ROOT)/scripts/partition_timing.tcl
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION_BUILD)/synth.v $(PARTITION_RESULTS)/1_2_yosys.v
	echo "source $(PARTITION_SDC)" > $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(PARTITION_FLOW) do-1_synth

$(PARTITION_RESULTS)/hooks.floorplan: $(REPO_ROOT)/scripts/scan_swap.tcl $(REPO_ROOT)/scripts/partition_pdn.tcl \
    $(REPO_ROOT)/scripts/partition_pdn_keepout.tcl
	rm -f $(PARTITION_RESULTS)/2_1_floorplan.odb
	touch $@

$(PARTITION_RESULTS)/hooks.place: $(REPO_ROOT)/scripts/scan_stitch.tcl
	rm -f $(PARTITION_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(PARTITION_RESULTS)/hooks.cts: $(REPO_ROOT)/scripts/partition_pre_cts.tcl $(REPO_ROOT)/scripts/partition_post_cts.tcl
	rm -f $(PARTITION_RESULTS)/4_1_cts.odb
	touch $@

partition-floorplan: $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_RESULTS)/hooks.floorplan
	$(PARTITION_FLOW) floorplan

partition-place: partition-floorplan $(PARTITION_RESULTS)/hooks.place
	$(PARTITION_FLOW) place

partition-cts: partition-place $(PARTITION_RESULTS)/hooks.cts
	$(PARTITION_FLOW) cts

partition-grt: partition-cts
	$(PARTITION_FLOW) grt

partition-route: partition-grt
	$(PARTITION_FLOW) route

partition-final: partition-route
	$(PARTITION_FLOW) finish
	cp $(PARTITION_RESULTS)/6_final.def $(PARTITION_BUILD)/final.def
	cp $(PARTITION_RESULTS)/6_final.gds $(PARTITION_BUILD)/final.gds

# views for the top: abstract, and one timing view and parasitics set a corner, each from its own session
PARTITION_VIEWS = $(PARTITION_BUILD)/views
PARTITION_HANDOFF = $(PARTITION_BUILD)/handoff
PARTITION_VIEW_SDC = $(REPO_ROOT)/constraints/rsi_partition/views.sdc
partition_view = cd $(PARTITION_VIEWS) && PARTITION_RESULTS=$(PARTITION_RESULTS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  PARTITION_SDC=$(PARTITION_VIEW_SDC) PARTITION_VIEW_CORNER=$(1) \
  $(call layout_script,$(REPO_ROOT)/scripts/partition_views.tcl,$(PARTITION_VIEWS)/$(1).log)

partition-views: partition-final
	rm -rf $(PARTITION_VIEWS) && mkdir -p $(PARTITION_VIEWS)
	$(call partition_view,slow)
	$(call partition_view,fast)
	$(call partition_view,typical)
	python3 $(REPO_ROOT)/scripts/partition_supply_segments.py --lef $(PARTITION_VIEWS)/rsi_partition.lef \
	  --def $(PARTITION_BUILD)/final.def
	rm -rf $(PARTITION_HANDOFF) && mkdir -p $(PARTITION_HANDOFF)/sdc
	cp $(PARTITION_BUILD)/final.gds $(PARTITION_HANDOFF)/rsi_partition.gds
	cp $(PARTITION_BUILD)/final.def $(PARTITION_HANDOFF)/rsi_partition.def
	cp $(PARTITION_RESULTS)/6_final.v $(PARTITION_HANDOFF)/rsi_partition.v
	cp $(PARTITION_BUILD)/scan_chains.txt $(PARTITION_HANDOFF)/scan_chains.txt
	cp $(PARTITION_VIEWS)/rsi_partition.lef $(PARTITION_VIEWS)/rsi_partition_*.lib $(PARTITION_VIEWS)/rsi_partition_*.spef \
	  $(PARTITION_HANDOFF)/
	cp $(addprefix $(REPO_ROOT)/constraints/rsi_partition/,common.sdc func.sdc capture.sdc shift.sdc bist.sdc) \
	  $(PARTITION_HANDOFF)/sdc/

# the whole sign-off run of the routed partition; SIGNOFF_FLAGS adds --release
# or --record
PARTITION_SIGNOFF_JOBS ?= 8
partition-signoff: partition-final
	cd $(REPO_ROOT) && signoff run signoff/rsi_partition.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# placed view, held to the flow's own checks
$(PARTITION_BUILD)/placed.def: partition-place
	cd $(PARTITION_BUILD) && PARTITION_RESULTS=$(PARTITION_RESULTS) PARTITION_BUILD=$(PARTITION_BUILD) \
	  $(call layout_script,$(REPO_ROOT)/scripts/partition_export.tcl,$(PARTITION_BUILD)/export.log)

partition-checks: $(PARTITION_BUILD)/placed.def
	cd $(PARTITION_BUILD) && PARTITION_RESULTS=$(PARTITION_RESULTS) PARTITION_SDC=$(PARTITION_SDC) \
	  $(call layout_script,$(REPO_ROOT)/scripts/partition_checks.tcl,$(PARTITION_BUILD)/checks.log)
	grep '^check' $(PARTITION_BUILD)/checks.log

check-floorplan: $(PARTITION_BUILD)/placed.def
	python3 $(REPO_ROOT)/scripts/check_floorplan.py --def $(PARTITION_BUILD)/placed.def \
	  --config $(PARTITION_CONFIG) --chains $(PARTITION_BUILD)/scan_chains.txt

# equivalence of the placed netlist (scan held off) with the RTL; the checker reads a copy of
# each library, uncompressed, below its working folder
PARTITION_EQUIVALENCE = $(PARTITION_BUILD)/equivalence
PARTITION_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

partition-equivalence: $(PARTITION_BUILD)/placed.def
	rm -rf $(PARTITION_EQUIVALENCE) && mkdir -p $(PARTITION_EQUIVALENCE)/in/lib
	for library in $(PARTITION_LIBERTY); do \
	  zcat -f $$library > $(PARTITION_EQUIVALENCE)/in/lib/$$(basename $$library .gz); done
	$(call equivalence_reference,rsi_partition,$(PARTITION_EQUIVALENCE)/in/reference.v,$(PARTITION_LIBERTY),$(PARTITION_RTL),scan_out)
	cp $(PARTITION_BUILD)/placed_without_scan_out.v $(PARTITION_EQUIVALENCE)/in/placed.v
	cp -r $(PARTITION_BUILD)/stages $(PARTITION_EQUIVALENCE)/in/stages
	$(call equivalence_check,$(PARTITION_EQUIVALENCE),rsi_partition)

# static drop at the peak load, after global routing
partition-ir: partition-grt
	cd $(PARTITION_BUILD) && PARTITION_RESULTS=$(PARTITION_RESULTS) PARTITION_STAGE=5_1_grt \
	  PARTITION_SDC=$(PARTITION_SDC) PARTITION_BUILD=$(PARTITION_BUILD) \
	  $(call layout_script,$(REPO_ROOT)/scripts/partition_ir.tcl,$(PARTITION_BUILD)/ir.log)

# pictures of the placed and the routed partition for the documents
partition-image: $(PARTITION_BUILD)/placed.def
	cd $(PARTITION_BUILD) && QT_QPA_PLATFORM=offscreen PARTITION_LAYOUT=$(PARTITION_BUILD)/placed.def \
	  PARTITION_IMAGE=$(REPO_ROOT)/doc/images/rsi_partition_placed.png \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/partition_image.tcl > image.log 2>&1

partition-routed-image: partition-final
	cd $(PARTITION_BUILD) && QT_QPA_PLATFORM=offscreen PARTITION_LAYOUT=$(PARTITION_BUILD)/final.def \
	  PARTITION_IMAGE=$(REPO_ROOT)/doc/images/rsi_partition.png PARTITION_IMAGE_ROUTED=1 \
	  openroad -exit -no_init $(REPO_ROOT)/scripts/partition_image.tcl > routed_image.log 2>&1

ci-partition: partition-checks check-floorplan partition-equivalence
