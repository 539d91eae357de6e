CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_THREADS ?= 4
CHECKS_DIR = $(CHECKS_ROOT)/signoff/checks
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS = $(CHECKS_BUILD)/results
CHECKS_CASES = $(CHECKS_ROOT)/tests/cases
RUN_CHECK = python3 $(CHECKS_DIR)/run.py
SIGNOFF_BUILD ?= $(CHECKS_ROOT)/build/signoff
KIT = $(FLOW_HOME)/platforms/asap7

# what the levels hand over, by default release 1.0's sign-off runs; another release gives its own folders
PARTITION_SIGNOFF ?= $(SIGNOFF_BUILD)/rsi_partition
TOP_SIGNOFF ?= $(SIGNOFF_BUILD)/rsi_cluster
PARTITION_FINAL_NETLIST ?= $(PARTITION_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PARTITION_PARASITICS ?= $(PARTITION_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
PARTITION_REPORT ?= $(PARTITION_SIGNOFF)/report.json
TOP_REPORT ?= $(TOP_SIGNOFF)/report.json
PARTITION_DEF ?= $(PARTITION_SIGNOFF)/layout/final.def
TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
PARTITION_SYNTH_NETLIST ?= $(CHECKS_ROOT)/build/rsi_partition/synth.v
TOP_SYNTH_NETLIST ?= $(CHECKS_ROOT)/build/rsi_cluster/synth.v
PARTITION_CHAINS ?= $(CHECKS_ROOT)/build/rsi_partition/scan_chains.txt
TOP_CHAINS ?= $(CHECKS_ROOT)/build/rsi_cluster/scan_chains.txt
RTL_DIR ?= $(CHECKS_ROOT)/rtl
BENCH_DIR ?= $(CHECKS_ROOT)/tb
CONSTRAINTS_DIR ?= $(CHECKS_ROOT)/constraints

# the checks run in folders of their own, so a relative path is taken from where make was started
CHECK_PATHS = CHECKS_BUILD SIGNOFF_BUILD PARTITION_SIGNOFF TOP_SIGNOFF PARTITION_FINAL_NETLIST TOP_FINAL_NETLIST \
  PARTITION_PARASITICS TOP_PARASITICS PARTITION_REPORT TOP_REPORT PARTITION_DEF TOP_DEF PARTITION_SYNTH_NETLIST \
  TOP_SYNTH_NETLIST PARTITION_CHAINS TOP_CHAINS RTL_DIR BENCH_DIR CONSTRAINTS_DIR
$(foreach name,$(CHECK_PATHS),$(eval override $(name) := $(abspath $($(name)))))

CHECKS = reset-x reset-x-netlist scan-partition scan-cluster scan-paths flat-timing targets bist
BAD_CASES = bad-reset-x bad-scan bad-scan-paths bad-scan-entry bad-flat-timing bad-flat-timing-latch bad-targets bad-bist

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS) bist-synth) $(addprefix check-,$(BAD_CASES)) check-bad-flat-hold \
  prove-prefetch-mutant prove-prefetch-mutant-bad

checks:
	-$(MAKE) --no-print-directory -k -f $(CHECKS_ROOT)/signoff/checks.mk $(addprefix check-,$(CHECKS))
	python3 $(CHECKS_DIR)/summary.py $(CHECKS_RESULTS) $(CHECKS)

# each check on its bad input in tests/cases, where it must fail by its own verdict
checks-bad:
	-$(MAKE) --no-print-directory -k -f $(CHECKS_ROOT)/signoff/checks.mk $(addprefix check-,$(BAD_CASES))
	python3 $(CHECKS_DIR)/summary.py $(CHECKS_RESULTS) $(BAD_CASES)

# cell models: every threshold flavour from the kit's one, and 10 ps on every register and latch output, so
# that a zero-delay clock tree settles before any register output moves
CELL_MODELS = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CELL_COPIES = $(CHECKS_BUILD)/cells

