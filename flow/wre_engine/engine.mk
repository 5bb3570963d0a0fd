# Engine top stages

wre_engine_DIR := $(BUILD)/wre_engine
wre_engine_RESULTS := $(wre_engine_DIR)/results/asap7/wre_engine/base
wre_engine_SDC := constraints/wre_engine$(GRADE_SUFFIX).func.sdc

# RTL, or at a speed grade the patched copies of release 1.2
wre_engine_RTL := $(shell cat flow/wre_engine/rtl.f)
wre_engine_RTL_READY :=
ifneq ($(GRADE),)
wre_engine_RTL := $(addprefix $(BUILD)/eco/src/,$(wre_engine_RTL))
wre_engine_RTL_READY := $(BUILD)/eco/src/applied
endif

# Views of the hardened tile, written by the tile's own run in the same build
export TILE_VIEWS := $(abspath $(BUILD)/wre_tile/views)
wre_engine_TILE_VIEWS := $(addprefix $(BUILD)/wre_tile/views/,wre_tile.lef wre_tile_ss.lib wre_tile_ff.lib)

.PHONY: wre_engine-synth wre_engine-floorplan wre_engine-place wre_engine-picture
wre_engine-synth: $(wre_engine_DIR)/synth.v
wre_engine-floorplan: $(wre_engine_DIR)/floorplan.def
wre_engine-place: $(wre_engine_DIR)/placed.def
wre_engine-picture: doc/images/wre_engine_placed.png

# Synthesis, with the tile as a macro
$(wre_engine_DIR)/synth.key: $(wre_engine_TILE_VIEWS) $(wre_engine_RTL_READY) FORCE
	$(call refresh_key,$(wre_engine_RTL) $(wre_engine_SDC) $(wre_engine_TILE_VIEWS) \
	  tools/synth.tcl, $(call synthesize,wre_engine,$(addprefix print-,$(SYNTH_SETTINGS))))

$(wre_engine_DIR)/synth.v: $(wre_engine_DIR)/synth.key
	$(call synthesize,wre_engine,netlist)

# Floorplan, macros, keep-out, power grid and scan swap
$(wre_engine_DIR)/floorplan.key: $(wre_engine_DIR)/synth.v FORCE
	$(call refresh_key,$(wre_engine_DIR)/synth.v $(wre_engine_SDC) flow/wre_engine/floorplan.py \
	  flow/wre_engine/macros.tcl flow/wre_engine/pdn.tcl flow/scan_swap.tcl, \
	  $(call flow,wre_engine,$(addprefix print-,$(FLOORPLAN_SETTINGS))))

$(wre_engine_DIR)/floorplan.def: $(wre_engine_DIR)/floorplan.key
	mkdir -p $(wre_engine_DIR)/floorplan $(wre_engine_RESULTS)
	$(call open_python,flow/wre_engine/floorplan.py --out $(wre_engine_DIR)/floorplan \
	  $$($(call flow,wre_engine,print-FLOORPLAN_ARGS) | cut -d: -f2-))
	cp $(wre_engine_DIR)/synth.v $(wre_engine_RESULTS)/1_2_yosys.v
	cp $(wre_engine_SDC) $(wre_engine_RESULTS)/1_2_yosys.sdc
	$(call flow,wre_engine,do-1_synth do-floorplan)
	ODB_FILE=$(abspath $(wre_engine_RESULTS)/2_floorplan.odb) DEF_FILE=$(abspath $@) \
	  $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl)

# Placement, pins and the top's own scan chains
$(wre_engine_DIR)/place.key: $(wre_engine_DIR)/floorplan.def FORCE
	$(call refresh_key,$(wre_engine_RESULTS)/2_floorplan.odb flow/wre_engine/pins.tcl \
	  flow/wre_engine/scan_stitch.tcl flow/wre_engine/place_repair.tcl flow/release_guides.tcl \
	  flow/report_place.tcl, \
	  $(call flow,wre_engine,$(addprefix print-,$(PLACE_SETTINGS))))

$(wre_engine_DIR)/placed.def: $(wre_engine_DIR)/place.key
	$(call flow,wre_engine,do-place)
	ODB_FILE=$(abspath $(wre_engine_RESULTS)/3_place.odb) DEF_FILE=$(abspath $@) \
	  $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl)

# Picture of the placed top, generated from its DEF
doc/images/wre_engine_placed.png: $(wre_engine_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ \
	PICTURE_LEFS="$$($(call flow,wre_engine,print-PICTURE_LEFS) | cut -d: -f2-)" \
	PICTURE_GROUPS="$$($(call flow,wre_engine,print-PICTURE_GROUPS) | cut -d: -f2-)" \
	PICTURE_WIDTH="$$($(call flow,wre_engine,print-PICTURE_WIDTH) | cut -d: -f2-)" \
	  $(call open_picture,flow/picture.tcl)

# Picture of the routed top's upper metals, M5 to M9: the channels' wires and
# the power grid over the tiles and memories
.PHONY: wre_engine-metals-picture
wre_engine-metals-picture: doc/images/wre_engine_upper_metals.png

doc/images/wre_engine_upper_metals.png: $(wre_engine_DIR)/final.def flow/picture_metals.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS="M5 M6 M7 M8 M9" PICTURE_WIDTH=1000 \
	PICTURE_LEFS="$$($(call flow,wre_engine,print-PICTURE_LEFS) | cut -d: -f2-)" \
	  $(call open_picture,flow/picture_metals.tcl)
