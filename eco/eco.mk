# Release 1.2: the UNCONVERGED register, made by a functional ECO on the
# routed top of release 1.1

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Release 1.4, built as the speed grade, also counts the last iteration
# before a wait or a stop into ITER_CYCLES
ifneq ($(GRADE),)
ECO_PATCHES += eco/iter_cycles.patch $(wildcard eco/tb_iter_cycles.patch)
endif

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# Patched copies of the RTL and the testbench; rtl/ and tb/ stay as they are
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the settings of release 1.1's top. Its
# netlist gives the changed logic and is what the ECO'd top is proved against.
wre_engine_eco_DIR := $(BUILD)/wre_engine_eco
wre_engine_eco_RESULTS := $(wre_engine_eco_DIR)/results/asap7/wre_engine/base
ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell cat flow/wre_engine/rtl.f))

.PHONY: wre_engine_eco-synth
wre_engine_eco-synth: $(wre_engine_eco_DIR)/synth.v

$(wre_engine_eco_DIR)/synth.key: $(ECO_SRC)/applied FORCE
	$(call refresh_key,$(ECO_RTL) $(wre_engine_SDC) $(wre_engine_TILE_VIEWS) tools/synth.tcl, \
	  $(call synthesize,wre_engine_eco,$(addprefix print-,$(SYNTH_SETTINGS))))

$(wre_engine_eco_DIR)/synth.v: $(wre_engine_eco_DIR)/synth.key
	$(call synthesize,wre_engine_eco,netlist)

# The changed logic: the new netlist's cones of every register whose next
# state differs, proved by a miter of the two synthesized netlists, and the
# new flops with their chains and clock leaves (flow/eco_patch.py)
wre_engine_eco_PATCH := $(wre_engine_eco_DIR)/patch
eco_flow_value = $$($(call flow,wre_engine,print-$(1)) | cut -d: -f2-)

.PHONY: wre_engine_eco-patch wre_engine_eco-functional wre_engine_eco-eco wre_engine_eco-final
wre_engine_eco-patch: $(wre_engine_eco_PATCH)/edits.tcl
wre_engine_eco-functional: $(wre_engine_eco_DIR)/functional.done
wre_engine_eco-eco: $(wre_engine_eco_DIR)/eco.done
wre_engine_eco-final: $(wre_engine_eco_DIR)/final.def

$(wre_engine_eco_PATCH)/edits.tcl: $(wre_engine_eco_DIR)/synth.v $(wre_engine_DIR)/synth.v \
    $(wre_engine_DIR)/final.def flow/eco_patch.py
	mkdir -p $(wre_engine_eco_PATCH)
	python3 flow/eco_patch.py --old-synth $(wre_engine_DIR)/synth.v --new-synth $(wre_engine_eco_DIR)/synth.v \
	  --routed $(wre_engine_DIR)/final.v --def $(wre_engine_DIR)/final.def \
	  --lef $(call eco_flow_value,SC_LEF) $(call eco_flow_value,ADDITIONAL_LEFS) \
	  --liberty $(call eco_flow_value,SLOW_LIB_FILES) \
	  --work $(wre_engine_eco_PATCH) --summary $(wre_engine_eco_PATCH)/summary.json --tcl $@.new
	mv $@.new $@

# Edits on a copy of release 1.1's routed database, with the new cells
# legalized beside their logic and the changed nets routed again. No timing
# repair runs here; the ECO stage after it repairs what the edits missed.
wre_engine_eco_FUNCTIONAL := $(wre_engine_eco_DIR)/functional
wre_engine_eco_FUNCTIONAL_RESULTS := $(wre_engine_eco_FUNCTIONAL)/results/asap7/wre_engine/base