$(CELL_COPIES)/models.f: $(CELL_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(CELL_MODELS); do \
	  for flavour in R L SL; do \
	    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' -e 's/^\(\s*\)buf (\(Q\|QN\), /\1buf #0.01 (\2, /' \
	      $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

# RTL in the order of the design description, read from RTL_DIR
RTL_FILES = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_ROOT)/design.json 2>/dev/null))

# four-state reset: no control output unknown after reset
RESET_X_RTL = $(RTL_FILES) $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_BENCH = $(BENCH_DIR)/rsi_tb_pkg.sv $(BENCH_DIR)/fakeram_256x64.sv $(CHECKS_DIR)/reset_x_tb.sv
RESET_X_NETLIST ?= $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST)

check-reset-x:
	rm -rf $(CHECKS_BUILD)/reset-x $(CHECKS_RESULTS)/reset-x.txt
	mkdir -p $(CHECKS_BUILD)/reset-x
	printf '%s\n' $(RESET_X_RTL) $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset-x/files.f
	$(RUN_CHECK) --results $(CHECKS_RESULTS)/reset-x.txt --log $(CHECKS_BUILD)/reset-x/sim.log \
	  --folder $(CHECKS_BUILD)/reset-x --inputs $(CHECKS_ROOT)/design.json --expect reset_x_rtl \
	  --command '$(call check_simulation,reset_x_tb,files.f,+check=reset_x_rtl)'

check-reset-x-netlist: $(CELL_COPIES)/models.f
	rm -rf $(CHECKS_BUILD)/reset-x-netlist $(CHECKS_RESULTS)/reset-x-netlist.txt
	mkdir -p $(CHECKS_BUILD)/reset-x-netlist
	printf '%s\n' $(RTL_DIR)/rsi_pkg.sv $(RESET_X_NETLIST) $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset-x-netlist/files.f
	$(RUN_CHECK) --results $(CHECKS_RESULTS)/reset-x-netlist.txt --log $(CHECKS_BUILD)/reset-x-netlist/sim.log \
	  --folder $(CHECKS_BUILD)/reset-x-netlist --inputs $(RESET_X_NETLIST) --expect reset_x_netlist \
	  --command '$(call check_netlist_simulation,reset_x_tb,$(CELL_COPIES)/models.f files.f,+check=reset_x_netlist)'

check-bad-reset-x:
	rm -rf $(CHECKS_BUILD)/bad-reset-x $(CHECKS_RESULTS)/bad-reset-x.txt
	mkdir -p $(CHECKS_BUILD)/bad-reset-x
	cp -r $(RTL_DIR)/. $(CHECKS_BUILD)/bad-reset-x/rtl
	cd $(CHECKS_BUILD)/bad-reset-x && patch -p1 < $(CHECKS_CASES)/reset_x/unreset_link_entry.patch
	printf '%s\n' $(subst $(RTL_DIR)/,$(CHECKS_BUILD)/bad-reset-x/rtl/,$(RESET_X_RTL)) $(RESET_X_BENCH) \
	  > $(CHECKS_BUILD)/bad-reset-x/files.f
	$(RUN_CHECK) --bad "link entries kept through reset (unreset_link_entry.patch)" \
	  --results $(CHECKS_RESULTS)/bad-reset-x.txt --log $(CHECKS_BUILD)/bad-reset-x/sim.log \
	  --folder $(CHECKS_BUILD)/bad-reset-x --expect reset_x_rtl \
	  --command '$(call check_simulation,reset_x_tb,files.f,+check=reset_x_rtl)'

