VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VIEWS_ROOT)/tools/tools.mk

VIEWS_BUILD ?= $(VIEWS_ROOT)/build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS = slow fast
VIEWS_PARTITION_RESULTS ?= $(VIEWS_ROOT)/build/rsi_partition/flow/results/asap7/rsi_partition/base
VIEWS_CLUSTER_RESULTS ?= $(VIEWS_ROOT)/build/rsi_cluster/flow/results/asap7/rsi_cluster/base
VIEWS_PARTITION = $(VIEWS_BUILD)/rsi_partition
VIEWS_CLUSTER = $(VIEWS_BUILD)/rsi_cluster
VIEWS_KIT_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# every view of a level, all from its routed database and the files written with it
VIEWS_NAMES = $(1).gds $(1).lef $(1).v $(1).chains sdc/modes.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef clocks_$(corner).txt)
VIEWS_ALL = $(addprefix $(VIEWS_PARTITION)/,$(call VIEWS_NAMES,rsi_partition)) \
  $(addprefix $(VIEWS_CLUSTER)/,$(call VIEWS_NAMES,rsi_cluster))

.PHONY: views

views: $(VIEWS_ALL)
	cat $(VIEWS_PARTITION)/clocks_*.txt $(VIEWS_CLUSTER)/clocks_*.txt | grep -v '^#'
	grep -h '^chain' $(VIEWS_PARTITION)/rsi_partition.chains $(VIEWS_CLUSTER)/rsi_cluster.chains | \
	  awk '{print $$8}' | sort -n | uniq -c

# A clean checkout lays out both levels first. The top's flow takes the
# partition's routed views, which partition-views writes with its layout.
$(addprefix $(VIEWS_PARTITION_RESULTS)/6_final.,odb gds v def) &:
	$(MAKE) -C $(VIEWS_ROOT) partition-views

$(addprefix $(VIEWS_CLUSTER_RESULTS)/6_final.,odb gds v) &: | $(VIEWS_PARTITION_RESULTS)/6_final.odb
	$(MAKE) -C $(VIEWS_ROOT) cluster-final

# layouts and netlists as the flows wrote them
$(VIEWS_PARTITION)/rsi_partition.gds: $(VIEWS_PARTITION_RESULTS)/6_final.gds
$(VIEWS_PARTITION)/rsi_partition.v: $(VIEWS_PARTITION_RESULTS)/6_final.v
$(VIEWS_CLUSTER)/rsi_cluster.gds: $(VIEWS_CLUSTER_RESULTS)/6_final.gds
$(VIEWS_CLUSTER)/rsi_cluster.v: $(VIEWS_CLUSTER_RESULTS)/6_final.v

$(VIEWS_PARTITION)/rsi_partition.gds $(VIEWS_PARTITION)/rsi_partition.v \
    $(VIEWS_CLUSTER)/rsi_cluster.gds $(VIEWS_CLUSTER)/rsi_cluster.v:
	mkdir -p $(@D)/logs
	cp $< $@

# abstracts
views_abstract = mkdir -p $(@D)/logs && cd $(@D)/logs && VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DB=$< VIEWS_LEF=$@ \
  $(call layout_script,$(VIEWS_ROOT)/scripts/views_abstract.tcl,$(@D)/logs/abstract.log)

# the partition's supply stripes as segments, one for each M5-M6 via column,
# as in the abstract that the top is built with
$(VIEWS_PARTITION)/rsi_partition.lef: $(VIEWS_PARTITION_RESULTS)/6_final.odb $(VIEWS_ROOT)/scripts/views_abstract.tcl \
    $(VIEWS_ROOT)/scripts/partition_supply_segments.py
	$(views_abstract)
	python3 $(VIEWS_ROOT)/scripts/partition_supply_segments.py --lef $@ --def $(VIEWS_PARTITION_RESULTS)/6_final.def

$(VIEWS_CLUSTER)/rsi_cluster.lef: $(VIEWS_CLUSTER_RESULTS)/6_final.odb $(VIEWS_ROOT)/scripts/views_abstract.tcl
	$(views_abstract)

# timing views and parasitics, one corner a session
$(VIEWS_PARTITION)/rsi_partition_%.lib $(VIEWS_PARTITION)/rsi_partition_%.spef: \
    $(VIEWS_PARTITION_RESULTS)/6_final.odb $(VIEWS_ROOT)/scripts/partition_views.tcl \
    $(addprefix $(VIEWS_ROOT)/constraints/rsi_partition/,views.sdc flow.sdc common.sdc)
	mkdir -p $(@D)/logs
	cd $(@D)/logs && PARTITION_RESULTS=$(VIEWS_PARTITION_RESULTS) PARTITION_VIEWS=$(@D) \
	  PARTITION_SDC=$(VIEWS_ROOT)/constraints/rsi_partition/views.sdc PARTITION_VIEW_CORNER=$* \
	  PARTITION_VIEW_THREADS=$(VIEWS_THREADS) \
	  $(call layout_script,$(VIEWS_ROOT)/scripts/partition_views.tcl,$(@D)/logs/timing_$*.log)

