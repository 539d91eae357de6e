# commands of the flow's tools; the level makefiles name only these variables

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# $(call synthesize,TOP,OUT_DIR,SDC,THREADS,SOURCES)
synthesize = $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; false; }

# $(call layout_script,SCRIPT,LOG): a Tcl script of OpenROAD commands, run by the layout tool
layout_script = $(LAYOUT_EXE) -exit -no_init $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# $(call equivalence_reference,TOP,OUT_FILE,LIBERTY,SOURCES,REMOVED_PORTS)
equivalence_reference = $(SYNTHESIS_EXE) ref --top $(1) $(addprefix --lib ,$(3)) -o $(2) \
  --findings $(2).findings $(addprefix --remove-port ,$(5)) $(4)

# $(call equivalence_check,FOLDER,LEVEL): the checker refuses paths through links, so it runs in the real folder
equivalence_check = cd "$$(realpath $(1))" && $(EQUIVALENCE_EXE) --config $(TOOLS_DIR)/eqcheck/$(2).yaml \
  > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; test $$status -eq 0