# scan shift through every chain, against its chain list
# $(call scan_shift,NAME,TOP,NETLISTS,CHAIN_LIST_OPTIONS,RUN_OPTIONS)
scan_shift = rm -rf $(CHECKS_BUILD)/$(1) $(CHECKS_RESULTS)/$(1).txt && mkdir -p $(CHECKS_BUILD)/$(1) && \
  printf '%s\n' $(BENCH_DIR)/rsi_tb_pkg.sv $(BENCH_DIR)/fakeram_256x64.sv $(3) $(CHECKS_DIR)/scan_shift_tb.sv \
    > $(CHECKS_BUILD)/$(1)/files.f && \
  $(RUN_CHECK) --results $(CHECKS_RESULTS)/$(1).txt --log $(CHECKS_BUILD)/$(1)/sim.log --folder $(CHECKS_BUILD)/$(1) \
    --inputs $(3) --name scan_$(2) --own-verdicts $(5) \
    --command 'python3 $(CHECKS_DIR)/scan_shift.py prepare $(4) --top $(2) --output defines.f \
      && $(call check_netlist_simulation,scan_shift_tb,$(CELL_COPIES)/models.f files.f defines.f); \
      python3 $(CHECKS_DIR)/scan_shift.py judge $(4) --top $(2) --netlist $(3) --trace scan_trace.txt --level $(2)'

SCAN_PARTITION_NETLIST ?= $(PARTITION_FINAL_NETLIST)
SCAN_TOP_NETLISTS ?= $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST)

check-scan-partition: $(CELL_COPIES)/models.f
	$(call scan_shift,scan-partition,rsi_partition,$(SCAN_PARTITION_NETLIST),--chains $(PARTITION_CHAINS))

check-scan-cluster: $(CELL_COPIES)/models.f
	$(call scan_shift,scan-cluster,rsi_cluster,$(SCAN_TOP_NETLISTS),--chains $(TOP_CHAINS) --partition-chains $(PARTITION_CHAINS))

check-bad-scan: $(CELL_COPIES)/models.f
	$(call scan_shift,bad-scan,broken_chains,$(CHECKS_CASES)/scan_shift/broken_chains.v,\
	  --chains $(CHECKS_CASES)/scan_shift/broken_chains.txt,--bad "a skipped flop and a crossed output (broken_chains.v)")

# flat timing across the hierarchy, every mode at both corners
# a clock gate held open passes no rising edge in the timer while its falling arc has a condition, so the
# copies drop that condition
LIBERTY_COPIES = $(CHECKS_BUILD)/liberty

$(LIBERTY_COPIES)/%.lib: $(KIT)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# $(call flat_liberty,CORNER)
flat_liberty = $(foreach vt,RVT LVT SLVT,\
  $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT)/lib/NLDM/fakeram_256x64.lib

FLAT_MODES ?= func capture shift bist tap
FLAT_CORNERS ?= SS FF
FLAT_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
FLAT_PARTITION_NETLIST ?= $(PARTITION_FINAL_NETLIST)
FLAT_PARTITIONS ?= u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
FLAT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef

# least hold slack in ps, in every mode at both corners (0 for releases 1.0 and 1.1)
FLAT_HOLD_MIN_PS ?= 0

# $(call flat_session,MODE,CORNER,TOP_NETLIST,PARTITION_NETLIST,TOP_SPEF,PARTITION_SPEF,PARTITIONS,SDC)
flat_session = FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_LIBERTY="$(strip $(call flat_liberty,$(strip $(2))))" \
  FLAT_LEFS="$(strip $(FLAT_LEFS))" FLAT_TOP_NETLIST=$(strip $(3)) FLAT_PARTITION_NETLIST=$(strip $(4)) \
  FLAT_TOP_SPEF=$(strip $(5)) FLAT_PARTITION_SPEF=$(strip $(6)) FLAT_PARTITIONS="$(strip $(7))" FLAT_SDC=$(strip $(8)) \
  FLAT_HOLD_MIN_PS="$(strip $(FLAT_HOLD_MIN_PS))" $(call check_timing,$(CHECKS_DIR)/flat_timing.tcl);

