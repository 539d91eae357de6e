SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/partition.mk
include flow/cluster.mk
include signoff/checks.mk
include flow/views.mk
include flow/eco1.mk
include flow/compact.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/eco4.mk

SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: help sim model lock function-partition function-cluster function-release function-eco1 early-partition early-cluster \
  early-eco1 early-compact function-eco2 early-eco2 function-eco3 early-eco3 function-eco4 early-eco4 ci signoff signoff-1.4 \
  signoff-1.3 signoff-1.2 signoff-1.1 \
  signoff-release images

help:
	@echo "make sim               testbench runs on the RTL"
	@echo "make model             protocol models (outside CI)"
	@echo "make ci                the checks that every landing runs"
	@echo "make function-release  function checks of release 1.0 at both levels (outside CI)"
	@echo "make function-eco1     function checks of release 1.1 on the patched partition, in CI"
	@echo "make early-eco1        constraints of release 1.1 on the patched partition's netlist, in CI"
	@echo "make function-eco4     the bench and coverage of release 1.5 on the patched top, in CI"
	@echo "make early-eco4        constraints of release 1.5 on the patched top's synthesized netlist, in CI"
	@echo "make function-eco3     the bench and coverage of release 1.4 on its patched top (outside CI)"
	@echo "make function-eco2     the bench and coverage of release 1.3 on its patched top (outside CI)"
	@echo "make signoff           release 1.5: release 1.1's partition, the compact top and its ECOs from a clean"
	@echo "                       checkout to GDS, the sign-off command on both levels and the own checks"
	@echo "make signoff-1.4       release 1.4's layouts and configuration"
	@echo "make signoff-1.3       release 1.3's layouts and configuration"
	@echo "make signoff-1.2       release 1.2's layouts and configuration: release 1.1's partition and the compact top"
	@echo "make signoff-1.1       release 1.1 as it was signed off: both levels to GDS, the ECO, the sign-off command and own checks"
	@echo "make signoff-release   release 1.0 as it was signed off: both levels to GDS, the sign-off command and own checks"
	@echo "                       (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, --release applies the release bars;"
	@echo "                       the command refuses both at once)"
	@echo "make views             hand-off views of release 1.0's levels, in build/views (views-eco1: release 1.1,"
	@echo "                       views-compact: release 1.2, views-eco2: release 1.3, views-eco3: release 1.4,"
	@echo "                       views-eco4: release 1.5)"

# testbench
sim:
	tests/run_bench.sh

# protocol models
model:
	$(MAKE) -f proto/model.mk model

lock:
	signoff lock

# function checks on the sources
function-partition:
	signoff run signoff/rsi_partition.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/function_partition

function-cluster:
	signoff run signoff/rsi_cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_cluster

# function checks of the locked release 1.0, outside CI
function-release:
	$(MAKE) --no-print-directory function-cluster
	$(MAKE) --no-print-directory function-partition

# the top's bench on a patched copy, without mutants, which the whole sign-off runs
function-eco4: eco4-source
	signoff run signoff/rsi_cluster_eco4.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(CI_OUT)/function_eco4

function-eco3: eco3-source
	signoff run signoff/rsi_cluster_eco3.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(CI_OUT)/function_eco3

function-eco2: eco2-source
	signoff run signoff/rsi_cluster_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(CI_OUT)/function_eco2

function-eco1: eco1-source
	signoff run signoff/rsi_partition_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_eco1

# constraints and taps before routing
early-partition: $(PARTITION_BUILD)/placed.def
	signoff run signoff/rsi_partition.toml -j $(SIGNOFF_JOBS) --early $(PARTITION_BUILD)/placed.def --out $(CI_OUT)/early_partition

early-cluster: $(CLUSTER_BUILD)/synth.v
	signoff run signoff/rsi_cluster.toml -j $(SIGNOFF_JOBS) --early $(CLUSTER_BUILD)/synth.v --out $(CI_OUT)/early_cluster

# the compact top's configuration on release 1.0's synthesized top netlist, in CI
early-compact: $(CLUSTER_BUILD)/synth.v
	signoff run signoff/rsi_cluster_compact.toml -j $(SIGNOFF_JOBS) --early $(CLUSTER_BUILD)/synth.v \
	  --out $(CI_OUT)/early_compact

# release 1.5's configuration on the patched top's synthesized netlist, in CI
early-eco4: eco4-synth
	signoff run signoff/rsi_cluster_eco4.toml -j $(SIGNOFF_JOBS) --early $(ECO4_CLUSTER_BUILD)/synth.v \
	  --out $(CI_OUT)/early_eco4

early-eco3: eco3-synth
	signoff run signoff/rsi_cluster_eco3.toml -j $(SIGNOFF_JOBS) --early $(ECO3_CLUSTER_BUILD)/synth.v \
	  --out $(CI_OUT)/early_eco3

early-eco2: eco2-synth
	signoff run signoff/rsi_cluster_eco2.toml -j $(SIGNOFF_JOBS) --early $(ECO2_CLUSTER_BUILD)/synth.v \
	  --out $(CI_OUT)/early_eco2

# the patched partition is not placed in CI, and no taps are judged on its netlist
early-eco1: eco1-synth
	signoff run signoff/rsi_partition_eco1.toml -j $(SIGNOFF_JOBS) --early $(ECO1_PARTITION_BUILD)/synth.v \
	  --out $(CI_OUT)/early_eco1

ci:
	scripts/ci.sh

# release 1.5, the design now built: release 1.0's partition, the ECO to release 1.1's partition, the
# compact top of release 1.2 and the ECOs of releases 1.3, 1.4 and 1.5 on it; the sign-off command on the
# partition's ECO configuration and on release 1.5's top, then the own checks on their outputs with the flat
# hold floor of +5 ps; the partition's whole run must exist before the top's, whose levels check reads it
signoff:
	$(MAKE) eco4-layout
	$(MAKE) eco1-check-floorplan eco1-image compact-checks eco4-image
	$(MAKE) eco1-partition-signoff
	$(MAKE) eco4-signoff
	$(MAKE) checks-eco4

# release 1.4's layouts and configuration
signoff-1.4:
	$(MAKE) eco3-layout
	$(MAKE) eco1-check-floorplan eco1-image compact-checks eco3-image
	$(MAKE) eco1-partition-signoff
	$(MAKE) eco3-signoff
	$(MAKE) checks-eco3

# release 1.3's layouts and configuration
signoff-1.3:
	$(MAKE) eco2-layout
	$(MAKE) eco1-check-floorplan eco1-image compact-checks eco2-image
	$(MAKE) eco1-partition-signoff
	$(MAKE) eco2-signoff
	$(MAKE) checks-eco2

# release 1.2's layouts and configuration, with the constraints of now
signoff-1.2:
	$(MAKE) compact-layout
	$(MAKE) eco1-check-floorplan eco1-image compact-checks compact-routed-image
	$(MAKE) eco1-partition-signoff
	$(MAKE) compact-signoff
	$(MAKE) checks-compact

# release 1.1 as it was signed off: release 1.0's layouts, the ECO at both levels, both ECO sign-offs
# and the own checks on the ECO's outputs
signoff-1.1:
	$(MAKE) eco1-layout
	$(MAKE) eco1-check-floorplan eco1-image
	$(MAKE) eco1-partition-signoff
	$(MAKE) eco1-cluster-signoff
	$(MAKE) checks-eco1

# release 1.0's own sign-off, as it was signed off
signoff-release:
	$(MAKE) partition-views
	$(MAKE) partition-signoff
	$(MAKE) cluster-signoff
	$(MAKE) checks
