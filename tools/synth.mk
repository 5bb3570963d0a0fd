# Synthesis of one level with gatesyn

SHELL := /bin/bash
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(DESIGN_CONFIG)
include $(FLOW_HOME)/scripts/variables.mk

SYNTH_DIR := $(WORK_HOME)/synth

# Map to the base flavour at the slow corner; repair adds the fast flavour later
export SYNTH_TOP = $(DESIGN_NAME)
export SYNTH_RTL = $(VERILOG_FILES)
export SYNTH_SDC = $(SDC_FILE)
export SYNTH_LIBS = $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring _SLVT_,$(notdir $(lib))),,$(lib)))
export SYNTH_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*
export SYNTH_OUT = $(WORK_HOME)/synth.v
export SYNTH_REPORTS = $(SYNTH_DIR)
export SYNTH_EFFORT
export SYNTH_THREADS

.PHONY: netlist
netlist:
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