$(VIEWS_CLUSTER)/rsi_cluster_%.lib $(VIEWS_CLUSTER)/rsi_cluster_%.spef: \
    $(VIEWS_CLUSTER_RESULTS)/6_final.odb $(VIEWS_PARTITION)/rsi_partition_%.lib $(VIEWS_ROOT)/scripts/views_cluster.tcl \
    $(addprefix $(VIEWS_ROOT)/constraints/rsi_cluster/,views.sdc func.sdc common.sdc)
	mkdir -p $(@D)/logs
	cd $(@D)/logs && VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$* VIEWS_DIR=$(@D) \
	  VIEWS_DB=$(VIEWS_CLUSTER_RESULTS)/6_final.odb VIEWS_PARTITION_LIB=$(VIEWS_PARTITION)/rsi_partition_$*.lib \
	  VIEWS_SDC=$(VIEWS_ROOT)/constraints/rsi_cluster/views.sdc \
	  $(call layout_script,$(VIEWS_ROOT)/scripts/views_cluster.tcl,$(@D)/logs/timing_$*.log)

# clock insertion delays on the routed trees, with the sign-off's functional constraints
$(VIEWS_PARTITION)/clocks_%.txt: $(VIEWS_PARTITION)/rsi_partition_%.spef $(VIEWS_ROOT)/scripts/views_clocks.tcl \
    $(VIEWS_ROOT)/constraints/rsi_partition/func.sdc
	cd $(@D)/logs && VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$* VIEWS_PARTITION_LIB= \
	  VIEWS_DB=$(VIEWS_PARTITION_RESULTS)/6_final.odb VIEWS_SPEF=$< \
	  VIEWS_SDC=$(VIEWS_ROOT)/constraints/rsi_partition/func.sdc VIEWS_CLOCKS=$@ \
	  $(call layout_script,$(VIEWS_ROOT)/scripts/views_clocks.tcl,$(@D)/logs/clocks_$*.log)

$(VIEWS_CLUSTER)/clocks_%.txt: $(VIEWS_CLUSTER)/rsi_cluster_%.spef $(VIEWS_ROOT)/scripts/views_clocks.tcl \
    $(VIEWS_ROOT)/constraints/rsi_cluster/func.sdc
	cd $(@D)/logs && VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$* \
	  VIEWS_PARTITION_LIB=$(VIEWS_PARTITION)/rsi_partition_$*.lib \
	  VIEWS_DB=$(VIEWS_CLUSTER_RESULTS)/6_final.odb VIEWS_SPEF=$< \
	  VIEWS_SDC=$(VIEWS_ROOT)/constraints/rsi_cluster/func.sdc VIEWS_CLOCKS=$@ \
	  $(call layout_script,$(VIEWS_ROOT)/scripts/views_clocks.tcl,$(@D)/logs/clocks_$*.log)

# scan chains traced through the final netlists
$(VIEWS_PARTITION)/rsi_partition.chains: $(VIEWS_PARTITION)/rsi_partition.v $(VIEWS_ROOT)/scripts/views_chains.py
	python3 $(VIEWS_ROOT)/scripts/views_chains.py --top rsi_partition --netlist $< \
	  --lef $(VIEWS_KIT_LEFS) --output $@

$(VIEWS_CLUSTER)/rsi_cluster.chains: $(VIEWS_CLUSTER)/rsi_cluster.v $(VIEWS_PARTITION)/rsi_partition.v \
    $(VIEWS_ROOT)/scripts/views_chains.py
	python3 $(VIEWS_ROOT)/scripts/views_chains.py --top rsi_cluster --netlist $< \
	  --partition-netlist $(VIEWS_PARTITION)/rsi_partition.v --lef $(VIEWS_KIT_LEFS) --output $@

# the constraints of every mode as the sign-off configuration lists them
$(VIEWS_PARTITION)/sdc/modes.txt: $(VIEWS_ROOT)/signoff/rsi_partition.toml $(VIEWS_ROOT)/scripts/views_sdc.py \
    $(wildcard $(VIEWS_ROOT)/constraints/rsi_partition/*.sdc)
$(VIEWS_CLUSTER)/sdc/modes.txt: $(VIEWS_ROOT)/signoff/rsi_cluster.toml $(VIEWS_ROOT)/scripts/views_sdc.py \
    $(wildcard $(VIEWS_ROOT)/constraints/rsi_cluster/*.sdc)

$(VIEWS_PARTITION)/sdc/modes.txt $(VIEWS_CLUSTER)/sdc/modes.txt:
	rm -rf $(@D)
	python3 $(VIEWS_ROOT)/scripts/views_sdc.py --config $< --root $(VIEWS_ROOT) --output $(@D)
