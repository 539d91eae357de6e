# simulator and timer behind signoff/checks.mk

CHECK_SIMULATOR ?= poppy
CHECK_TIMER ?= /usr/local/bin/laypnr

# $(call check_simulation,TOP,ARGUMENT_FILES,PLUSARGS): compiled and run at once, four states from unknown
check_simulation = $(CHECK_SIMULATOR) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  --timescale 1ns/1ps --seed 1 --top $(1) $(addprefix -f ,$(2)) $(3)

# netlists run on the cells' functions, with their timing off
check_netlist_simulation = $(call check_simulation,$(1),$(2),-nospecify $(3))

# $(call check_timing,SCRIPT): a Tcl script of OpenSTA commands
check_timing = $(CHECK_TIMER) -no_init -exit -threads $(CHECKS_THREADS) $(1)