check-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach vt,RVT LVT SLVT,\
    $(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	rm -rf $(CHECKS_BUILD)/flat-timing $(CHECKS_RESULTS)/flat-timing.txt
	$(RUN_CHECK) --results $(CHECKS_RESULTS)/flat-timing.txt --log $(CHECKS_BUILD)/flat-timing/timing.log \
	  --folder $(CHECKS_ROOT) --own-verdicts \
	  --expect $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat_$(mode)_$(corner))) \
	    $(if $(filter shift,$(FLAT_MODES)),$(foreach corner,$(FLAT_CORNERS),flat_scan_entries_$(corner))) \
	  --command '$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner),\
	    $(FLAT_TOP_NETLIST),$(FLAT_PARTITION_NETLIST),$(TOP_PARASITICS)/$(corner).spef,\
	    $(PARTITION_PARASITICS)/$(corner).spef,$(FLAT_PARTITIONS),$(CONSTRAINTS_DIR)/rsi_cluster/$(mode).sdc)))'

check-bad-flat-timing: $(foreach vt,RVT LVT SLVT,$(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	rm -rf $(CHECKS_BUILD)/bad-flat-timing $(CHECKS_RESULTS)/bad-flat-timing.txt
	$(RUN_CHECK) --bad "a 40 ps clock across two partitions (tests/cases/flat_timing)" \
	  --results $(CHECKS_RESULTS)/bad-flat-timing.txt --log $(CHECKS_BUILD)/bad-flat-timing/timing.log \
	  --folder $(CHECKS_ROOT) --own-verdicts --expect flat_func_SS \
	  --command '$(call flat_session,func,SS,$(CHECKS_CASES)/flat_timing/top.v,$(CHECKS_CASES)/flat_timing/partition.v,\
	    $(CHECKS_CASES)/flat_timing/top.spef,$(CHECKS_CASES)/flat_timing/partition.spef,u_part0 u_part1,\
	    $(CHECKS_CASES)/flat_timing/top.sdc)'

check-bad-flat-timing-latch: $(foreach vt,RVT LVT SLVT,$(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	rm -rf $(CHECKS_BUILD)/bad-flat-timing-latch $(CHECKS_RESULTS)/bad-flat-timing-latch.txt
	$(RUN_CHECK) --bad "a latch whose output path misses after it borrows (tests/cases/flat_timing_latch)" \
	  --results $(CHECKS_RESULTS)/bad-flat-timing-latch.txt --log $(CHECKS_BUILD)/bad-flat-timing-latch/timing.log \
	  --folder $(CHECKS_ROOT) --own-verdicts --expect flat_func_SS --caught-by 'CHECK flat_func_SS FAIL .* -[0-9.]+ ps from latches' \
	  --command '$(call flat_session,func,SS,$(CHECKS_CASES)/flat_timing_latch/top.v,\
	    $(CHECKS_CASES)/flat_timing_latch/partition.v,$(CHECKS_CASES)/flat_timing_latch/top.spef,\
	    $(CHECKS_CASES)/flat_timing_latch/partition.spef,u_part0 u_part1,$(CHECKS_CASES)/flat_timing_latch/top.sdc)'

# Release 1.1's sign-off outputs against a 5 ps hold floor at FF, where they hold +1.9 ps. The case needs those
# outputs in build/signoff, which a clean build of a later release does not make, so it stays out of checks-bad.
FLAT_HOLD_CASE_TOP = $(SIGNOFF_BUILD)/rsi_cluster_eco1
FLAT_HOLD_CASE_PARTITION = $(SIGNOFF_BUILD)/rsi_partition_eco1

check-bad-flat-hold: override FLAT_HOLD_MIN_PS = 5
check-bad-flat-hold: $(foreach vt,RVT LVT SLVT,$(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
	rm -rf $(CHECKS_BUILD)/bad-flat-hold $(CHECKS_RESULTS)/bad-flat-hold.txt
	$(RUN_CHECK) --bad "release 1.1's sign-off outputs under a 5 ps hold floor" \
	  --results $(CHECKS_RESULTS)/bad-flat-hold.txt --log $(CHECKS_BUILD)/bad-flat-hold/timing.log \
	  --folder $(CHECKS_ROOT) --own-verdicts --expect flat_func_FF \
	  --caught-by 'CHECK flat_func_FF FAIL setup \+[0-9.]+ ps at flops, macros and ports, \+[0-9.]+ ps from latches, \+[0-9.]+ ps at latches .*, hold \+[0-9.]+ ps \(floor \+5\.0 ps\), 0 drivers' \
	  --command '$(call flat_session,func,FF,$(FLAT_HOLD_CASE_TOP)/layout/final.v,$(FLAT_HOLD_CASE_PARTITION)/layout/final.v,\
	    $(FLAT_HOLD_CASE_TOP)/parasitics/FF.spef,$(FLAT_HOLD_CASE_PARTITION)/parasitics/FF.spef,$(FLAT_PARTITIONS),\
	    $(CONSTRAINTS_DIR)/rsi_cluster/func.sdc)'

# the scan ports' multicycle paths: in every mode at 1 GHz, scan data reaches only scan inputs whose enable is 0,
# and scan_out only chain ends (scan_paths.tcl)
# $(call scan_paths_session,CHECK,TOP,NETLISTS,SDC)
scan_paths_session = SCAN_CHECK=$(strip $(1)) SCAN_TOP=$(strip $(2)) SCAN_NETLISTS="$(strip $(3))" SCAN_SDC=$(strip $(4)) \
  SCAN_LIBERTY="$(strip $(call flat_liberty,SS))" $(call check_timing,$(CHECKS_DIR)/scan_paths.tcl);
SCAN_PATH_PARTITION_MODES = func capture bist
SCAN_PATH_TOP_MODES = func capture bist tap

check-scan-paths: $(foreach vt,RVT LVT SLVT,$(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	rm -rf $(CHECKS_BUILD)/scan-paths $(CHECKS_RESULTS)/scan-paths.txt
	$(RUN_CHECK) --results $(CHECKS_RESULTS)/scan-paths.txt --log $(CHECKS_BUILD)/scan-paths/timing.log \
	  --folder $(CHECKS_ROOT) --own-verdicts \
	  --expect $(foreach mode,$(SCAN_PATH_PARTITION_MODES),scan_paths_rsi_partition_$(mode)) \
	    $(foreach mode,$(SCAN_PATH_TOP_MODES),scan_paths_rsi_cluster_$(mode)) \
	  --command '$(foreach mode,$(SCAN_PATH_PARTITION_MODES),$(call scan_paths_session,scan_paths_rsi_partition_$(mode),\
	    rsi_partition,$(PARTITION_FINAL_NETLIST),$(CONSTRAINTS_DIR)/rsi_partition/$(mode).sdc)) \
	    $(foreach mode,$(SCAN_PATH_TOP_MODES),$(call scan_paths_session,scan_paths_rsi_cluster_$(mode),\
	    rsi_cluster,$(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST),$(CONSTRAINTS_DIR)/rsi_cluster/$(mode).sdc))'

check-bad-scan-paths: $(foreach vt,RVT LVT SLVT,$(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	rm -rf $(CHECKS_BUILD)/bad-scan-paths $(CHECKS_RESULTS)/bad-scan-paths.txt
	$(RUN_CHECK) --bad "a lockup latch that also feeds a data input (tests/cases/scan_paths)" \
	  --results $(CHECKS_RESULTS)/bad-scan-paths.txt --log $(CHECKS_BUILD)/bad-scan-paths/timing.log \
	  --folder $(CHECKS_ROOT) --own-verdicts --expect scan_paths_bad \
	  --command '$(call scan_paths_session,scan_paths_bad,scan_paths_bad,$(CHECKS_CASES)/scan_paths/scan_paths_bad.v,\
	    $(CHECKS_CASES)/scan_paths/scan_paths_bad.sdc)'

check-bad-scan-entry: $(foreach vt,RVT LVT SLVT,$(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	rm -rf $(CHECKS_BUILD)/bad-scan-entry $(CHECKS_RESULTS)/bad-scan-entry.txt
	$(RUN_CHECK) --bad "a partition entry latch that also feeds a data input (tests/cases/scan_paths/scan_entry_bad.v)" \
	  --results $(CHECKS_RESULTS)/bad-scan-entry.txt --log $(CHECKS_BUILD)/bad-scan-entry/timing.log \
	  --folder $(CHECKS_ROOT) --own-verdicts --expect scan_paths_bad \
	  --command '$(call scan_paths_session,scan_paths_bad,scan_entry_bad,$(CHECKS_CASES)/scan_paths/scan_entry_bad.v,\
	    $(CHECKS_CASES)/scan_paths/scan_paths_bad.sdc)'

# targets that the sign-off command does not measure
TARGET_CHECKS = slvt_rsi_partition slvt_rsi_cluster scan_balance_rsi_partition scan_balance_rsi_cluster \
  partition_aspect partition_channels partition_utilization ir_drop_shared

# $(call targets,NAME,PARTITION_REPORT,TOP_REPORT,PARTITION_DEF,TOP_DEF,PARTITION_CHAINS,TOP_CHAINS,RUN_OPTIONS)
targets = rm -rf $(CHECKS_BUILD)/$(1) $(CHECKS_RESULTS)/$(1).txt && \
  $(RUN_CHECK) --results $(CHECKS_RESULTS)/$(1).txt --log $(CHECKS_BUILD)/$(1)/targets.log --own-verdicts \
    --expect $(TARGET_CHECKS) $(8) \
    --command 'python3 $(CHECKS_DIR)/targets.py --partition-report $(2) --top-report $(3) --partition-def $(4) \
      --top-def $(5) --partition-chains $(6) --top-chains $(7)'

check-targets:
	$(call targets,targets,$(PARTITION_REPORT),$(TOP_REPORT),$(PARTITION_DEF),$(TOP_DEF),$(PARTITION_CHAINS),$(TOP_CHAINS))

check-bad-targets:
	$(call targets,bad-targets,$(CHECKS_CASES)/targets/partition_report.json,$(CHECKS_CASES)/targets/top_report.json,\
	  $(CHECKS_CASES)/targets/partition.def,$(CHECKS_CASES)/targets/top.def,$(CHECKS_CASES)/targets/partition_chains.txt,\
	  $(CHECKS_CASES)/targets/top_chains.txt,--bad "the target cases in tests/cases/targets")

# memory BIST of the cluster testbench on netlists: its run passes all 64 macros, then catches a stuck bit
# that it injects into one of them
BIST_BENCH_LIST = $(BENCH_DIR)/rsi_tb.f
BIST_BENCH_FILES = $(patsubst tb/%,$(BENCH_DIR)/%,$(shell cat $(BIST_BENCH_LIST) 2>/dev/null))
BIST_BENCH_TOP ?= rsi_tb
BIST_TEST ?= +test=bist

# $(call bist,RESULT,CHECK,DESIGN_FILES,RUN_OPTIONS)
bist = rm -rf $(CHECKS_BUILD)/$(1) $(CHECKS_RESULTS)/$(1).txt && mkdir -p $(CHECKS_BUILD)/$(1) && \
  printf '%s\n' $(RTL_DIR)/rsi_pkg.sv $(3) $(BIST_BENCH_FILES) > $(CHECKS_BUILD)/$(1)/files.f && \
  $(RUN_CHECK) --results $(CHECKS_RESULTS)/$(1).txt --log $(CHECKS_BUILD)/$(1)/sim.log \
    --folder $(CHECKS_BUILD)/$(1) --inputs $(3) $(BIST_BENCH_LIST) $(BIST_BENCH_FILES) --judge-exit $(2) \
    --figure 'BENCH (PASS|FAIL)' $(4) \
    --command '$(call check_netlist_simulation,$(BIST_BENCH_TOP),$(CELL_COPIES)/models.f files.f,$(BIST_TEST))'

check-bist: $(CELL_COPIES)/models.f
	$(call bist,bist,bist_final,$(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST))

check-bist-synth: $(CELL_COPIES)/models.f
	$(call bist,bist-synth,bist_synth,$(TOP_SYNTH_NETLIST) $(PARTITION_SYNTH_NETLIST))

# the bad input is the RTL with an inverted BIST compare
check-bad-bist: $(CELL_COPIES)/models.f
	rm -rf $(CHECKS_BUILD)/bad-bist-rtl
	mkdir -p $(CHECKS_BUILD)/bad-bist-rtl
	cp -r $(RTL_DIR)/. $(CHECKS_BUILD)/bad-bist-rtl/rtl
	cd $(CHECKS_BUILD)/bad-bist-rtl && patch -p1 < $(CHECKS_CASES)/bist/inverted_compare.patch
	$(call bist,bad-bist,bist_rtl,$(subst $(RTL_DIR)/,$(CHECKS_BUILD)/bad-bist-rtl/rtl/,$(filter-out \
	  %/rsi_pkg.sv,$(RTL_FILES))),--bad "an inverted BIST compare (inverted_compare.patch)" --caught-by 'BIST fail bits')

# Sequential proof that the partition's surviving mutant of common_last_delayed changes no output of the prefetch
# unit: the unit and its mutant share every input, start from any state, get two reset cycles and must then agree
# in every cycle. Outside CI and outside make checks.
# $(call prove_prefetch,NAME,PATCH,RUN_OPTIONS)
prove_prefetch = rm -rf $(CHECKS_BUILD)/$(1) $(CHECKS_RESULTS)/$(1).txt && mkdir -p $(CHECKS_BUILD)/$(1)/mutant/rtl && \
  cp $(RTL_DIR)/rsi_prefetch.sv $(CHECKS_BUILD)/$(1)/mutant/rtl/ && \
  (cd $(CHECKS_BUILD)/$(1)/mutant && patch -p1 < $(2)) && \
  sed 's/^module rsi_prefetch$$/module rsi_prefetch_mutant/' $(CHECKS_BUILD)/$(1)/mutant/rtl/rsi_prefetch.sv \
    > $(CHECKS_BUILD)/$(1)/rsi_prefetch_mutant.sv && \
  cp $(RTL_DIR)/rsi_pkg.sv $(RTL_DIR)/rsi_prefetch.sv $(CHECKS_DIR)/prefetch_miter.sv $(CHECKS_DIR)/prefetch_mutant.sby \
    $(CHECKS_BUILD)/$(1)/ && \
  $(RUN_CHECK) --results $(CHECKS_RESULTS)/$(1).txt --log $(CHECKS_BUILD)/$(1)/proof.log --folder $(CHECKS_BUILD)/$(1) \
    --judge-exit prefetch_mutant_proof --figure 'DONE \(' --failure 'failed assertion|DONE \((FAIL|ERROR|UNKNOWN|TIMEOUT)' \
    $(3) --command 'sby -f prefetch_mutant.sby'

prove-prefetch-mutant:
	$(call prove_prefetch,prove-prefetch-mutant,$(CHECKS_DIR)/prefetch_mutant.patch)

prove-prefetch-mutant-bad:
	$(call prove_prefetch,prove-prefetch-mutant-bad,$(CHECKS_CASES)/prefetch_mutant/run4_kept.patch,\
	  --bad "the clamp runs of four groups kept through a clear (run4_kept.patch)" --caught-by 'failed assertion')
