# Volute-WRE engine build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS := 8

# Speed grade: empty for the 1.11 GHz releases, g1250 for 1.25 GHz, which
# builds in a folder of its own with the grade's constraints and configurations
GRADE :=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
BUILD := build/$(GRADE)
endif
export GRADE
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all synth floorplan place picture FORCE
all: place

synth: wre_tile-synth
floorplan: wre_tile-floorplan
place: wre_tile-place
picture: wre_tile-picture

# Settings that each stage reads, by the names of the flow's variables
SYNTH_SETTINGS := SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_EFFORT SDC_PORT_MARGIN
FLOORPLAN_SETTINGS := SDC_FILE SDC_PORT_MARGIN FLOORPLAN_ARGS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS \
  PLACE_SITE MAKE_TRACKS FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACEMENT_TCL \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAPCELL_TCL TAP_CELL_NAME PDN_TCL POST_FLOORPLAN_TCL
PLACE_SETTINGS := SDC_PORT_MARGIN SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN IO_PLACER_H IO_PLACER_V PRE_GLOBAL_PLACE_SKIP_IO_TCL \
  POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL \
  POST_RESIZE_TCL SCAN_STITCH_TCL LONG_NET_LAYERS PIN_LEF

# A stage key holds the hashes of a stage's files and of every file that its
# settings name, the values of those settings and the tool versions. It is
# rewritten only when that content changes, so a stage reruns only then.
# $(call refresh_key,FILES,COMMAND THAT PRINTS THE SETTINGS)
define refresh_key
	@mkdir -p $(dir $@)
	@$(2) > $@.settings
	@{ sha256sum $(1); \
	  for file in $$(tr ' ' '\n' < $@.settings | sort -u); do [ -f "$$file" ] && sha256sum "$$file"; done; \
	  cat $@.settings; echo "$(TOOL_VERSIONS)"; } > $@.new
	@rm $@.settings
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Stages of one hardened level: $(call level_stages,LEVEL)
define level_stages
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-picture
$(1)-synth: $$($(1)_DIR)/synth.v
$(1)-floorplan: $$($(1)_DIR)/floorplan.def
$(1)-place: $$($(1)_DIR)/placed.def
$(1)-picture: doc/images/$(1)_placed.png

# Synthesis
$$($(1)_DIR)/synth.key: FORCE
	$$(call refresh_key,tools/synth.tcl,$$(call synthesize,$(1),$$(addprefix print-,$$(SYNTH_SETTINGS))))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.key
	$$(call synthesize,$(1),netlist)

# Floorplan, macro, power grid and scan swap
$$($(1)_DIR)/floorplan.key: $$($(1)_DIR)/synth.v FORCE
	$$(call refresh_key,$$($(1)_DIR)/synth.v flow/floorplan.py, \
	  $$(call flow,$(1),$$(addprefix print-,$$(FLOORPLAN_SETTINGS))))

$$($(1)_DIR)/floorplan.def: $$($(1)_DIR)/floorplan.key
	mkdir -p $$($(1)_DIR)/floorplan $$($(1)_RESULTS)
	$$(call open_python,flow/floorplan.py --level $(1) --netlist $$($(1)_DIR)/synth.v \
	  --out $$($(1)_DIR)/floorplan $$$$($$(call flow,$(1),print-FLOORPLAN_ARGS) | cut -d: -f2-))
	cp $$($(1)_DIR)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1)$(GRADE_SUFFIX).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call flow,$(1),do-1_synth do-floorplan)
	ODB_FILE=$$(abspath $$($(1)_RESULTS)/2_floorplan.odb) DEF_FILE=$$(abspath $$@) \
	  $$(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl)

# Placement and scan stitch
$$($(1)_DIR)/place.key: $$($(1)_DIR)/floorplan.def FORCE
	$$(call refresh_key,$$($(1)_RESULTS)/2_floorplan.odb, \
	  $$(call flow,$(1),$$(addprefix print-,$$(PLACE_SETTINGS))))

$$($(1)_DIR)/placed.def: $$($(1)_DIR)/place.key
	$$(call flow,$(1),do-place)
	ODB_FILE=$$(abspath $$($(1)_RESULTS)/3_place.odb) DEF_FILE=$$(abspath $$@) \
	  $$(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl)

# Picture of the placed level, generated from its DEF
doc/images/$(1)_placed.png: $$($(1)_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ \
	PICTURE_LEFS="$$$$($$(call flow,$(1),print-PICTURE_LEFS) | cut -d: -f2-)" \
	PICTURE_GROUPS="$$$$($$(call flow,$(1),print-PICTURE_GROUPS) | cut -d: -f2-)" \
	PICTURE_WIDTH="$$$$($$(call flow,$(1),print-PICTURE_WIDTH) | cut -d: -f2-)" \
	  $$(call open_picture,flow/picture.tcl)
endef

$(eval $(call level_stages,wre_tile))

include flow/wre_engine/engine.mk
include flow/backend.mk
include flow/views.mk
include tools/eqcheck.mk
include scripts/checks.mk
include scripts/memory_clocks.mk
include scripts/power.mk
include tests/gate/gate.mk
include tests/bench_faults.mk
include tests/eco/eco.mk
include eco/eco.mk
include tests/eco_mutants.mk
include tests/eco_patch.mk
include flow/handoff.mk

# Whole sign-off of the tile, release 1.1's top and the ECO'd top of
# release 1.2, with the hand-off views, the project checks and their faults
SIGNOFF_JOBS := 6
SIGNOFF_ARGS :=

.PHONY: signoff
signoff:
	SIGNOFF_THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh

# Landing checks, as continuous integration runs them
.PHONY: ci
ci:
	scripts/ci.sh
