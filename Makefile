SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/partition.mk
include flow/cluster.mk
include signoff/checks.mk
include flow/views.mk

SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: help sim model lock function-partition function-cluster early-partition early-cluster ci signoff images

help:
	@echo "make sim        testbench runs on the RTL"
	@echo "make model      protocol models (outside CI)"
	@echo "make ci         the checks that every landing runs"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command and own checks"
	@echo "                (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, --release applies the release bars)"
	@echo "make views      hand-off views of both levels from their routed databases, in build/views"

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

# constraints and taps before routing
early-partition: $(PARTITION_BUILD)/placed.def
	signoff run signoff/rsi_partition.toml -j $(SIGNOFF_JOBS) --early $(PARTITION_BUILD)/placed.def --out $(CI_OUT)/early_partition

early-cluster: $(CLUSTER_BUILD)/synth.v
	signoff run signoff/rsi_cluster.toml -j $(SIGNOFF_JOBS) --early $(CLUSTER_BUILD)/synth.v --out $(CI_OUT)/early_cluster

ci:
	scripts/ci.sh

# every level from a clean checkout to GDS, the sign-off command on each, then the own checks;
# the partition's whole run must exist before the top's, whose levels check reads it
signoff:
	$(MAKE) partition-views
	$(MAKE) partition-signoff
	$(MAKE) cluster-signoff
	$(MAKE) checks