$(wre_engine_eco_DIR)/functional.done: $(wre_engine_eco_PATCH)/edits.tcl $(wre_engine_DIR)/final.def \
    flow/eco_functional.tcl flow/eco.tcl
	rm -rf $(wre_engine_eco_FUNCTIONAL)
	mkdir -p $(wre_engine_eco_FUNCTIONAL_RESULTS)
	cp -r $(wre_engine_DIR)/floorplan $(wre_engine_eco_FUNCTIONAL)/
	cp $(wre_engine_RESULTS)/6_final.odb $(wre_engine_eco_FUNCTIONAL_RESULTS)/5_route.odb
	cp $(wre_engine_RESULTS)/5_route.sdc $(wre_engine_eco_FUNCTIONAL_RESULTS)/5_route.sdc
	ECO_EDITS=$(abspath $(wre_engine_eco_PATCH)/edits.tcl) \
	  $(call flow_at,wre_engine_eco,$(abspath $(wre_engine_eco_FUNCTIONAL)),run RUN_SCRIPT=$(abspath flow/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco PRE_ECO_TCL=$(abspath flow/eco_functional.tcl) SKIP_ECO_REPAIR=1)
	touch $@

# The ECO stage for timing, as at every level, on the edited layout
$(wre_engine_eco_DIR)/eco.done: $(wre_engine_eco_DIR)/functional.done
	mkdir -p $(wre_engine_eco_RESULTS)
	cp -r $(wre_engine_DIR)/floorplan $(wre_engine_eco_DIR)/
	cp $(wre_engine_eco_FUNCTIONAL_RESULTS)/5_4_eco.odb $(wre_engine_eco_RESULTS)/5_route.odb
	cp $(wre_engine_RESULTS)/5_route.sdc $(wre_engine_eco_RESULTS)/5_route.sdc
	$(call flow,wre_engine_eco,run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco)
	touch $@

# Final report, extraction and the merged GDS, as for release 1.1's top
$(wre_engine_eco_DIR)/final.def: $(wre_engine_eco_DIR)/eco.done
	cp $(wre_engine_eco_RESULTS)/5_4_eco.odb $(wre_engine_eco_RESULTS)/6_1_fill.odb
	$(call flow,wre_engine_eco,do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds)
	cp $(wre_engine_eco_RESULTS)/6_final.v $(wre_engine_eco_DIR)/final.v
	cp $(wre_engine_eco_RESULTS)/6_final.spef $(wre_engine_eco_DIR)/final.spef
	cp $(wre_engine_eco_RESULTS)/6_final.sdc $(wre_engine_eco_DIR)/final.sdc
	cp $(wre_engine_eco_RESULTS)/6_final.gds $(wre_engine_eco_DIR)/final.gds
	cp $(wre_engine_eco_RESULTS)/6_final.def $@

# Hand-off views of release 1.2, built from the ECO'd top as release 1.1's
# are from its own top, into their own folder
HANDOFF_ECO_DIR := $(BUILD)/handoff_eco
handoff_eco = $(MAKE) --no-print-directory HANDOFF_TOP_DIR=$(wre_engine_eco_DIR) HANDOFF_DIR=$(HANDOFF_ECO_DIR) \
  HANDOFF_VIEWS=views/1.2 HANDOFF_TOP_EQUIV=wre_engine_eco-routed-equiv $(1)

.PHONY: handoff-eco handoff-eco-check handoff-eco-sums handoff-eco-commit handoff-eco-lef-check \
  handoff-eco-model-check handoff-eco-pins handoff-eco-pins-fault
handoff-eco:
	$(call handoff_eco,handoff)

handoff-eco-check handoff-eco-sums handoff-eco-commit handoff-eco-lef-check handoff-eco-model-check: handoff-eco-%:
	$(call handoff_eco,handoff-$*)

# The ECO'd abstract keeps release 1.1's pins: every PIN block of the two
# LEF views must be equal, word for word
handoff-eco-pins: handoff-eco
	python3 tests/lef_pins_equal.py views/wre_engine.lef $(HANDOFF_ECO_DIR)/wre_engine.lef

# The pin comparison against a copy of release 1.1's abstract with one pin
# moved by one track, which must fail
.PHONY: handoff-eco-pins-fault
handoff-eco-pins-fault:
	mkdir -p $(HANDOFF_ECO_DIR)/faults
	sed '0,/RECT 165.312 0.000 165.336 0.084 ;/s//RECT 165.600 0.000 165.624 0.084 ;/' views/wre_engine.lef \
	  > $(HANDOFF_ECO_DIR)/faults/moved_pin.lef
	! cmp -s views/wre_engine.lef $(HANDOFF_ECO_DIR)/faults/moved_pin.lef
	! python3 tests/lef_pins_equal.py views/wre_engine.lef $(HANDOFF_ECO_DIR)/faults/moved_pin.lef
	@echo "PASS  the moved pin fails the comparison"

# Project checks of the ECO'd top: layout targets, flat timing with the
# tile, the drop split and the keep-out rating, from its own sign-off run
ECO_SIGNOFF_DIR := $(BUILD)/signoff/wre_engine_eco
eco_checks = $(MAKE) --no-print-directory TOP_DIR=$(wre_engine_eco_DIR) CHECKS_DIR=$(BUILD)/checks_eco \
  TOP_SIGNOFF=$(ECO_SIGNOFF_DIR) TOP_CONFIG=wre_engine_eco $(1)

.PHONY: wre_engine_eco-checks wre_engine_eco-targets wre_engine_eco-flat-timing wre_engine_eco-gate
wre_engine_eco-checks:
	$(call eco_checks,wre_engine-targets flat-timing ir-split keepout-rating)

wre_engine_eco-targets:
	$(call eco_checks,wre_engine-targets)

wre_engine_eco-flat-timing:
	$(call eco_checks,flat-timing)

# Scan shift through every chain and the four-state reset run of the ECO'd netlist
wre_engine_eco-gate:
	$(MAKE) --no-print-directory GATE_DIR=$(BUILD)/gate_eco GATE_TOP_NETLIST=$(wre_engine_eco_DIR)/final.v \
	  wre_engine-scan wre_engine-reset-x

# Picture of the ECO'd top with the copied logic and the new flops highlighted
.PHONY: wre_engine_eco-picture
wre_engine_eco-picture: doc/images/wre_engine_eco_cells.png
doc/images/wre_engine_eco_cells.png: $(wre_engine_eco_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(call eco_flow_value,PICTURE_LEFS)" \
	PICTURE_GROUPS="eco_* *unconverged*" PICTURE_WIDTH="$(call eco_flow_value,PICTURE_WIDTH)" \
	  $(call open_picture,flow/picture.tcl)
